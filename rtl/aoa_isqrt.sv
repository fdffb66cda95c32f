// Bit-serial integer square root, one root bit a cycle.
module aoa_isqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [44:0] radicand,
  output logic        done,
  output logic [22:0] root
);

  logic [45:0] pairs;      // radicand bits still to bring down
  logic [24:0] remainder;  // never above twice the root
  logic [4:0]  count;
  logic        running;

  logic [26:0] partial;
  logic [27:0] trial;

  always_comb begin
    partial = {remainder, pairs[45:44]};
    trial   = {1'b0, partial} - {3'b000, root, 2'b01};
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
      count   <= '0;
    end else begin
      done <= running && count == 5'd1;
      if (start) begin
        running <= 1'b1;
        count   <= 5'd23;
      end else if (running) begin
        count <= count - 5'd1;
        if (count == 5'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

  // DIGIT RECURRENCE
  always_ff @(posedge clk) begin
    if (start) begin
      pairs     <= {1'b0, radicand};
      remainder <= '0;
      root      <= '0;
    end else if (running) begin
      pairs <= {pairs[43:0], 2'b00};
      if (!trial[27]) begin
        remainder <= trial[24:0];
        root      <= {root[21:0], 1'b1};
      end else begin
        remainder <= partial[24:0];
        root      <= {root[21:0], 1'b0};
      end
    end
  end

endmodule
