source flow/setup.tcl
source flow/eco_cells.tcl

read_db $::env(BASE_BUILD)/5_5_hold.odb
set block [ord::get_db_block]
set before [cell_states $block]

# PATCH
# scripts/eco_patch.py writes the patch as calls of the procedures below. A base cell must still have the function
# of its twin in the base synthesis, and a register must be in the layout under its synthesis name.
proc function_of {master} {
  regsub {x[0-9p]+$} [regsub {_ASAP7_75t_\w+$} $master ""] "" function
  return $function
}

# The database keeps the Verilog name's brackets escaped.
proc find_inst {block name} {
  return [$block findInst [string map {[ \\[ ] \\]} $name]]
}

proc source_net {block source} {
  lassign $source kind name pin function
  switch $kind {
    base {
      set inst [find_inst $block $name]
      if {$inst eq "NULL"} {
        error "change: base cell $name is not in the layout"
      }
      if {[function_of [[$inst getMaster] getName]] ne $function} {
        error "change: base cell $name is a [[$inst getMaster] getName], not a $function"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    register {
      set inst [find_inst $block $name]
      if {$inst eq "NULL"} {
        error "change: register $name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "change: port $name is not in the layout"
      }
      set net [$bterm getNet]
    }
    new {
      set net [$block findNet "eco_change_net_[string trim $name _]"]
    }
    default {
      error "change: unknown source $source"
    }
  }
  if {$net eq "NULL"} {
    error "change: no net at $source"
  }
  return $net
}

set created {}
proc change_cell {name master outputs connections} {
  global block created
  set suffix [string trim $name _]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_change_$suffix"]
  foreach pin $outputs {
    [$inst findITerm $pin] connect [odb::dbNet_create $block "eco_change_net_$suffix"]
  }
  foreach {pin source} $connections {
    [$inst findITerm $pin] connect [source_net $block $source]
  }
  lappend created $inst
  puts "change: [$inst getName] $master for $name"
}

set released {}
proc change_register {name pin source} {
  global block released
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    error "change: register $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  lappend released [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $block $source]
  puts "change: $name/$pin from [[lindex $released end] getName] to [[$iterm getNet] getName]"
}

source $build/5_6_change_patch.tcl

# DEAD LOGIC
# The register's former next-state logic goes where nothing else reads it, hold delay cells in front of its pin too.
# Nets that lose a pin of a removed cell lose their wires, so that no branch is left to an empty spot.
proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Nets are queued by name, since a net that loses its last pin is destroyed and may be queued again.
set removed {}
set touched {}
set queue [lmap net $released {$net getName}]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [loads_of $net] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set busy 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [loads_of [$output getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [[$input getNet] getName]
        lappend touched [[$input getNet] getName]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    break
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach entry $removed {
  puts "change: removed $entry"
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "change: [llength $created] cells created, [llength $removed] removed"

# PLACEMENT
# Each new cell starts at the mean place of the cells on its nets and is legalized with every other cell locked.
foreach inst $created {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {$count == 0} {
    error "change: [$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set changed [place_changed $block $before]
unroute_moved $block $before $changed
write_db $build/5_6_change_placed.odb
