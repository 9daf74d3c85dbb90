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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# Ports of each domain at 40% of the shift period
set_input_delay {*}$core -max 4000 [get_ports {pix_valid pix_data[*] img_ready scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pix_valid pix_data[*] img_ready scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {pix_ready img_valid img_data[*] scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pix_ready img_valid img_data[*] scan_out[*]}]
set_input_delay {*}$port -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata[*]}]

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
