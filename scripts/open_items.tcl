# Usage: tclsh scripts/open_items.tcl RESULTS PENDING
# RESULTS has one line per own check, its name and PASS or FAIL. PENDING is the sign-off list of open items, in which
# rows whose key has no colon belong to the own checks. Every failed own check must have such a row, and every such
# row must name an own check that failed.

lassign $argv results_file pending_file
if {$results_file eq "" || $pending_file eq ""} {
  puts "open items: FAIL usage RESULTS PENDING"
  exit 2
}
if {![file readable $results_file]} {
  puts "open items: FAIL $results_file cannot be read"
  exit 1
}

set failures 0
set results [dict create]
set file [open $results_file r]
while {[gets $file line] >= 0} {
  if {[string trim $line] eq ""} continue
  if {![regexp {^([A-Za-z0-9_]+) (PASS|FAIL)$} $line -> name result]} {
    puts "open items: FAIL unreadable result line '$line'"
    incr failures
    continue
  }
  dict set results $name $result
}
close $file
if {[dict size $results] == 0} {
  puts "open items: FAIL $results_file holds no result"
  exit 1
}

set rows [dict create]
if {[file exists $pending_file]} {
  set file [open $pending_file r]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [split $line] 0]
    if {[string first : $key] < 0} {
      dict set rows $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $file
}

dict for {name result} $results {
  if {$result eq "FAIL" && ![dict exists $rows $name]} {
    puts "open items: FAIL own check $name failed and has no row in $pending_file"
    incr failures
  } elseif {$result eq "FAIL"} {
    puts "open items: $name open: [dict get $rows $name]"
  }
}
dict for {name reason} $rows {
  if {![dict exists $results $name]} {
    puts "open items: FAIL row $name names no own check"
    incr failures
  } elseif {[dict get $results $name] eq "PASS"} {
    puts "open items: FAIL row $name stands for an own check that passed"
    incr failures
  }
}

if {$failures > 0} {
  exit 1
}
puts "open items: PASS, [dict size $results] own checks, [dict size $rows] open"
