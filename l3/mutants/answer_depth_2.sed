# aoa.sv
# an answer queue of two entries, as many as the phases run ever holds
s/localparam int ANSWER_DEPTH = 5;/localparam int ANSWER_DEPTH = 2;/
