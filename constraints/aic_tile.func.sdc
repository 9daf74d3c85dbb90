# Tile constraints, mode func

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold the scan controls at their mission values, as the top drives them in mode func
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Broadcast, load bus and reset from the top's registers
# The top is given 566 ps from its register to the tile pin (clock-to-output,
# the spine and its buffers), and the tile keeps 377 ps to its S0 registers
# and clock-gate enables, so that the broadcast takes one cycle.
set_input_delay {*}$core -max 566 [get_ports {rst_n bc_valid bc_first bc_last bc_pix[*] bc_addr[*] ld_we ld_addr[*] ld_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_n bc_valid bc_first bc_last bc_pix[*] bc_addr[*] ld_we ld_addr[*] ld_data[*]}]

# Running sum chain
# A hop is split as 200 ps in the sending tile (clock-to-output and the drive
# to its east pin), 100 ps of wire between tiles (the chain's turn is about
# 115 um) and 643 ps in the receiving tile for the 49-bit add and setup.
set_input_delay {*}$core -max 300 [get_ports {sum_in_valid sum_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {sum_in_valid sum_in[*]}]
set_output_delay {*}$core -max 743 [get_ports {sum_out_valid sum_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {sum_out_valid sum_out[*]}]

# Scan chain ends
set_input_delay {*}$core -max 566 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 566 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
