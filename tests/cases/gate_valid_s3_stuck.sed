# Mutant: tile valid_s3 stuck at 1

# Hold the last slot-control stage high, in and out of reset
s/valid_s3 <= 1'b0;/valid_s3 <= 1'b1;/
s/valid_s3 <= valid_s2;/valid_s3 <= 1'b1;/
