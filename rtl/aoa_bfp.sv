// Block floating point load of the covariance into the Jacobi matrix.
module aoa_bfp (
  input  logic                clk,
  input  logic                rst,

  input  logic                job_start,
  input  logic                start,
  input  logic [3:0]          diag_valid,
  input  logic [3:0][39:0]    diag_sum,
  output logic [3:0]          lane_rd,
  output logic [5:0]          lane_addr,
  input  logic [3:0][39:0]    lane_sum,

  output logic                load_valid,
  output logic [4:0]          load_row,
  output logic [4:0]          load_col,
  output logic signed [23:0]  load_data,
  output logic [4:0]          load_exp,
  output logic                load_last,

  output logic                busy
);

  localparam int ENTRIES = 171;

  // READ SEQUENCE
  // Entry n of the row-major upper triangle is read from lane n % 4 at address n / 4.
  logic       reading;
  logic [7:0] entry;
  logic [4:0] row;
  logic [4:0] col;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      entry   <= '0;
      row     <= '0;
      col     <= '0;
    end else if (start) begin
      reading <= 1'b1;
      entry   <= '0;
      row     <= '0;
      col     <= '0;
    end else if (reading) begin
      entry <= entry + 8'd1;
      if (entry == 8'(ENTRIES - 1)) begin
        reading <= 1'b0;
      end
      if (col == 5'd17) begin
        row <= row + 5'd1;
        col <= row + 5'd1;
      end else begin
        col <= col + 5'd1;
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rd
    assign lane_rd[lane] = reading && (entry[1:0] == 2'(lane));
  end

  assign lane_addr = entry[7:2];

  // TRACE
  // The diagonal sums of the last column pass here as they are written. Only step 42 carries
  // two of them (entries 168 and 170, lanes 0 and 2), so one from lanes 0 and 1 and one from
  // lanes 2 and 3 are added a cycle. Diagonal sums are never negative.
  logic [43:0] trace;
  logic [39:0] diag_low;
  logic [39:0] diag_high;

  assign diag_low  = diag_valid[0] ? diag_sum[0] : (diag_valid[1] ? diag_sum[1] : '0);
  assign diag_high = diag_valid[2] ? diag_sum[2] : (diag_valid[3] ? diag_sum[3] : '0);

  always_ff @(posedge clk) begin
    if (job_start) begin
      trace <= '0;
    end else if (diag_valid != 4'd0) begin
      trace <= trace + 44'(diag_low) + 44'(diag_high);
    end
  end

  // EXPONENT
  // The trace is complete when the read sequence starts, and the exponent is needed two
  // cycles later, at the rounding stage of entry 0.
  logic [4:0]  shift;
  logic [39:0] half_step;

  function automatic logic [4:0] exponent(input logic [43:0] total);
    logic [5:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 44; bit_index++) begin
      if (total[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return (length > 6'd22) ? 5'(length - 6'd22) : 5'd0;
  endfunction

  always_ff @(posedge clk) begin
    if (reading && (entry == 8'd0)) begin
      shift <= exponent(trace);
    end
  end

  always_comb begin
    half_step = '0;
    if (shift != 5'd0) begin
      half_step[6'(shift) - 6'd1] = 1'b1;
    end
  end

  // ROUNDING PIPELINE
  // Stage 2 takes the read data, stage 3 adds half a step and stage 4 shifts and saturates.
  logic [4:2]         valid;
  logic [4:0]         row_q [2:4];
  logic [4:0]         col_q [2:4];
  logic [4:2]         last_q;
  logic [1:0]         lane_q;
  logic signed [39:0] raw;
  logic signed [40:0] biased;
  logic signed [40:0] shifted;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= '0;
      load_valid <= 1'b0;
    end else begin
      valid      <= {valid[3:2], reading};
      load_valid <= valid[4];
    end
  end

  always_ff @(posedge clk) begin
    lane_q    <= entry[1:0];
    row_q[2]  <= row;
    col_q[2]  <= col;
    last_q[2] <= (entry == 8'(ENTRIES - 1));
    for (int stage = 3; stage <= 4; stage++) begin
      row_q[stage]  <= row_q[stage - 1];
      col_q[stage]  <= col_q[stage - 1];
      last_q[stage] <= last_q[stage - 1];
    end
    raw    <= lane_sum[lane_q];
    biased <= 41'(raw) + 41'(half_step);
  end

  // The trace bounds every entry, so the clamp never acts on a covariance matrix.
  logic fits;

  assign shifted = biased >>> shift;
  assign fits    = (&shifted[40:23]) || !(|shifted[40:23]);

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      load_row  <= row_q[4];
      load_col  <= col_q[4];
      load_last <= last_q[4];
      load_exp  <= shift;
      load_data <= fits ? shifted[23:0] : {shifted[40], {23{!shifted[40]}}};
    end
  end

  assign busy = reading || (valid != '0) || load_valid;

endmodule
