# Patch logic synthesis

yosys -import
set build $::env(BUILD_DIR)
source flow/asap7.tcl
source flow/aic_top_eco1.cfg.tcl
file mkdir $build/reports

# Read the cells as black boxes
set libs [kit_libs SS $synth(vt)]
foreach lib $libs {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib
}
read_slang -D SYNTHESIS --top aic_top_eco1_patch flow/aic_top_eco1/patch.sv
hierarchy -check -top aic_top_eco1_patch

# Map as the top's synthesis maps
synth -top aic_top_eco1_patch -flatten -run :fine
synth -top aic_top_eco1_patch -flatten -noabc -run fine:check
renames -wire
opt -purge
set dont_use {}
foreach pattern $synth(dont_use) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [kit_seq_lib SS $synth(vt)] {*}$dont_use
opt
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $synth(abc_delay) -constr $build/abc.constr {*}$liberty_args {*}$dont_use -script flow/$synth(abc_script).script
splitnets -ports
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$kit(suffix,$synth(vt)) H -locell TIELOx1_ASAP7_75t_$kit(suffix,$synth(vt)) L

# Write the patch
tee -o $build/reports/patch_check.txt check -assert -mapped
tee -o $build/reports/patch_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/patch.v
write_json $build/patch.json
