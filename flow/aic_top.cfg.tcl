# Top settings

set design(top) aic_top
set design(rtl) [concat rtl/aic_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/aic_*.sv]] rtl/aic_pkg.sv]]
set design(sdc) constraints/aic_top.func.sdc
set design(clock_period) 943
set design(shift_period) 10000
set design(vt) {LVT RVT SLVT}
set design(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
set design(macro_lefs) [list \
  $kit(dir)/lef/fakeram_256x64.lef \
  $kit(dir)/lef/fakeram_256x128.lef]
set design(macro_libs,slow) [list \
  $kit(dir)/lib/NLDM/fakeram_256x64.lib \
  $kit(dir)/lib/NLDM/fakeram_256x128.lib]
set design(macro_libs,fast) $design(macro_libs,slow)
set design(signal_layers) M2-M7
set design(clock_layers) M4-M7
set design(area_groups) {}
set design(fixed_paths) {}

# Scan
set scan(enable) scan_en
set scan(max_length) 2000
set scan(no_end) {*u_sync.stage1*}
set scan(buffer) BUFx2_ASAP7_75t_L

# Synthesis
# The tiles are hardened apart and enter the top as black boxes.
set synth(vt) LVT
set synth(blackboxes) {aic_tile}
set synth(keep_modules) {}
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set synth(abc_script) abc_speed
set synth(abc_delay) 943
set synth(options) {-booth -arith_tree}
