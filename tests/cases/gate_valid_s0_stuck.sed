# Mutant: tile valid_s0 stuck at 1

# Hold the first slot-control stage high, in and out of reset
s/valid_s0 <= 1'b0;/valid_s0 <= 1'b1;/
s/valid_s0 <= bc_valid;/valid_s0 <= 1'b1;/
