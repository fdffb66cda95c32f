// Covariance of the unitary-transformed virtual snapshots and its load into the Jacobi matrix.
module aoa_covar (
  input  logic               clk,
  input  logic               rst,

  input  logic               job_start,

  output logic               vsnap_rd,
  output logic [5:0]         vsnap_rd_addr,
  input  logic [63:0]        vsnap_rd_data,

  output logic               load_valid,
  output logic [4:0]         load_row,
  output logic [4:0]         load_col,
  output logic signed [23:0] load_data,
  output logic [4:0]         load_exp,
  output logic               load_last,

  output logic               busy
);

  localparam int STEPS     = 43;
  localparam int COLUMNS   = 12;
  localparam int SNAPSHOTS = 16;
  localparam int READS     = 18;

  // JOB COUNTER
  // Period p runs the lanes on snapshot p - 1, so the counter spans 17 periods of 12 columns
  // of 43 steps. It starts with the interpolation, which has the same period.
  logic       active;
  logic [4:0] period;
  logic [3:0] column;
  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      period <= '0;
      column <= '0;
      step   <= '0;
    end else if (job_start) begin
      active <= 1'b1;
      period <= '0;
      column <= '0;
      step   <= '0;
    end else if (active) begin
      if (step == 6'(STEPS - 1)) begin
        step <= '0;
        if (column == 4'(COLUMNS - 1)) begin
          column <= '0;
          period <= period + 5'd1;
          if (period == 5'(SNAPSHOTS)) begin
            active <= 1'b0;
          end
        end else begin
          column <= column + 4'd1;
        end
      end else begin
        step <= step + 6'd1;
      end
    end
  end

  // TRANSFORM
  // During column c the transform prepares column c + 1; during the last column of a period
  // it prepares column 0 of the next snapshot, whose interpolation has passed element 13.
  logic              transform_valid;
  logic              transform_next;
  logic [3:0]        target;
  logic [17:0][15:0] y_next;
  logic [17:0][15:0] y_cur;

  assign transform_next  = (column == 4'(COLUMNS - 1));
  assign target          = transform_next ? 4'd0 : column + 4'd1;
  assign transform_valid = active && (step < 6'(READS))
                           && (transform_next ? (period < 5'(SNAPSHOTS)) : (period != 5'd0));

  aoa_transform u_transform (
    .clk           (clk),
    .rst           (rst),
    .step_valid    (transform_valid),
    .step          (step[4:0]),
    .snap_buf      (transform_next ? period[0] : !period[0]),
    .subarray      (target[3:1]),
    .imag_part     (target[0]),
    .vsnap_rd      (vsnap_rd),
    .vsnap_rd_addr (vsnap_rd_addr),
    .vsnap_rd_data (vsnap_rd_data),
    .y_next        (y_next)
  );

  // The lanes read the current column at stage 1, one cycle behind the counter, so the new
  // column is taken at the end of its step 0.
  always_ff @(posedge clk) begin
    if (active && (step == 6'd0)) begin
      y_cur <= y_next;
    end
  end

  // ENTRY WALKER
  // Lane l takes entries 4 a + l of the row-major upper triangle at step a. The walker holds the
  // (row, col) of each lane for the step at stage 1.
  logic [3:0][4:0] walk_row;
  logic [3:0][4:0] walk_col;
  logic [3:0][4:0] next_row;
  logic [3:0][4:0] next_col;

  always_comb begin
    logic [4:0] r;
    logic [4:0] c;
    r = walk_row[3];
    c = walk_col[3];
    for (int lane = 0; lane < 4; lane++) begin
      if (c == 5'd17) begin
        r = r + 5'd1;
        c = r;
      end else begin
        c = c + 5'd1;
      end
      next_row[lane] = r;
      next_col[lane] = c;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (step == 6'd0) begin
        walk_row[lane] <= 5'd0;
        walk_col[lane] <= 5'(lane);
      end else begin
        walk_row[lane] <= next_row[lane];
        walk_col[lane] <= next_col[lane];
      end
    end
  end

  // LANE CONTROL
  logic       mac_valid;
  logic [5:0] mac_addr;
  logic       mac_first;
  logic       mac_last;
  logic [5:1] mac_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_valid <= 1'b0;
      mac_tail  <= '0;
    end else begin
      mac_valid <= active && (period != 5'd0);
      mac_tail  <= {mac_tail[4:1], active && (period == 5'(SNAPSHOTS))
                    && (column == 4'(COLUMNS - 1)) && (step == 6'(STEPS - 1))};
    end
  end

  always_ff @(posedge clk) begin
    mac_addr  <= step;
    mac_first <= (period == 5'd1) && (column == 4'd0);
    mac_last  <= (period == 5'(SNAPSHOTS)) && (column == 4'(COLUMNS - 1));
  end

  // LANES
  logic [3:0]       diag_valid;
  logic [3:0][39:0] diag_sum;
  logic [3:0]       load_rd;
  logic [5:0]       load_addr;
  logic [3:0][39:0] load_sum;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    aoa_covar_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .mac_valid   (mac_valid && !((lane == 3) && (mac_addr == 6'(STEPS - 1)))),
      .mac_addr    (mac_addr),
      .mac_row     (walk_row[lane]),
      .mac_col     (walk_col[lane]),
      .mac_first   (mac_first),
      .mac_last    (mac_last),
      .y           (y_cur),
      .load_rd     (load_rd[lane]),
      .load_addr   (load_addr),
      .load_sum    (load_sum[lane]),
      .diag_valid  (diag_valid[lane]),
      .diag_sum    (diag_sum[lane])
    );
  end

  // LOAD
  logic load_busy;

  aoa_bfp u_bfp (
    .clk        (clk),
    .rst        (rst),
    .job_start  (job_start),
    .start      (mac_tail[5]),
    .diag_valid (diag_valid),
    .diag_sum   (diag_sum),
    .lane_rd    (load_rd),
    .lane_addr  (load_addr),
    .lane_sum   (load_sum),
    .load_valid (load_valid),
    .load_row   (load_row),
    .load_col   (load_col),
    .load_data  (load_data),
    .load_exp   (load_exp),
    .load_last  (load_last),
    .busy       (load_busy)
  );

  assign busy = active || mac_valid || (mac_tail != '0) || load_busy;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(job_start && (active || load_busy)))
        else $error("aoa_covar: job start while the previous job is in the front end");
    end
  end

endmodule
