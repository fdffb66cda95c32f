# aoa_jacobi.sv
# answers routed to the sequencer by the upper kind bit alone, so second passes go there too
s/assign seq_vec_done  = au_out_valid \&\& (au_out_kind == KIND_SEQ);/assign seq_vec_done  = au_out_valid \&\& au_out_tag[6];/
