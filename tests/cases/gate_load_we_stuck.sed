# Mutant: tile load_we stuck at 1

# Hold the registered load strobe high, in and out of reset
s/load_we <= 1'b0;/load_we <= 1'b1;/
s/load_we <= ld_we;/load_we <= 1'b1;/
