read_db $::env(BUILD)/$::env(STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
# Routed stages show their signal and clock wires, earlier ones only the cells.
set routed [expr {[string index $::env(STAGE) 0] >= 5}]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible $routed
gui::set_display_controls "Nets/Clock" visible $routed
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# UNITS BY COLOUR
# Ports, crossbar, banks, ordered arbiter, and control with ring and BIST.
set group 0
foreach pattern {u_port* u_xbar.* {u_bank[0-7].*} u_arb.* {u_ring.* u_control.* u_mbist.*}} {
  foreach name $pattern {
    select -type Inst -name $name -highlight $group
  }
  incr group
}
save_image -width 1400 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  [file normalize $::env(BUILD)/$::env(STAGE).png]
exit
