# aoa_seq_assign.sv
# an equal key later in the scan replaces the kept one
s/return $signed(key\[24:0\]) > $signed(kept\[24:0\]);/return $signed(key[24:0]) >= $signed(kept[24:0]);/
