# Mutant: the weight gate's address match stuck at 1

# Open the weight's gate on every registered load
s/\.enable(load_we && load_addr == 7'(aic_pkg::WEIGHT_ENTRY)),/.enable(load_we),/
