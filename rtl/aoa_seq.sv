// Sequencer: picks the four strongest eigenvectors and turns each into a path beat.
module aoa_seq (
  input  logic                  clk,
  input  logic                  rst,

  // eigensolver results
  input  logic                  done,
  input  logic [18*24-1:0]      diag,
  input  logic [4:0]            job_exp,

  // angle unit
  output logic                  seq_vec_valid,
  output logic [25:0]           seq_vec_x,
  output logic signed [25:0]    seq_vec_y,
  input  logic                  seq_vec_done,
  input  logic [25:0]           seq_vec_mag,
  input  logic signed [23:0]    seq_vec_angle,

  // eigenvector read port
  output logic                  seq_v_rd,
  output logic [4:0]            seq_v_col,
  output logic [3:0]            seq_v_rowpair,
  input  logic                  seq_v_valid,
  input  logic signed [47:0]    seq_v_data,

  // path beats
  output logic                  path_valid,
  output logic [63:0]           path_data,

  output logic                  busy
);

  typedef enum logic [3:0] {
    IDLE,
    SORT,
    READ,
    ROWS,
    ANGLE_WAIT,
    SQUARE,
    ROOT_WAIT,
    AZIMUTH_WAIT,
    ELEVATION,
    ELEVATION_WAIT,
    EMIT
  } state_t;

  state_t     state;
  logic [4:0] step;
  logic [1:0] path;
  logic [3:0] column_count;  // eigenvector words returned for this path
  logic [4:0] angle_count;   // angle unit results returned for this job

  // operand step counters
  logic       row_axis;      // 0: 3-point axis, 1: 6-point axis
  logic [2:0] row_line;      // column c or row r of the element grid
  logic [2:0] row_index;     // selection row within the line
  logic       row_half;      // 0: u (square), 1: w (cross product)

  // REGISTER FILE
  logic signed [23:0] element [18];    // eigenvector of the current path
  logic signed [23:0] cosine [8];      // uy0, ux0, uy1, ux1, ...
  logic [25:0]        magnitude [4];   // sqrt(ux^2 + z^2)
  logic [15:0]        azimuth [4];
  logic [15:0]        elevation [4];
  logic [4:0]         exponent;

  // SORT
  logic signed [23:0] top_value [4];
  logic [4:0]         top_index [4];
  logic [3:0]         top_valid;

  logic               sort_valid;
  logic signed [23:0] sort_value;
  logic [4:0]         sort_index;
  logic signed [23:0] diag_pick;
  logic [3:0]         sort_above;

  always_comb begin
    diag_pick = '0;
    for (int i = 0; i < 18; i++) begin
      if (step == 5'(i)) begin
        diag_pick = diag[24*i +: 24];
      end
    end
  end

  // An entry goes in ahead of the first slot that is empty or strictly smaller. Indices come in
  // ascending order, so equal values keep the lower index in front.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sort_above[k] = !top_valid[k] || sort_value > top_value[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_valid <= 1'b0;
    end else begin
      sort_valid <= state == SORT && step < 5'd18;
    end
  end

  always_ff @(posedge clk) begin
    sort_value <= diag_pick;
    sort_index <= step;
    if (state == IDLE && done) begin
      top_valid <= '0;
    end else if (sort_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (sort_above[k]) begin
          if (k == 0 || !sort_above[k > 0 ? k - 1 : 0]) begin
            top_value[k] <= sort_value;
            top_index[k] <= sort_index;
            top_valid[k] <= 1'b1;
          end else begin
            top_value[k] <= top_value[k > 0 ? k - 1 : 0];
            top_index[k] <= top_index[k > 0 ? k - 1 : 0];
            top_valid[k] <= top_valid[k > 0 ? k - 1 : 0];
          end
        end
      end
    end
  end

  // OPERAND CODE
  // Offsets count from element[c] on the 3-point axis and from element[6 r] on the 6-point axis.
  typedef struct packed {
    logic       x_zero;
    logic       x_neg;
    logic [3:0] x_offset;
    logic       y_zero;
    logic       y_neg;
    logic       y_w2;
    logic [3:0] y_offset;
  } operand_code_t;

  operand_code_t code;
  logic [4:0]    row_base;
  logic [4:0]    x_address;
  logic [4:0]    y_address;
  logic [2:0]    row_index_last;
  logic [2:0]    row_line_last;
  logic          row_first;
  logic          row_last;

  always_comb begin
    code = '0;
    unique case ({row_axis, row_index, row_half})
      // u = (e0 + w2(e1), e2), w = (-e2, e0 - w2(e1))
      {1'b0, 3'd0, 1'b0}: code = '{x_zero: 0, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 0, y_w2: 1, y_offset: 6};
      {1'b0, 3'd0, 1'b1}: code = '{x_zero: 0, x_neg: 1, x_offset: 12, y_zero: 1, y_neg: 0, y_w2: 0, y_offset: 0};
      {1'b0, 3'd1, 1'b0}: code = '{x_zero: 0, x_neg: 0, x_offset: 12, y_zero: 1, y_neg: 0, y_w2: 0, y_offset: 0};
      {1'b0, 3'd1, 1'b1}: code = '{x_zero: 0, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 1, y_w2: 1, y_offset: 6};
      // u = (f0+f1, f1+f2, w2(f2), f3+f4, f4+f5), w = (f4-f3, f5-f4, -w2(f5), f0-f1, f1-f2)
      {1'b1, 3'd0, 1'b0}: code = '{x_zero: 0, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 1};
      {1'b1, 3'd0, 1'b1}: code = '{x_zero: 0, x_neg: 1, x_offset: 3,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 4};
      {1'b1, 3'd1, 1'b0}: code = '{x_zero: 0, x_neg: 0, x_offset: 1,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 2};
      {1'b1, 3'd1, 1'b1}: code = '{x_zero: 0, x_neg: 1, x_offset: 4,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 5};
      {1'b1, 3'd2, 1'b0}: code = '{x_zero: 1, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 0, y_w2: 1, y_offset: 2};
      {1'b1, 3'd2, 1'b1}: code = '{x_zero: 1, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 1, y_w2: 1, y_offset: 5};
      {1'b1, 3'd3, 1'b0}: code = '{x_zero: 0, x_neg: 0, x_offset: 3,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 4};
      {1'b1, 3'd3, 1'b1}: code = '{x_zero: 0, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 1, y_w2: 0, y_offset: 1};
      {1'b1, 3'd4, 1'b0}: code = '{x_zero: 0, x_neg: 0, x_offset: 4,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 5};
      {1'b1, 3'd4, 1'b1}: code = '{x_zero: 0, x_neg: 0, x_offset: 1,  y_zero: 0, y_neg: 1, y_w2: 0, y_offset: 2};
      default: code = '0;
    endcase

    row_base       = row_axis ? 5'(row_line) * 5'd6 : 5'(row_line);
    x_address      = row_base + 5'(code.x_offset);
    y_address      = row_base + 5'(code.y_offset);
    row_index_last = row_axis ? 3'd4 : 3'd1;
    row_line_last  = row_axis ? 3'd2 : 3'd5;
    row_first      = row_line == 3'd0 && row_index == 3'd0;
    row_last       = row_half && row_line == row_line_last && row_index == row_index_last;
  end

  // OPERAND ISSUE
  logic               op_valid;
  logic               op_square;
  logic               op_first;
  logic               op_last;
  logic               op_dest;   // 1: root of 2^44 - ux^2 - uy^2, 0: normalize and vector
  logic signed [23:0] op_x;
  logic               op_x_neg;
  logic signed [23:0] op_y;
  logic               op_y_neg;
  logic               op_y_w2;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= state == ROWS || state == SQUARE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SQUARE) begin
      op_square <= 1'b1;
      op_first  <= step == 5'd0;
      op_last   <= step == 5'd1;
      op_dest   <= 1'b1;
      op_x      <= cosine[{path, step == 5'd0}];
      op_x_neg  <= 1'b0;
      op_y      <= '0;
      op_y_neg  <= 1'b0;
      op_y_w2   <= 1'b0;
    end else begin
      op_square <= !row_half;
      op_first  <= row_first;
      op_last   <= row_last;
      op_dest   <= 1'b0;
      op_x      <= code.x_zero ? 24'sd0 : element[x_address];
      op_x_neg  <= code.x_neg;
      op_y      <= code.y_zero ? 24'sd0 : element[y_address];
      op_y_neg  <= code.y_neg;
      op_y_w2   <= code.y_w2;
    end
  end

  // MULTIPLY-ACCUMULATE
  logic               sums_valid;
  logic               sums_dest;
  logic signed [53:0] sum_uu;
  logic signed [53:0] sum_uw;

  aoa_seq_mac u_mac (
    .clk        (clk),
    .rst        (rst),
    .op_valid   (op_valid),
    .op_square  (op_square),
    .op_first   (op_first),
    .op_last    (op_last),
    .op_dest    (op_dest),
    .op_x       (op_x),
    .op_x_neg   (op_x_neg),
    .op_y       (op_y),
    .op_y_neg   (op_y_neg),
    .op_y_w2    (op_y_w2),
    .sums_valid (sums_valid),
    .sums_dest  (sums_dest),
    .sum_uu     (sum_uu),
    .sum_uw     (sum_uw)
  );

  // NORMALIZE
  logic               norm_valid;
  logic [25:0]        norm_x;
  logic signed [25:0] norm_y;

  aoa_seq_norm u_norm (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sums_valid && !sums_dest),
    .in_uu     (sum_uu),
    .in_uw     (sum_uw),
    .out_valid (norm_valid),
    .out_x     (norm_x),
    .out_y     (norm_y)
  );

  // SQUARE ROOT
  logic        root_done;
  logic [22:0] root;
  logic signed [54:0] remainder;
  logic [44:0] radicand;

  always_comb begin
    remainder = 55'sd17592186044416 - 55'(sum_uu);
    radicand  = remainder < 0 ? 45'd0 : remainder[44:0];
  end

  aoa_isqrt u_isqrt (
    .clk      (clk),
    .rst      (rst),
    .start    (sums_valid && sums_dest),
    .radicand (radicand),
    .done     (root_done),
    .root     (root)
  );

  // ANGLE REQUESTS
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_vec_valid <= 1'b0;
    end else begin
      seq_vec_valid <= norm_valid || root_done || state == ELEVATION;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      seq_vec_x <= norm_x;
      seq_vec_y <= norm_y;
    end else if (root_done) begin
      seq_vec_x <= 26'(root);
      seq_vec_y <= 26'(cosine[{path, 1'b1}]);
    end else begin
      seq_vec_x <= magnitude[step[1:0]];
      seq_vec_y <= 26'(cosine[{step[1:0], 1'b0}]);
    end
  end

  // ANGLE RESULTS
  function automatic logic [15:0] turn_fraction(input logic signed [23:0] angle);
    logic signed [24:0] rounded;
    rounded = (25'(angle) + 25'sd128) >>> 8;
    if (rounded > 25'sd32767) begin
      turn_fraction = 16'h7fff;
    end else if (rounded < -25'sd32768) begin
      turn_fraction = 16'h8000;
    end else begin
      turn_fraction = rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (seq_vec_done) begin
      if (angle_count < 5'd8) begin
        cosine[angle_count[2:0]] <= seq_vec_angle;
      end else if (angle_count < 5'd12) begin
        magnitude[angle_count[1:0]] <= seq_vec_mag;
        azimuth[angle_count[1:0]]   <= turn_fraction(seq_vec_angle);
      end else begin
        elevation[angle_count[1:0]] <= turn_fraction(seq_vec_angle);
      end
    end
  end

  // EIGENVECTOR READS
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_v_rd <= 1'b0;
    end else begin
      seq_v_rd <= state == READ && step < 5'd9;
    end
  end

  always_ff @(posedge clk) begin
    seq_v_col     <= top_index[path];
    seq_v_rowpair <= step[3:0];
    if (seq_v_valid) begin
      element[{column_count, 1'b0}] <= seq_v_data[23:0];
      element[{column_count, 1'b1}] <= seq_v_data[47:24];
    end
  end

  // PATH BEATS
  always_ff @(posedge clk) begin
    if (rst) begin
      path_valid <= 1'b0;
    end else begin
      path_valid <= state == EMIT;
    end
  end

  always_ff @(posedge clk) begin
    path_data <= {3'b000, exponent, top_value[step[1:0]], elevation[step[1:0]], azimuth[step[1:0]]};
  end

  // PROGRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      step         <= '0;
      path         <= '0;
      column_count <= '0;
      angle_count  <= '0;
      row_axis     <= 1'b0;
      row_line     <= '0;
      row_index    <= '0;
      row_half     <= 1'b0;
    end else begin
      if (seq_v_valid) begin
        column_count <= column_count + 4'd1;
      end
      if (seq_vec_done) begin
        angle_count <= angle_count + 5'd1;
      end

      unique case (state)
        IDLE: begin
          if (done) begin
            state       <= SORT;
            step        <= '0;
            angle_count <= '0;
            exponent    <= job_exp;
          end
        end

        SORT: begin
          step <= step + 5'd1;
          if (step == 5'd18) begin
            state        <= READ;
            step         <= '0;
            path         <= '0;
            column_count <= '0;
          end
        end

        READ: begin
          if (step < 5'd9) begin
            step <= step + 5'd1;
          end
          if (column_count == 4'd9) begin
            state     <= ROWS;
            row_axis  <= 1'b0;
            row_line  <= '0;
            row_index <= '0;
            row_half  <= 1'b0;
          end
        end

        ROWS: begin
          row_half <= !row_half;
          if (row_half) begin
            if (row_index == row_index_last) begin
              row_index <= '0;
              if (row_line == row_line_last) begin
                row_line <= '0;
                row_axis <= !row_axis;
                if (row_axis) begin
                  step         <= '0;
                  column_count <= '0;
                  if (path == 2'd3) begin
                    state <= ANGLE_WAIT;
                  end else begin
                    state <= READ;
                    path  <= path + 2'd1;
                  end
                end
              end else begin
                row_line <= row_line + 3'd1;
              end
            end else begin
              row_index <= row_index + 3'd1;
            end
          end
        end

        ANGLE_WAIT: begin
          if (angle_count == 5'd8) begin
            state <= SQUARE;
            step  <= '0;
            path  <= '0;
          end
        end

        SQUARE: begin
          step <= step + 5'd1;
          if (step == 5'd1) begin
            state <= ROOT_WAIT;
          end
        end

        ROOT_WAIT: begin
          if (root_done) begin
            step <= '0;
            if (path == 2'd3) begin
              state <= AZIMUTH_WAIT;
            end else begin
              state <= SQUARE;
              path  <= path + 2'd1;
            end
          end
        end

        AZIMUTH_WAIT: begin
          if (angle_count == 5'd12) begin
            state <= ELEVATION;
            step  <= '0;
          end
        end

        ELEVATION: begin
          step <= step + 5'd1;
          if (step == 5'd3) begin
            state <= ELEVATION_WAIT;
          end
        end

        ELEVATION_WAIT: begin
          if (angle_count == 5'd16) begin
            state <= EMIT;
            step  <= '0;
          end
        end

        EMIT: begin
          step <= step + 5'd1;
          if (step == 5'd3) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE || path_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(done && state != IDLE))
        else $error("aoa_seq: done while the previous program runs");
      assert (!(norm_valid && root_done))
        else $error("aoa_seq: two angle requests in one cycle");
      assert (!(seq_v_valid && (state != READ || column_count == 4'd9)))
        else $error("aoa_seq: eigenvector word outside a read");
      assert (!(seq_vec_done && angle_count == 5'd16))
        else $error("aoa_seq: more than sixteen angle results");
    end
  end

endmodule
