# Fault: tile coefficient entry 26 clocked on the falling edge

# Invert the clock at that entry's gate
/aic_clock_gate u_entry_gate (/,/gated_clk(entry_clk/ s/\.clk(clk),/.clk(e == 26 ? ~clk : clk),/
