# ECO unit synthesis
yosys -import
source flow/settings.tcl
source flow/settings/synth.tcl

set top $::env(ECO_TOP)
set out $::env(ECO_OUT)
file mkdir $out

# Read cells as black boxes
set cell_lib [lindex $slow_libs 0]
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# Read the unit and its wrappers
read_slang --top $top --ignore-assertions {*}$::env(ECO_RTL)
hierarchy -check -top $top

# Map as the flow maps the block
synth -top $top -flatten -run :fine
synth -top $top -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell $abc_driver"
puts $fh "set_load $abc_load_ff"
close $fh
abc -script flow/synth.abc -liberty $cell_lib -constr $constraints -D $abc_period_ps {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# Write the counts and the netlist
tee -q -o $out/check.rpt check -assert -mapped
tee -q -o $out/stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$top.synth.v
