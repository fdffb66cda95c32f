# aoa_seq_assign.sv
# the smaller mantissa wins at equal exponents
s/return $signed(key\[24:0\]) > $signed(kept\[24:0\]);/return $signed(key[24:0]) < $signed(kept[24:0]);/
