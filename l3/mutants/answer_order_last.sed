# aoa.sv
# the sequencer takes the newest held answer first
s/answer_count != '0 ? answer_held\[0\]/answer_count != '0 ? answer_held[answer_count - 3'd1]/
