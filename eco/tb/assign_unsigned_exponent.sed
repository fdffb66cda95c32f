# aoa_seq_assign.sv
# exponents compared without their sign
s/return \$signed(key\[34:25\]) > \$signed(kept\[34:25\]);/return key[34:25] > kept[34:25];/
