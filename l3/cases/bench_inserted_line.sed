# tb/aoa_gate_tb.sv
/localparam longint TAIL_MIN/a\
  localparam longint TAIL_GRACE     = 0;
