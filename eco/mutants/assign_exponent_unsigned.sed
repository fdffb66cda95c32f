# aoa_seq_assign.sv
# exponents compared without their sign
# equivalent: a nonzero key is x_s[j]^2 times a reciprocal of their sum, so it stays below 2 and its exponent is negative, and negative exponents order the same without their sign
s/return $signed(key\[34:25\]) > $signed(kept\[34:25\]);/return key[34:25] > kept[34:25];/
