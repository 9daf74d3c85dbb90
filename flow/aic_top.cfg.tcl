# Top settings

set design(top) aic_top
set design(rtl) [concat rtl/aic_pkg.sv [lsearch -all -inline -not -exact [lsort [glob rtl/aic_*.sv]] rtl/aic_pkg.sv]]
set design(sdc) constraints/aic_top.func.sdc
set design(clock_period) 943
set design(shift_period) 10000
set design(vt) {LVT RVT SLVT}
set design(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
# The SRAMs have a typical view only, which every corner reads. The tile
# enters as its hardened views of each corner (make views LEVEL=aic_tile).
set design(macro_lefs) [list \
  $kit(dir)/lef/fakeram_256x64.lef \
  $kit(dir)/lef/fakeram_256x128.lef \
  build/aic_tile/views/aic_tile.lef]
foreach corner {slow typical fast} {
  set design(macro_libs,$corner) [list \
    $kit(dir)/lib/NLDM/fakeram_256x64.lib \
    $kit(dir)/lib/NLDM/fakeram_256x128.lib \
    build/aic_tile/views/aic_tile_$corner.lib]
}
set design(signal_layers) M2-M7
set design(clock_layers) M4-M7
set design(area_groups) {}

# Paths reported by name after placement
set design(fixed_paths) {
  {broadcast}       {u_window/*/CLK u_sequencer/*/CLK} {g_tile*/bc_*}
  {load bus}        {u_set_loader/*/CLK} {g_tile*/ld_*}
  {chain hop}       {g_tile*/clk} {g_tile*/sum_in*}
  {chain turn}      {g_tile\[5\].u_tile/clk} {g_tile\[6\].u_tile/sum_in*}
  {chain end}       {g_tile\[11\].u_tile/clk} {u_output_stage/*/D}
  {line buffer read} {g_line_buffer*/clk} {*/D}
  {line buffer write} {*/CLK} {g_line_buffer*/wd_in* g_line_buffer*/addr_in* g_line_buffer*/we_in g_line_buffer*/ce_in}
  {bank read}       {g_bank*/clk} {*/D}
  {pixel input}     {pix_valid pix_data*} {*/D}
  {intensity output} {*/CLK} {img_valid img_data* pix_ready}
}

# Scan
# Chain 2k + n runs through tile k's chain n, wired in the RTL. The flow
# stitches the top's own flip-flops into the last three chains.
set scan(enable) scan_en
set scan(chains) {
  {scan_in[24] scan_out[24] clk}
  {scan_in[25] scan_out[25] clk}
  {scan_in[26] scan_out[26] reg_clk}
}
set scan(block_chains) {}
for {set k 0} {$k < 12} {incr k} {
  foreach n {0 1} {
    set chain [expr {2 * $k + $n}]
    lappend scan(block_chains) [list scan_in\[$chain\] scan_out\[$chain\] g_tile\[$k\].u_tile scan_in\[$n\] scan_out\[$n\]]
  }
}
set scan(max_length) 2000
set scan(no_end) {*_sync.stage1*}
set scan(buffer) BUFx2_ASAP7_75t_L

# Synthesis
# The tiles are hardened apart and enter the top as black boxes.
set synth(vt) LVT
set synth(blackboxes) {aic_tile}
# The units stay apart so that each can be fenced into its band by name.
set synth(keep_modules) {aic_input_stage* aic_line_buffers* aic_window* aic_sequencer* aic_set_loader*
  aic_output_stage* aic_reg_port* aic_reg_core* aic_reset_sync*}
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set synth(abc_script) abc_speed
set synth(abc_delay) 943
set synth(options) {-booth -arith_tree}

# Floorplan
# The outline, the macro places and the logic bands are derived from the
# masters by flow/aic_top/floorplan.tcl.
set floorplan(utilization) {52 2 70}
# Units fenced into the east band, beside the kernel banks; every other cell
# of the top is fenced into the west band
set floorplan(east_units) {u_reg_core u_set_loader u_output_stage}
set floorplan(macro_halo) 2.16
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25
set floorplan(macro_orientations) {*g_tile* {R0 R180} *g_line_buffer* {R0 MY} *g_bank* {R0}}
set floorplan(pins,south) {clk rst_n reg_* scan_* test_mode}
set floorplan(pins,west) {pix_*}
set floorplan(pins,east) {img_*}
set floorplan(clock_pin) {clk southwest}

# Power grid
# M8 and M9 carry only power and run at this pitch over the whole core.
set pdn(mesh_pitch) 5.4

# Placement
set place(density) 0.62
# The timing-driven placer's buffers would join no fence and be pushed out of
# the bands, so its repairs only weight the nets and are not kept.
set place(global_options) {-timing_driven -routability_driven -keep_resize_below_overflow 0}
set place(layer_adjustment) 0.25
set place(port_buffer) BUFx4_ASAP7_75t_L
set place(slew_margin) 10
set place(cap_margin) 10
set place(setup_margin) 20
set place(repair_options) {}

# Views
set views(corners) {slow typical fast}

# Clock tree
# The top has its own tree of SLVT buffers: a trunk of repeaters from the
# south-west corner up the line-buffer channel and along the spine to taps,
# branches over neighbourhoods of gates and tile pins, and the gates' leaves.
set cts(clocks) {clk reg_clk}
set cts(root_buffer) BUFx24_ASAP7_75t_SL
set cts(repeater_buffer) BUFx16f_ASAP7_75t_SL
set cts(repeater_span) 90
set cts(tap_buffer) BUFx24_ASAP7_75t_SL
set cts(tap_capacitance) 80
set cts(tap_span) 120
set cts(branch_buffer) BUFx24_ASAP7_75t_SL
set cts(branch_capacitance) 40
set cts(branch_span) 40
set cts(leaf_buffer) BUFx12_ASAP7_75t_SL
set cts(leaf_sinks) 16
set cts(leaf_capacitance) 12
set cts(leaf_span) 40
set cts(gate_cells) {3 ICGx5_ASAP7_75t_SL 1000 ICGx8DC_ASAP7_75t_SL}
set cts(free_buffer) BUFx4_ASAP7_75t_SL
# Taps are balanced by delay buffers on the mean arrival of their sinks
set cts(pad_buffer) BUFx4_ASAP7_75t_SL
set cts(pad_delay) 20
set cts(balance_rounds) 4
# Mean clock arrival inside the routed tile at the slow corner (tile_route_1)
set cts(tile_insertion) 136
set cts(setup_margin) 10
set cts(hold_margin) 4

# Routing
set route(layer_adjustments) {M2 0.3 M3 0.25 M4 0.25 M5 0.25 M6 0.2 M7 0.2}
set route(slew_margin) 10
set route(cap_margin) 10
set route(setup_margin) 5
set route(hold_margin) 4
set route(fill_cells) {}
foreach suffix {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend route(fill_cells) ${cell}_ASAP7_75t_$suffix
  }
}

