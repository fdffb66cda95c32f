# aoa.sv
# the wait of a request is not cleared when it is taken
s/request_wait <= seq_stall ? request_wait + 4'd1 : '0;/request_wait <= seq_stall ? request_wait + 4'd1 : request_wait;/
