# Synthesis
yosys -import
source flow/settings.tcl
source flow/settings/synth.tcl

set out $::env(FLOW_DIR)/synth
file mkdir $out
set rtl_files [split [string trim [read [open $::env(FLOW_DIR)/rtl_files.txt]]] "\n"]

# Read cells and macro as black boxes
set cell_lib [lindex $slow_libs 0]
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# Read the RTL at its default parameters
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design
design -save elaborated

# List the synchronizer instances, whose registers scan chains must not end on
set fh [open $out/synchronizers.txt w]
foreach module [split [tee -q -s result.string select -list-mod *] "\n"] {
  if {[regexp {^([a-z_]+)\$[a-z_]+\.(.+)$} $module -> kind path] && $kind in $synchronizer_modules} {
    puts $fh $path
  }
}
close $fh

# Count cells by unit on a quick hierarchical mapping
synth -top $design -noabc
dfflibmap -liberty $cell_lib
abc -script flow/synth.abc -liberty $cell_lib
opt_clean -purge
tee -q -o $out/units.rpt stat -liberty $cell_lib
design -load elaborated

# Map each unit on its own and flatten at the end, so that every cell keeps
# its instance path, which the placement fences select by. Mapped flat, only
# the registers kept their paths (run 11).
synth -top $design -run :fine
synth -top $design -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Refuse latches
select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr} {t:$_DLATCH_*} {t:$_DLATCHSR_*}

# Name registers after their outputs
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
set constraints $out/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell $abc_driver"
puts $fh "set_load $abc_load_ff"
close $fh
abc -script flow/synth.abc -liberty $cell_lib -constr $constraints -D $abc_period_ps {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Give the cells public names inside their unit, then flatten, which puts
# the instance path in front of each name. Nothing is merged after this.
autoname
flatten
opt_clean -purge
insbuf -buf {*}$pass_buffer

# Check and write the netlist
tee -q -o $out/check.rpt check -assert -mapped
tee -q -o $out/stat.rpt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$design.synth.v
