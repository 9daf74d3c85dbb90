# Synthesis

yosys -import
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/asap7.tcl
source flow/$level.cfg.tcl
if {[info exists ::env(OVERRIDES)] && $::env(OVERRIDES) ne ""} {
  source $::env(OVERRIDES)
}
file mkdir $build/reports

# Read cell libraries as black boxes
set libs [kit_libs SS $synth(vt)]
foreach lib $libs {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib
}
foreach lib $design(macro_libs,slow) {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib
}

# Read the RTL
set rtl $design(rtl)
if {[info exists ::env(PACKAGE)] && $::env(PACKAGE) ne ""} {
  set rtl [lreplace $rtl [lsearch -exact $rtl rtl/aic_pkg.sv] [lsearch -exact $rtl rtl/aic_pkg.sv] $::env(PACKAGE)]
}
set blackboxes {}
foreach module $synth(blackboxes) {
  lappend blackboxes --blackboxed-module $module
}
read_slang -j 1 -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design(top) {*}$blackboxes {*}$rtl

# Drop the parameters that the front end leaves on black-box instances, since
# a hardened block has none and the netlist readers take none. A block whose
# Liberty view was read above takes its ports from that view.
foreach module $synth(blackboxes) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
hierarchy -check -top $design(top)

# Keep only the named modules apart
foreach module [tee -q -s result.string select -list-mod A:keep_hierarchy] {
  setattr -mod -unset keep_hierarchy $module
}
foreach pattern $synth(keep_modules) {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# Coarse synthesis with fast adders
set options [list -top $design(top) -flatten -extra-map +/choices/kogge-stone.v]
foreach option $synth(options) {
  lappend options $option
}
synth {*}$options -run :fine
synth {*}$options -noabc -run fine:check
renames -wire
opt -purge

# Map flip-flops and logic
set dont_use {}
foreach pattern $synth(dont_use) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [kit_seq_lib SS $synth(vt)] {*}$dont_use
opt
setundef -zero
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_$kit(suffix,$synth(vt))"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set abc_options [list -D $synth(abc_delay) -constr $constraints {*}$liberty_args {*}$dont_use]
if {$synth(abc_script) ne ""} {
  lappend abc_options -script flow/$synth(abc_script).script
}
abc {*}$abc_options
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$kit(suffix,$synth(vt)) H -locell TIELOx1_ASAP7_75t_$kit(suffix,$synth(vt)) L
insbuf -buf BUFx2_ASAP7_75t_$kit(suffix,$synth(vt)) A Y

# Check and write the netlist
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# Count cells over the flattened design
design -save mapped
flatten
set cells [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFF*]] "\n"]]
set gates [llength [split [string trim [tee -q -s result.string select -list t:ICG*]] "\n"]]
design -load mapped

# Report the areas of the design and of the modules kept apart
set file [open $build/reports/synth_stat.txt]
set stat [read $file]
close $file
if {![regexp {Chip area for top module '[^']*': ([0-9.]+)} $stat -> total_area]} {
  regexp "Chip area for module '\\\\$design(top)': (\[0-9.\]+)" $stat -> total_area
}
set report [open $build/reports/synth.rpt w]
puts $report [format "cells           %d, %d flip-flops, %d clock gates" $cells $flops $gates]
puts $report [format "cell area       %.1f um2" $total_area]
foreach {line module area} [regexp -all -inline {Chip area for module '\\([^'$]*)[^']*': ([0-9.]+)} $stat] {
  if {$module ne $design(top)} {
    puts $report [format "  %-18s %.1f um2, %.1f%% of the cell area" $module $area [expr {100.0 * $area / $total_area}]]
  }
}
close $report
