# Mutant: window entry (6, 4) clocked on the falling edge

# Invert the clock at that entry's gate
/begin : g_column/,/gated_clk(entry_clk/ s/\.clk(clk),/.clk(r == 6 \&\& c == 4 ? ~clk : clk),/
