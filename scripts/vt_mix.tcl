set netlist [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 35.0}]
if {$netlist eq "" || ![file readable $netlist]} {
  puts stderr "vt_mix: cannot read netlist '$netlist'"
  exit 2
}

# COUNT CELLS BY FLAVOR
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set file [open $netlist r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*[A-Za-z0-9_]+_ASAP7_75t_(L|SL|R|SRAM)\s+\S+\s*\(} $line -> flavor]} {
    dict incr counts $flavor
  }
}
close $file

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts stderr "vt_mix: no ASAP7 standard cell found in $netlist"
  exit 2
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]

puts [format "cells %d  LVT %d  SLVT %d  RVT %d  SRAM %d  SLVT share %.1f%% (limit %.1f%%)" \
  $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] [dict get $counts SRAM] $slvt_pct $limit]
if {$slvt_pct > $limit} {
  puts "vt_mix: FAIL, SLVT share over the limit"
  exit 1
}
puts "vt_mix: PASS"
