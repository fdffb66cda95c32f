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

  // Two idle read cycles between the axes keep the finished sums still while the normalizer reads them.
  localparam logic [4:0] AXIS_GAP = 5'd2;

  typedef enum logic [2:0] {
    IDLE,
    SORT,
    ROWS,
    COSINE_WAIT,
    SQUARE,
    ROOT_WAIT,
    ANGLE_WAIT
  } state_t;

  state_t     state;
  logic [4:0] step;
  logic [1:0] path;
  logic [1:0] results;  // angle results of this path so far: uy, ux, azimuth, elevation

  logic signed [23:0] cosine_x;
  logic signed [23:0] cosine_y;
  logic [15:0]        azimuth;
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

  // ROW WALK
  // Every value of u or w takes two eigenvector reads, one for each operand. The read side and
  // the return side step through the same walk, so no tag travels with a read.
  typedef struct packed {
    logic       axis;    // 0: 3-point axis, 1: 6-point axis
    logic [2:0] line;    // column c or row r of the element grid
    logic [2:0] index;   // selection row within the line
    logic       half;    // 0: u, 1: w
    logic       second;  // 0: x operand, 1: y operand
  } walk_t;

  function automatic logic [2:0] index_last(input logic axis);
    return axis ? 3'd4 : 3'd1;
  endfunction

  function automatic logic [2:0] line_last(input logic axis);
    return axis ? 3'd2 : 3'd5;
  endfunction

  function automatic walk_t walk_next(input walk_t walk);
    walk_t next;
    next        = walk;
    next.second = !walk.second;
    if (walk.second) begin
      next.half = !walk.half;
      if (walk.half) begin
        if (walk.index == index_last(walk.axis)) begin
          next.index = '0;
          if (walk.line == line_last(walk.axis)) begin
            next.line = '0;
            next.axis = !walk.axis;
          end else begin
            next.line = walk.line + 3'd1;
          end
        end else begin
          next.index = walk.index + 3'd1;
        end
      end
    end
    return next;
  endfunction

  function automatic logic walk_axis_end(input walk_t walk);
    return walk.second && walk.half && walk.index == index_last(walk.axis)
           && walk.line == line_last(walk.axis);
  endfunction

  // OPERAND CODE
  // Offsets count from element c on the 3-point axis and from element 6 r on the 6-point axis.
  typedef struct packed {
    logic       x_zero;
    logic       x_neg;
    logic [3:0] x_offset;
    logic       y_zero;
    logic       y_neg;
    logic       y_w2;
    logic [3:0] y_offset;
  } operand_code_t;

  function automatic operand_code_t operand_code(input walk_t walk);
    unique case ({walk.axis, walk.index, walk.half})
      // u = (e0 + w2(e1), e2), w = (-e2, e0 - w2(e1))
      {1'b0, 3'd0, 1'b0}: return '{x_zero: 0, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 0, y_w2: 1, y_offset: 6};
      {1'b0, 3'd0, 1'b1}: return '{x_zero: 0, x_neg: 1, x_offset: 12, y_zero: 1, y_neg: 0, y_w2: 0, y_offset: 0};
      {1'b0, 3'd1, 1'b0}: return '{x_zero: 0, x_neg: 0, x_offset: 12, y_zero: 1, y_neg: 0, y_w2: 0, y_offset: 0};
      {1'b0, 3'd1, 1'b1}: return '{x_zero: 0, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 1, y_w2: 1, y_offset: 6};
      // u = (f0+f1, f1+f2, w2(f2), f3+f4, f4+f5), w = (f4-f3, f5-f4, -w2(f5), f0-f1, f1-f2)
      {1'b1, 3'd0, 1'b0}: return '{x_zero: 0, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 1};
      {1'b1, 3'd0, 1'b1}: return '{x_zero: 0, x_neg: 1, x_offset: 3,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 4};
      {1'b1, 3'd1, 1'b0}: return '{x_zero: 0, x_neg: 0, x_offset: 1,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 2};
      {1'b1, 3'd1, 1'b1}: return '{x_zero: 0, x_neg: 1, x_offset: 4,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 5};
      {1'b1, 3'd2, 1'b0}: return '{x_zero: 1, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 0, y_w2: 1, y_offset: 2};
      {1'b1, 3'd2, 1'b1}: return '{x_zero: 1, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 1, y_w2: 1, y_offset: 5};
      {1'b1, 3'd3, 1'b0}: return '{x_zero: 0, x_neg: 0, x_offset: 3,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 4};
      {1'b1, 3'd3, 1'b1}: return '{x_zero: 0, x_neg: 0, x_offset: 0,  y_zero: 0, y_neg: 1, y_w2: 0, y_offset: 1};
      {1'b1, 3'd4, 1'b0}: return '{x_zero: 0, x_neg: 0, x_offset: 4,  y_zero: 0, y_neg: 0, y_w2: 0, y_offset: 5};
      {1'b1, 3'd4, 1'b1}: return '{x_zero: 0, x_neg: 0, x_offset: 1,  y_zero: 0, y_neg: 1, y_w2: 0, y_offset: 2};
      default:            return '0;
    endcase
  endfunction

  // Element of the operand that this step of the walk reads.
  function automatic logic [4:0] element_address(input walk_t walk);
    operand_code_t code;
    logic [4:0]    base;
    code = operand_code(walk);
    base = walk.axis ? 5'(walk.line) * 5'd6 : 5'(walk.line);
    return base + 5'(walk.second ? code.y_offset : code.x_offset);
  endfunction

  // EIGENVECTOR READS
  walk_t      read_walk;
  logic [4:0] read_address;

  always_comb begin
    read_address = element_address(read_walk);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_v_rd <= 1'b0;
    end else begin
      seq_v_rd <= state == ROWS && step == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    seq_v_col     <= top_index[path];
    seq_v_rowpair <= read_address[4:1];
  end

  // OPERAND STEPS
  walk_t              return_walk;
  operand_code_t      return_code;
  logic [4:0]         return_address;
  logic signed [23:0] return_element;

  always_comb begin
    return_code    = operand_code(return_walk);
    return_address = element_address(return_walk);
    return_element = return_address[0] ? seq_v_data[47:24] : seq_v_data[23:0];
  end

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
      op_valid <= (seq_v_valid && return_walk.second) || (state == SQUARE && !step[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SQUARE) begin
      op_square <= 1'b1;
      op_first  <= step == 5'd0;
      op_last   <= step == 5'd2;
      op_dest   <= 1'b1;
      op_x      <= step == 5'd0 ? cosine_x : cosine_y;
      op_x_neg  <= 1'b0;
      op_y      <= '0;
      op_y_neg  <= 1'b0;
      op_y_w2   <= 1'b0;
    end else if (seq_v_valid && !return_walk.second) begin
      op_x     <= return_code.x_zero ? 24'sd0 : return_element;
      op_x_neg <= return_code.x_neg;
    end else if (seq_v_valid) begin
      op_square <= !return_walk.half;
      op_first  <= return_walk.line == 3'd0 && return_walk.index == 3'd0;
      op_last   <= walk_axis_end(return_walk);
      op_dest   <= 1'b0;
      op_y      <= return_code.y_zero ? 24'sd0 : return_element;
      op_y_neg  <= return_code.y_neg;
      op_y_w2   <= return_code.y_w2;
    end
  end

  // MULTIPLY-ACCUMULATE
  logic               sums_valid;
  logic               sums_dest;
  logic               accumulate;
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
    .accumulate (accumulate),
    .sum_uu     (sum_uu),
    .sum_uw     (sum_uw)
  );

  // NORMALIZE
  logic               norm_holding;
  logic               norm_valid;
  logic [25:0]        norm_x;
  logic signed [25:0] norm_y;

  aoa_seq_norm u_norm (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sums_valid && !sums_dest),
    .in_uu     (sum_uu),
    .in_uw     (sum_uw),
    .holding   (norm_holding),
    .out_valid (norm_valid),
    .out_x     (norm_x),
    .out_y     (norm_y)
  );

  // SQUARE ROOT
  logic               root_done;
  logic [22:0]        root;
  logic signed [54:0] remainder;
  logic [44:0]        radicand;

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
  // (Suu, Suw) of each axis, then (z, ux) and, as soon as m returns with the azimuth, (m, uy).
  logic elevation_request;

  always_comb begin
    elevation_request = seq_vec_done && results == 2'd2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_vec_valid <= 1'b0;
    end else begin
      seq_vec_valid <= norm_valid || root_done || elevation_request;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      seq_vec_x <= norm_x;
      seq_vec_y <= norm_y;
    end else if (root_done) begin
      seq_vec_x <= 26'(root);
      seq_vec_y <= 26'(cosine_x);
    end else if (elevation_request) begin
      seq_vec_x <= seq_vec_mag;
      seq_vec_y <= 26'(cosine_y);
    end
  end

  // ANGLE RESULTS
  function automatic logic [15:0] turn_fraction(input logic signed [23:0] angle);
    logic signed [24:0] rounded;
    rounded = (25'(angle) + 25'sd128) >>> 8;
    if (rounded > 25'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -25'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (seq_vec_done) begin
      unique case (results)
        2'd0:    cosine_y <= seq_vec_angle;
        2'd1:    cosine_x <= seq_vec_angle;
        2'd2:    azimuth  <= turn_fraction(seq_vec_angle);
        default: ;
      endcase
    end
  end

  // PATH BEATS
  always_ff @(posedge clk) begin
    if (rst) begin
      path_valid <= 1'b0;
    end else begin
      path_valid <= seq_vec_done && results == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_vec_done && results == 2'd3) begin
      path_data <= {3'b000, exponent, top_value[path], turn_fraction(seq_vec_angle), azimuth};
    end
  end

  // PROGRAM
  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      step        <= '0;
      path        <= '0;
      results     <= '0;
      read_walk   <= '0;
      return_walk <= '0;
    end else begin
      if (seq_vec_done) begin
        results <= results + 2'd1;
      end
      if (seq_v_valid) begin
        return_walk <= walk_next(return_walk);
      end

      unique case (state)
        IDLE: begin
          if (done) begin
            state    <= SORT;
            step     <= '0;
            path     <= '0;
            results  <= '0;
            exponent <= job_exp;
          end
        end

        SORT: begin
          step <= step + 5'd1;
          if (step == 5'd18) begin
            state       <= ROWS;
            step        <= '0;
            read_walk   <= '0;
            return_walk <= '0;
          end
        end

        ROWS: begin
          if (step != 5'd0) begin
            step <= step - 5'd1;
          end else begin
            read_walk <= walk_next(read_walk);
            if (walk_axis_end(read_walk)) begin
              if (read_walk.axis) begin
                state <= COSINE_WAIT;
              end else begin
                step <= AXIS_GAP;
              end
            end
          end
        end

        COSINE_WAIT: begin
          if (results == 2'd2) begin
            state <= SQUARE;
            step  <= '0;
          end
        end

        SQUARE: begin
          step <= step + 5'd1;
          if (step == 5'd3) begin
            state <= ROOT_WAIT;
          end
        end

        ROOT_WAIT: begin
          if (root_done) begin
            state <= ANGLE_WAIT;
          end
        end

        ANGLE_WAIT: begin
          if (seq_vec_done && results == 2'd3) begin
            path <= path + 2'd1;
            if (path == 2'd3) begin
              state <= IDLE;
            end else begin
              state       <= ROWS;
              step        <= '0;
              read_walk   <= '0;
              return_walk <= '0;
            end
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
      assert (!(norm_holding && accumulate))
        else $error("aoa_seq: sums change while they are normalized");
      assert ($onehot0({norm_valid, root_done, elevation_request}))
        else $error("aoa_seq: two angle requests in one cycle");
      assert (!(seq_v_valid && state != ROWS && state != COSINE_WAIT))
        else $error("aoa_seq: eigenvector word outside a path");
      assert (!(seq_vec_done && (state == IDLE || state == SORT)))
        else $error("aoa_seq: angle result outside a path");
    end
  end

endmodule
