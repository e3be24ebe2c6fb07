source flow/setup.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
set corner [lindex $corners 0]
set slew_limit [expr {[info exists ::env(SLEW_LIMIT_PS)] ? $::env(SLEW_LIMIT_PS) : ""}]
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/dtf_$mode.sdc
load_parasitics_estimate $platform
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# TREE PINS
# The tree is traced from the clock ports through buffers, inverters, clock gates and the test clock mux, down to
# the clock pins of flops and register files. Pins that the mode's case analysis holds constant carry no clock.
set sinks {}
set tree_pins {}
set nets {}
foreach port {clk ring_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
set visited [dict create]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin slew_max] eq "" || [llength [get_property $pin clocks]] == 0} continue
    if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks $pin_name
      lappend tree_pins $pin_name
      continue
    }
    if {![regexp {^(BUF|INV|ICG|AO22)} [$master getName]]} continue
    lappend tree_pins $pin_name
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend nets [$output getNet]
      }
    }
  }
}

# REPORT
set report $build/reports/${stage}_clock_tree_${mode}_$corner.tsv
file mkdir $build/reports
set file [open $report w]
puts $file "pin\tcell\tslew_ps\tarrival_min_ps\tarrival_max_ps"
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin_name [lsort -unique $tree_pins] {
  set pin [get_pins $pin_name]
  set slew [get_property $pin slew_max]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $file [format "%s\t%s\t%.1f\t%.1f\t%.1f" $pin_name $cell $slew [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $pin_name
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    puts "clock tree ($mode, $corner): FAIL slew [format %.1f $slew] ps at $pin_name"
    incr over
  }
}
close $file

set early {}
set late {}
foreach pin_name $sinks {
  set pin [get_pins $pin_name]
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
}
if {[llength $sinks] == 0} {
  puts "clock tree ($mode, $corner): FAIL, no clock sink found"
  exit 1
}
set shortest [tcl::mathfunc::min {*}$early]
set longest [tcl::mathfunc::max {*}$late]
puts [format "clock tree (%s, %s): %d sinks, %d tree pins, insertion %.1f to %.1f ps, spread %.1f ps" $mode $corner \
  [llength $sinks] [llength [lsort -unique $tree_pins]] $shortest $longest [expr {$longest - $shortest}]]
puts [format "clock tree (%s, %s): worst slew %.1f ps at %s" $mode $corner $worst_slew $worst_pin]
report_clock_skew -digits 1
report_clock_latency -digits 1
if {$over > 0} {
  puts "clock tree ($mode, $corner): FAIL, $over pins over the slew limit of $slew_limit ps"
  exit 1
}
