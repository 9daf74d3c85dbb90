# Fault: the staging register of row 2 loads in every cycle

# Hold that staging register's gate open
s/\.enable(stage_load\[r\]),/.enable(stage_load[r] || r == 2),/
