# Tile constraints, mode shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold the scan controls as the tester drives them in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every data port at 40% of the shift period
set_input_delay {*}$core -max 4000 [get_ports {rst_n bc_valid bc_first bc_last bc_pix[*] bc_addr[*] ld_we ld_addr[*] ld_data[*] sum_in_valid sum_in[*] scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n bc_valid bc_first bc_last bc_pix[*] bc_addr[*] ld_we ld_addr[*] ld_data[*] sum_in_valid sum_in[*] scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {sum_out_valid sum_out[*] scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {sum_out_valid sum_out[*] scan_out[*]}]
