set netlist [lindex $argv 0]
set work [lindex $argv 1]
set jobs [expr {[llength $argv] > 2 ? [lindex $argv 2] : 4}]
if {$netlist eq "" || ![file readable $netlist] || $work eq ""} {
  puts stderr "scan shift: usage NETLIST WORK_DIR \[JOBS\], and the netlist must be readable"
  exit 2
}
file mkdir $work
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# CELL MODELS
# Yosys builds each cell's model from the function and ff groups of its slow-corner Liberty view. The clock gate has
# only a statetable, so its model is written out by hand.
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {[catch {exec yosys -q -l $work/cells.log -p "read_liberty -ignore_miss_func -ignore_miss_dir $libs; \
    write_verilog -noattr $work/cells.v"} message]} {
  puts stderr "scan shift: FAIL, the cell models could not be built: $message"
  exit 2
}

# BUILD
set sources [list tb/dtf_fault_pkg.sv scripts/scan_shift_tb.sv scripts/scan_shift_icg.v $work/cells.v tb/fakeregfile_128x64.v \
  tb/fakeregfile_64x64.v $netlist]
if {[catch {exec verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-PINMISSING \
    -Wno-MULTIDRIVEN -Wno-LATCH -Wno-TIMESCALEMOD --x-initial unique --top-module scan_shift_tb -Mdir $work/obj \
    -j $jobs {*}$sources >& $work/build.log} message]} {
  puts stderr "scan shift: FAIL, the simulation did not build (see $work/build.log)"
  exit 2
}

# RUN
set status [catch {exec $work/obj/Vscan_shift_tb +verilator+seed+7 >& $work/run.log}]
set file [open $work/run.log r]
set text [read $file]
close $file
puts -nonewline $text
if {$status || ![regexp {scan shift: PASS} $text]} {
  puts "scan shift: FAIL"
  exit 1
}
