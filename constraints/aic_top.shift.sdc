# Top constraints, mode shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register-port clock at the shift rate
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Hold the scan controls as the tester drives them in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, which every corner reuses, so their own
# delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew limit
# The tiles' timing views take no account of the slew at their pins and set
# no limit of their own, so the top holds every slew to 120 ps. Without it a
# broadcast wire reached tile 0 with 1.4 ns.
set_max_transition 120 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# Ports of each domain at 40% of the shift period
# Chain 26 runs through the register port's flip-flops, so its ends belong to
# reg_clk.
set core_inputs [list pix_valid img_ready]
set core_outputs [list pix_ready img_valid]
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports [concat $core_inputs {pix_data[*]}]]
set_input_delay {*}$core -min 0 [get_ports [concat $core_inputs {pix_data[*]}]]
set_output_delay {*}$core -max 4000 [get_ports [concat $core_outputs {img_data[*]}]]
set_output_delay {*}$core -min 0 [get_ports [concat $core_outputs {img_data[*]}]]
set_input_delay {*}$port -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[26]}]
set_input_delay {*}$port -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[26]}]
set_output_delay {*}$port -max 4000 [get_ports {reg_ack reg_rdata[*] scan_out[26]}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata[*] scan_out[26]}]

# Asynchronous resets
# Test mode takes each reset past its synchronizer to the flip-flops, so the
# whole path is bounded by one shift period, and hold is not checked.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossing
# The two clocks come from separate tester channels in shift too. The crossing
# keeps its functional structure, bounded by one shift period, and hold is not
# checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
