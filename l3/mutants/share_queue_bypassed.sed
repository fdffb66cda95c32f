# aoa.sv
# the sequencer takes the angle unit's answers directly, past the queue
s/\.seq_vec_done  (seq_answer_valid),/.seq_vec_done  (seq_vec_done),/
s/\.seq_vec_mag   (seq_answer_mag),/.seq_vec_mag   (seq_vec_mag),/
s/\.seq_vec_angle (seq_answer_angle),/.seq_vec_angle (seq_vec_angle),/
