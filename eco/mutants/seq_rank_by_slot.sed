# aoa_seq.sv
# a path beat takes the eigenvalue of its own slot, as in release 1.1
s/: source_slot - first_path_slot;/: answer[1:0] - first_path_slot;/
