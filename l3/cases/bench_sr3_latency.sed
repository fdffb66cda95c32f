# tb/aoa_tb.sv
s/\(RESULT_LATENCY *= \)[0-9]*;/\126600;/
