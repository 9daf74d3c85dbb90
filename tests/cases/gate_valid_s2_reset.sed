# Mutant: valid_s2 without its reset

# Pass valid_s1 on during reset as well
s/valid_s2 <= 1'b0;/valid_s2 <= valid_s1;/
