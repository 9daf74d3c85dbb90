# Mutant: write enable of tile coefficient entry 26 stuck at 1

# Open that entry's gate on its address match alone
s/\.enable(write_enable && write_addr == 6'(e)),/.enable((write_enable || e == 26) \&\& write_addr == 6'(e)),/
