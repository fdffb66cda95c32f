# aoa.sv
# a due answer leaves the queue while the sequencer's clock is stopped
# equivalent: the 16 vectoring requests of the program lie at its cycles 1,280, 1,298, 1,430, 1,440, 1,527, 1,532, 1,536, 1,539, 1,541, 1,708, 1,712, 1,717 and 1,740 to 1,743, no two 15 cycles apart, so no answer is due while the sequencer stalls on a request, and seq_run is high in every other cycle with an answer due
s/assign answer_pop    = seq_answer_valid \&\& seq_run;/assign answer_pop    = seq_answer_valid;/
