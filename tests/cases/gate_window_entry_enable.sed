# Fault: window entry (3, 1) loads on every write to its row

# Open that entry's gate whatever the column mask
s/\.enable(write_row == 3'(r) && write_mask\[c\]),/.enable(write_row == 3'(r) \&\& (write_mask[c] || (r == 3 \&\& c == 1))),/
