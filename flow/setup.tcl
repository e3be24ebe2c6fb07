set design dtf
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build $::env(BUILD)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# LIBRARIES
# Slow and fast corners carry LVT and SLVT cells. The register files have a typical view only, which stands in both
# corners and which the constraints derate.
proc cell_libs {lib_dir corner} {
  set files {}
  foreach vt {LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# A report session may load one corner alone (CORNERS=slow).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set kit_corners {slow SS fast FF}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get $kit_corners $corner]
  foreach lib [concat [cell_libs $lib_dir $kit_corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# PHYSICAL VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# FLOW SETTINGS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
set place_density 0.60
set routing_adjustment 0.25
set route_iterations 20

# The flow times function mode with scan_en left free, so that scan_en gets a buffer tree and the shift paths from
# QN to SI get hold repair along with the functional ones.
proc read_flow_constraints {} {
  read_sdc constraints/dtf_func.sdc
  unset_case_analysis [get_ports scan_en]
}

proc load_parasitics_estimate {platform} {
  source $platform/setRC.tcl
  # M8 and M9 carry only supply; the platform gives them no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # The clock tree runs on M5 (19 ohm/um), not at the platform's blended 51 ohm/um.
  set_wire_rc -clock -layer M5
}
