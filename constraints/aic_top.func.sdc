# Top constraints, mode func

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Hold the scan controls at their mission values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Pixel stream from the renderer
set_input_delay {*}$core -max 377 [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max 377 [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]

# Intensity stream to the comparator
set_input_delay {*}$core -max 472 [get_ports img_ready]
set_input_delay {*}$core -min 0 [get_ports img_ready]
set_output_delay {*}$core -max 472 [get_ports {img_valid img_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {img_valid img_data[*]}]

# Register port
set_input_delay {*}$port -max 1800 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$port -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan chain ends at 40% of the core period
# Chains 0 to 25 hold core flip-flops, and chain 26 the register port's, so
# the ends of chain 26 are timed against reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 377 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 377 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$port -max 377 [get_ports {scan_in[26]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$port -max 377 [get_ports {scan_out[26]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[26]}]

# Asynchronous resets
# Each reset enters through a two-flop synchronizer in its own domain, so only
# the wire to the first stage is bounded, by one period of that domain, and
# hold is not checked.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossing
# The request and acknowledge levels pass two-flop synchronizers, and the
# address, data and read-data buses are held stable while they are sampled.
# Each direction is bounded by one core period, so that every bit of a bus
# settles well within the two synchronizer cycles, and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
