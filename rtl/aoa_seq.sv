// Sequencer: subspace solve of both axes, paired by one Schur form, into four path beats.
module aoa_seq
  import aoa_seq_program_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // eigensolver results
  input  logic                  done,
  input  logic [18*24-1:0]      diag,
  input  logic [4:0]            job_exp,
  input  logic [2:0]            npaths,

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

  localparam int LAST_CYCLE = PROGRAM_CYCLES + VEC_LATENCY;

  // PROGRAM COUNTER
  // The count is 1 in the cycle after done and 0 while idle.
  logic [10:0] cycle;
  logic [4:0]  exponent;
  logic [3:0]  dummy;  // slots 0 to 3 - npaths hold no path
  logic [1:0]  first_path_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= '0;
    end else if (done) begin
      cycle <= 11'd1;
    end else if (cycle != '0) begin
      cycle <= cycle == 11'(LAST_CYCLE) ? '0 : cycle + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      exponent        <= job_exp;
      first_path_slot <= 2'(3'd4 - npaths);
      for (int s = 0; s < 4; s++) begin
        dummy[s] <= 3'(s) < 3'd4 - npaths;
      end
    end
  end

  // SORT
  // Entry i is taken in cycle i + 2; it goes ahead of the first slot that is empty or strictly
  // smaller, so equal values keep the lower index in front.
  logic signed [23:0] top_value [4];
  logic [4:0]         top_index [4];
  logic [3:0]         top_valid;
  logic               sort_valid;
  logic signed [23:0] sort_value;
  logic [4:0]         sort_index;
  logic [3:0]         sort_above;

  always_ff @(posedge clk) begin
    if (rst) begin
      sort_valid <= 1'b0;
    end else begin
      sort_valid <= cycle >= 11'd1 && cycle <= 11'd18;
    end
  end

  always_ff @(posedge clk) begin
    sort_index <= 5'(cycle - 11'd1);
    sort_value <= '0;
    for (int i = 0; i < 18; i++) begin
      if (cycle == 11'(i + 1)) begin
        sort_value <= diag[24*i +: 24];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sort_above[k] = !top_valid[k] || sort_value > top_value[k];
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      top_valid <= '0;
    end else if (sort_valid) begin
      for (int k = 0; k < 4; k++) begin
        if (sort_above[k]) begin
          if (k == 0 || !sort_above[k == 0 ? 0 : k - 1]) begin
            top_value[k] <= sort_value;
            top_index[k] <= sort_index;
            top_valid[k] <= 1'b1;
          end else begin
            top_value[k] <= top_value[k == 0 ? 0 : k - 1];
            top_index[k] <= top_index[k == 0 ? 0 : k - 1];
            top_valid[k] <= top_valid[k == 0 ? 0 : k - 1];
          end
        end
      end
    end
  end

  // GRAM SUMS
  // Slot s holds path s - (4 - npaths). The path count is taken at done, because the top moves
  // on to the next job's count then.
  logic [4:0]         slot_column [4];
  logic [5:0]         gram_source;
  logic signed [55:0] gram_data;
  logic               gram_busy;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_column[s] = top_index[2'(s) - first_path_slot];
    end
  end

  aoa_seq_gram u_gram (
    .clk         (clk),
    .rst         (rst),
    .start       (done),
    .dummy       (dummy),
    .column      (slot_column),
    .v_rd        (seq_v_rd),
    .v_col       (seq_v_col),
    .v_rowpair   (seq_v_rowpair),
    .v_valid     (seq_v_valid),
    .v_data      (seq_v_data),
    .read_source (gram_source),
    .read_data   (gram_data),
    .busy        (gram_busy)
  );

  // MICRO-INSTRUCTIONS
  word_t word;

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
    end else if (done) begin
      word <= PROGRAM[1];
    end else if (cycle != '0 && cycle < 11'(PROGRAM_CYCLES - 1)) begin
      word <= PROGRAM[cycle + 11'd1];
    end else begin
      word <= '0;
    end
  end

  // REGISTER BANKS
  // Two banks of two read ports each; the pattern of the word routes the ports to the operands.
  localparam int LEFT_BITS  = $clog2(LEFT);
  localparam int RIGHT_BITS = $clog2(RIGHT);

  logic [34:0] left [LEFT];
  logic [34:0] right [RIGHT];
  logic [34:0] port_l0, port_l1, port_r0, port_r1;
  logic [34:0] value_a, value_b, value_c, value_d;
  logic        wb_valid;
  logic [7:0]  wb_dst;  // wl, wr, index
  logic [34:0] wb_value;

  always_comb begin
    port_l0 = word.l0 < 6'(LEFT) ? left[LEFT_BITS'(word.l0)] : constant_value(word.l0);
    port_l1 = word.l1 < 6'(LEFT) ? left[LEFT_BITS'(word.l1)] : constant_value(word.l1);
    port_r0 = word.r0 < 6'(RIGHT) ? right[RIGHT_BITS'(word.r0)] : constant_value(word.r0);
    port_r1 = word.r1 < 6'(RIGHT) ? right[RIGHT_BITS'(word.r1)] : constant_value(word.r1);
    unique case (word.pattern)
      2'd0:    {value_a, value_b, value_c, value_d} = {port_l0, port_r0, port_l1, port_r1};
      2'd1:    {value_a, value_b, value_c, value_d} = {port_l0, port_l1, port_r0, port_r1};
      2'd2:    {value_a, value_b, value_c, value_d} = {port_r0, port_r1, port_l0, port_l1};
      default: {value_a, value_b, value_c, value_d} = {port_r0, port_l0, port_r1, port_l1};
    endcase
  end

  always_ff @(posedge clk) begin
    if (wb_valid && wb_dst[7]) begin
      left[LEFT_BITS'(wb_dst[5:0])] <= wb_value;
    end
    if (wb_valid && wb_dst[6]) begin
      right[RIGHT_BITS'(wb_dst[5:0])] <= wb_value;
    end
  end

  // FLOAT PIPELINE
  logic        fpu_valid;
  opcode_t     fpu_op;
  logic [7:0]  fpu_dst;
  logic [34:0] fpu_a, fpu_b, fpu_c, fpu_d;
  logic        fpu_n1, fpu_n2;
  logic [6:0]  import_source;
  logic signed [57:0] import_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      fpu_valid <= 1'b0;
    end else begin
      fpu_valid <= word.op != OP_NOP && word.op != OP_VEC;
    end
  end

  // A sign product is a plain product whose sign follows operand c.
  always_ff @(posedge clk) begin
    fpu_op  <= word.op == OP_CSIGN ? OP_DOT : word.op;
    fpu_dst <= {word.wl, word.wr, word.dst};
    fpu_a   <= word.op == OP_IMPORT ? {29'd0, word.l0} : value_a;
    fpu_b   <= value_b;
    fpu_c   <= word.op == OP_CSIGN ? '0 : value_c;
    fpu_d   <= word.op == OP_CSIGN ? '0 : value_d;
    fpu_n1  <= word.op == OP_CSIGN ? value_c[24] : word.n1;
    fpu_n2  <= word.n2;
  end

  aoa_seq_fpu u_fpu (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (fpu_valid),
    .in_op         (fpu_op),
    .in_dst        (fpu_dst),
    .in_a          (fpu_a),
    .in_b          (fpu_b),
    .in_c          (fpu_c),
    .in_d          (fpu_d),
    .in_n1         (fpu_n1),
    .in_n2         (fpu_n2),
    .import_source (import_source),
    .import_data   (import_data),
    .wb_valid      (wb_valid),
    .wb_dst        (wb_dst),
    .wb_value      (wb_value)
  );

  // IMPORTS
  // The G diagonal of a dummy slot reads as one, so its rows of Y come out zero.
  logic signed [23:0] captures [8];
  logic [4:0]         gram_product;
  logic               gram_dummy;

  always_comb begin
    gram_source  = import_source[5:0];
    gram_product = import_source < 7'd26 ? import_source[4:0] : 5'(import_source - 7'd26);
    unique case (gram_product)
      5'd0:    gram_dummy = dummy[0];
      5'd4:    gram_dummy = dummy[1];
      5'd7:    gram_dummy = dummy[2];
      5'd9:    gram_dummy = dummy[3];
      default: gram_dummy = 1'b0;
    endcase
    if (import_source >= 7'(CAPTURE_BASE)) begin
      import_data = 58'(captures[3'(import_source - 7'(CAPTURE_BASE))]);
    end else if (gram_dummy) begin
      import_data = 58'sd1;
    end else begin
      import_data = 58'(gram_data);
    end
  end

  // ANGLE REQUESTS
  // tan: (x, y) with y / x the tangent; z: (z, ux); m: (m, uy) for the elevation.
  localparam logic [1:0] VEC_TAN = 2'd0;
  localparam logic [1:0] VEC_Z   = 2'd1;
  localparam logic [1:0] VEC_M   = 2'd2;

  logic               request_valid;
  logic [1:0]         request_kind;
  logic [2:0]         request_index;
  logic [34:0]        request_value;
  logic signed [23:0] azimuth_angle [4];
  logic [15:0]        azimuth [4];
  logic [25:0]        magnitude [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= word.op == OP_VEC;
    end
  end

  always_ff @(posedge clk) begin
    request_kind  <= word.r1[4:3];
    request_index <= word.r1[2:0];
    request_value <= value_a;
  end

  logic signed [24:0] tangent_mantissa;
  logic signed [12:0] tangent_power;
  logic [25:0]        request_x;
  logic signed [25:0] request_y;

  function automatic logic signed [25:0] round_shift(input logic signed [24:0] m, input logic [12:0] k);
    logic signed [26:0] biased;
    logic [4:0]         amount;
    if (k == '0) begin
      return 26'(m);
    end
    amount = k > 13'd26 ? 5'd26 : 5'(k);
    biased = 27'(m) + (27'sd1 <<< (amount - 5'd1));
    return 26'(biased >>> amount);
  endfunction

  always_comb begin
    tangent_mantissa = request_value[24:0];
    tangent_power    = 13'($signed(request_value[34:25])) + 13'sd24;
    request_x        = '0;
    request_y        = '0;
    unique case (request_kind)
      VEC_TAN: begin
        if (tangent_mantissa == 0) begin
          request_x = 26'd16777216;
        end else if (tangent_power <= 0) begin
          request_x = 26'd16777216;
          request_y = round_shift(tangent_mantissa, 13'(-tangent_power));
        end else begin
          request_x = tangent_power > 13'sd25 ? 26'd0 : tangent_power == 13'sd25 ? 26'd1 : 26'd16777216 >> tangent_power;
          request_y = 26'(tangent_mantissa);
        end
      end
      VEC_Z: begin
        if (tangent_mantissa <= 0) begin
          request_x = '0;
        end else if (tangent_power >= 13'sd26) begin
          request_x = 26'h1ffffff;
        end else if (tangent_power >= 13'sd24) begin
          request_x = 26'(tangent_mantissa) << (tangent_power - 13'sd24);
        end else begin
          request_x = 26'(round_shift(tangent_mantissa, 13'(13'sd24 - tangent_power)));
        end
        request_y = 26'(captures[{request_index[1:0], 1'b1}]);
      end
      default: begin
        request_x = magnitude[request_index[1:0]];
        request_y = 26'(captures[{request_index[1:0], 1'b0}]);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_vec_valid <= 1'b0;
    end else begin
      seq_vec_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    seq_vec_x <= request_x;
    seq_vec_y <= request_y;
  end

  // ANGLE RESULTS
  // Answers come 15 cycles after their requests and in their order, so the n-th answer of a job
  // belongs to the n-th request of the program.
  logic [15:0] tag_valid;
  logic [3:0]  answer_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[14:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || done) begin
      answer_count <= '0;
    end else if (seq_vec_done) begin
      answer_count <= answer_count + 4'd1;
    end
  end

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

  logic [4:0] answer;

  assign answer = answer_tag(answer_count);

  always_ff @(posedge clk) begin
    if (seq_vec_done) begin
      unique case (answer[4:3])
        VEC_TAN: captures[answer[2:0]] <= seq_vec_angle;
        VEC_Z: begin
          azimuth[answer[1:0]]   <= turn_fraction(seq_vec_angle);
          magnitude[answer[1:0]] <= seq_vec_mag;
        end
        default: ;
      endcase
    end
  end

  // PATH BEATS
  // Slot 3 gives beat 0. A path slot's beat carries the eigenvalue of the eigenvector that entered
  // that slot, because the sweeps keep a slot's eigenvector where the paths are well apart; a
  // dummy slot's beat carries the eigenvalue of the beat's rank.
  logic [1:0] beat;
  logic [1:0] rank;

  assign beat = 2'd3 - answer[1:0];
  assign rank = dummy[answer[1:0]] ? beat : answer[1:0] - first_path_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      path_valid <= 1'b0;
    end else begin
      path_valid <= seq_vec_done && answer[4:3] == VEC_M;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_vec_done && answer[4:3] == VEC_M) begin
      path_data <= {3'b000, exponent, top_value[rank], turn_fraction(seq_vec_angle), azimuth[answer[1:0]]};
    end
  end

  assign busy = cycle != '0 || gram_busy || tag_valid != '0 || path_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(done && cycle != '0))
        else $error("aoa_seq: done while the previous program runs");
      assert (seq_vec_done == tag_valid[15])
        else $error("aoa_seq: angle answer out of step with its request");
      assert (!(done && (npaths == 3'd0 || npaths > 3'd4)))
        else $error("aoa_seq: path count outside 1 to 4");
    end
  end

endmodule
