# Mutant: write enable of coefficient entry 44 of tile 10 stuck at 1

# Hand the stuck entry down to tile 10 alone
s/^    aic_tile u_tile ($/    aic_tile #(.STUCK_ENTRY(k == 10 ? 44 : -1)) u_tile (/
s/^  parameter int LANES = aic_pkg::LANES$/&,\n  parameter int STUCK_ENTRY = -1/
s/^    \.READ_PORTS(LANES)$/&,\n    .STUCK_ENTRY(STUCK_ENTRY)/
s/^  parameter int READ_PORTS = 4$/&,\n  parameter int STUCK_ENTRY = -1/

# Open that entry's gate on its address match alone
s/\.enable(write_enable && write_addr == 6'(e)),/.enable((write_enable || e == STUCK_ENTRY) \&\& write_addr == 6'(e)),/