# Finish
# The ECO repairs slew on the extracted wires too, with a margin under the
# 120 ps limit, and keeps a setup margin for the nets that it routes again
set eco(setup_margin) 15
set eco(hold_margin) 4
# New and resized cells keep a free site on each side
set eco(padding) 1
# New cells within the channels beside the bands (2.2 um) join the band
set eco(fence_reach) 3.0
set eco(slew_margin) 15
set eco(slew_dont_use) {BUFx2_* BUFx3_* BUFx4_* BUFx4f_* BUFx5_*}
# Drivers for the nets that still miss slew on the extracted wires
# The router can lay a long top net on M2 or M3 (about 30 ohm/um) along the
# spine or a channel. One such net, 62 um between two BUFx12f repeaters,
# reached 127.5 ps at SS (top_route_3). The resizer judges a net on its own
# estimate of the wire and left it, while a BUFx24 reads 116.8 ps on it.
set eco(slew_buffer) BUFx24_ASAP7_75t_SL
# The tile's fast view gives the chain end's outputs about 7 ps later than
# flat timing of both levels: in closure_1 the views gave sum_1[0] a hold
# slack of +2.8 ps and flat timing -4.2 ps. The view's 165 ps clock-to-output
# arc is derated early from the SDC's 0.95 to 0.87 (13 ps) while the ECO
# repairs hold, which leaves the chain end about 6 ps of margin flat.
set eco(block_early_derate) {aic_tile 0.87}
set eco(slew_inverter) INVx13_ASAP7_75t_SL
set finish(spef_corners) {slow fast}
