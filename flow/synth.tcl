yosys -import

set design dtf
set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Flops, ties and buffers are LVT. ABC may take SLVT cells for the critical paths.
set cell_libs {}
foreach vt {LVT SLVT} {
  foreach family {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[subst $family]
  }
}
set macro_libs [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, so flops go to DFFHQNx1, which the scan swap turns into SDFHx1.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# READ
# Macros and the kit cells that the RTL instantiates stay black boxes.
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) { lappend parameters -G $name=$value }
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$parameters {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# BIST OPERATION REGISTERS
# Each bank registers the broadcast BIST operation beside its own register files. Synthesis would merge the eight
# equal registers into one, whose wires then cross the die into every bank's write data (30 ps short at SS), so
# they are kept.
yosys proc
select -assert-count 64 {c:$driver$*.bist_q.*}
setattr -set keep 1 {c:$driver$*.bist_q.*}

# GENERIC SYNTHESIS
# No adder map and no ABC pass inside synth, since the kit's full-adder cells and a generic pre-map give slow logic
# at this size.
synth -flatten -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLOPS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# CELLS
setundef -zero
set constraints $out/1_synth.abc_constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx4_ASAP7_75t_L"
puts $file "set_load 10"
close $file
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out/1_synth.check check
check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] { lappend stat_args -liberty $lib }
tee -o $out/1_synth.stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
