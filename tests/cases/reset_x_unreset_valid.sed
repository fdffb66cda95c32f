# aoa_output_stage.sv
/if (flush) begin/,/end else/s/out_valid   <= 1'b0;/out_valid   <= out_valid;/
