# Four-state run of a netlist in Icarus. Usage: tclsh scripts/xcheck.tcl NETLIST [+skip_reset]

set netlist [lindex $argv 0]
set plusargs [lrange $argv 1 end]
set work build/xcheck
file mkdir $work

# KIT CELL MODELS
# The platform ships Verilog for its RVT cells only. The netlist's LVT and SLVT cells have the same functions, so a
# run-time copy renames them and drops their timing part, whose specify blocks Icarus cannot read. The flops'
# delayed_ inputs come from those blocks, so the copy wires the pins in their place.
set stdcell $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set models [open $work/cells.v w]
foreach flavour {L SL} {
  foreach source [glob $stdcell/asap7sc7p5t_*_RVT_TT_*.v] {
    set text [exec cat $source]
    regsub -all {//[ \t]*?Timing.*?endmodule} $text "endmodule" text
    puts $models [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour delayed_ ""] $text]
  }
}
close $models

exec iverilog -g2012 -o $work/xcheck.vvp -s dtf_xcheck_tb tb/dtf_fault_pkg.sv tb/fakeregfile_128x64.v \
  tb/fakeregfile_64x64.v $work/cells.v $netlist tb/dtf_xcheck_tb.sv >& $work/compile.log

set output [exec vvp -n $work/xcheck.vvp {*}$plusargs 2>@1]
puts $output
if {![regexp -line {^XCHECK PASS} $output]} {
  exit 1
}
