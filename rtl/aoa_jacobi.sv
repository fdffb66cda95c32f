// Cyclic Jacobi eigensolver of the 18x18 job matrix with accumulated eigenvectors, run from a static schedule.
module aoa_jacobi
  import aoa_jacobi_sched_pkg::*;
#(
  parameter int ROT_LANES = 2
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                load_valid,
  input  logic [4:0]          load_row,
  input  logic [4:0]          load_col,
  input  logic signed [23:0]  load_data,
  input  logic [4:0]          load_exp,
  input  logic                load_last,

  output logic                done,
  output logic [18*24-1:0]    diag,
  output logic [4:0]          job_exp,

  input  logic                seq_vec_valid,
  input  logic [25:0]         seq_vec_x,
  input  logic signed [25:0]  seq_vec_y,
  output logic                seq_vec_done,
  output logic [25:0]         seq_vec_mag,
  output logic signed [23:0]  seq_vec_angle,

  input  logic                seq_v_rd,
  input  logic [4:0]          seq_v_col,
  input  logic [3:0]          seq_v_rowpair,
  output logic                seq_v_valid,
  output logic signed [47:0]  seq_v_data,

  output logic                busy
);

  localparam int ROUNDS      = 102;
  localparam int PERIOD      = ROUND_CYCLES_2;
  localparam int DONE_AT     = DONE_CYCLE_2;
  localparam int BUF_N       = BUF_ENTRIES_2;
  localparam int ANG_ENTRIES = 27;  // diagonal and round-0 pivots
  localparam int ASQ_LAST    = 41;  // bank write of slot 8
  localparam int ASQ_PASS2   = 15;
  localparam int ASQ_PERMUTE = 26;

  localparam logic [1:0] KIND_PASS1 = 2'd1;
  localparam logic [1:0] KIND_PASS2 = 2'd2;
  localparam logic [1:0] KIND_SEQ   = 2'd3;

  if (ROT_LANES != 2) begin : g_lanes_check
    $error("aoa_jacobi: the schedule table holds ROT_LANES = 2 only");
  end

  // ROUND-0 SLOT OF A LOGICAL INDEX
  function automatic logic [3:0] slot0(logic [4:0] index);
    if (index == 5'd0 || index == 5'd17) begin
      return 4'd0;
    end
    if (index <= 5'd8) begin
      return index[3:0];
    end
    return 4'(5'd17 - index);
  endfunction

  function automatic logic pos0(logic [4:0] index);
    return (index == 5'd17) || (index >= 5'd9 && index <= 5'd16);
  endfunction

  function automatic logic [6:0] block_addr(logic [3:0] s, logic [3:0] u);
    logic [6:0] base;
    case (s)
      4'd0:    base = 7'd0;
      4'd1:    base = 7'd8;
      4'd2:    base = 7'd15;
      4'd3:    base = 7'd21;
      4'd4:    base = 7'd26;
      4'd5:    base = 7'd30;
      4'd6:    base = 7'd33;
      default: base = 7'd35;
    endcase
    return 7'(A_BASE) + base + 7'(u) - 7'(s) - 7'd1;
  endfunction

  function automatic logic signed [23:0] sat24(logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -27'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // STATE
  typedef enum logic [1:0] {
    S_IDLE,
    S_LOAD,
    S_RUN
  } state_t;

  state_t      state;
  logic [7:0]  cycle;
  logic [6:0]  pass;
  sched_t      ctl;
  logic [7:0]  cycle_next;
  logic        pass_end;

  assign pass_end   = (cycle == 8'(PERIOD - 1));
  assign cycle_next = pass_end ? 8'd0 : cycle + 8'd1;

  // An action tagged 1 belongs to the round before the current pass.
  function automatic logic act(logic tag, logic [6:0] p);
    return tag ? (p >= 7'd1 && p <= 7'(ROUNDS)) : (p <= 7'(ROUNDS - 1));
  endfunction

  function automatic logic act_angle(logic tag, logic [6:0] p);
    return tag ? (p >= 7'd1 && p <= 7'(ROUNDS - 1)) : (p <= 7'(ROUNDS - 2));
  endfunction

  // LOAD
  logic               ld_valid_q;
  logic [4:0]         ld_row_q;
  logic [4:0]         ld_col_q;
  logic signed [23:0] ld_data_q;
  logic               ld_last_q;
  logic [4:0]         ld_count;
  logic [1:0]         ld_drain;
  logic               ld_done;
  logic               init_started;
  logic               init_done;

  logic [3:0] ld_srow;
  logic [3:0] ld_scol;
  logic       ld_prow;
  logic       ld_pcol;
  logic       ld_diag;
  logic       ld_pivot;
  logic [3:0] ld_s;
  logic [3:0] ld_u;
  logic       ld_pos_s;
  logic       ld_pos_u;
  logic       ld_macro;
  logic [6:0] ld_addr;

  assign ld_srow  = slot0(ld_row_q);
  assign ld_scol  = slot0(ld_col_q);
  assign ld_prow  = pos0(ld_row_q);
  assign ld_pcol  = pos0(ld_col_q);
  assign ld_diag  = (ld_row_q == ld_col_q);
  assign ld_pivot = !ld_diag && (ld_srow == ld_scol);
  assign ld_s     = (ld_srow < ld_scol) ? ld_srow : ld_scol;
  assign ld_u     = (ld_srow < ld_scol) ? ld_scol : ld_srow;
  assign ld_pos_s = (ld_srow < ld_scol) ? ld_prow : ld_pcol;
  assign ld_pos_u = (ld_srow < ld_scol) ? ld_pcol : ld_prow;
  assign ld_macro = ld_pos_s ^ ld_s[0];
  assign ld_addr  = block_addr(ld_s, ld_u);

  always_ff @(posedge clk) begin
    ld_row_q  <= load_row;
    ld_col_q  <= load_col;
    ld_data_q <= load_data;
    if (load_valid) begin
      job_exp <= load_exp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid_q <= 1'b0;
      ld_last_q  <= 1'b0;
    end else begin
      ld_valid_q <= load_valid;
      ld_last_q  <= load_valid && load_last;
    end
  end

  // ANGLE SEQUENCER
  logic               asq_active;
  logic [5:0]         asq_cnt;
  logic               asq_parity;
  logic               asq_start;
  logic               asq_start_parity;
  logic               rom_angle;

  logic               sel_valid_q;
  logic               sel_pass2_q;
  logic [3:0]         sel_slot_q;
  logic signed [23:0] sel_top_q;
  logic signed [23:0] sel_bot_q;
  logic signed [23:0] sel_piv_q;

  logic               cmp_valid_q;
  logic               cmp_pass2_q;
  logic [3:0]         cmp_slot_q;
  logic               cmp_sign_q;
  logic [24:0]        cmp_absd_q;
  logic signed [25:0] cmp_sum1_q;
  logic signed [25:0] cmp_y_q;
  logic signed [25:0] cmp_ys_q;
  logic               cmp_bypass_q;

  logic               asq_sel;
  logic               asq_sel_pass2;
  logic [3:0]         asq_sel_slot;

  assign rom_angle        = (state == S_RUN) && ctl.ang_en && act_angle(ctl.ang_tag, pass);
  assign asq_start        = rom_angle || (state == S_LOAD && !init_started && ld_count == 5'(ANG_ENTRIES));
  assign asq_start_parity = rom_angle ? !(pass[0] ^ ctl.ang_tag) : 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      asq_active <= 1'b0;
      asq_cnt    <= '0;
    end else if (asq_start) begin
      asq_active <= 1'b1;
      asq_cnt    <= '0;
    end else if (asq_active) begin
      asq_active <= (asq_cnt != 6'(ASQ_LAST));
      asq_cnt    <= asq_cnt + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (asq_start) begin
      asq_parity <= asq_start_parity;
    end
  end

  assign asq_sel       = asq_active && (asq_cnt <= 6'd8 || (asq_cnt >= 6'(ASQ_PASS2) && asq_cnt <= 6'(ASQ_PASS2 + 8)));
  assign asq_sel_pass2 = (asq_cnt >= 6'(ASQ_PASS2));
  assign asq_sel_slot  = asq_sel_pass2 ? 4'(asq_cnt - 6'(ASQ_PASS2)) : asq_cnt[3:0];

  // DIAGONAL AND PIVOT REGISTERS
  logic signed [23:0] dtop [9];
  logic signed [23:0] dbot [9];
  logic signed [23:0] piv  [9];

  logic [3:0] sel_index;

  assign sel_index = (asq_sel_slot > 4'd8) ? 4'd8 : asq_sel_slot;

  always_ff @(posedge clk) begin
    sel_valid_q <= asq_sel;
    sel_pass2_q <= asq_sel_pass2;
    sel_slot_q  <= asq_sel_slot;
    sel_top_q   <= dtop[sel_index];
    sel_bot_q   <= dbot[sel_index];
    sel_piv_q   <= piv[sel_index];
  end

  always_ff @(posedge clk) begin
    logic signed [24:0] d_up;
    logic signed [24:0] d_down;
    d_up          = 25'(sel_bot_q) - 25'(sel_top_q);
    d_down        = 25'(sel_top_q) - 25'(sel_bot_q);
    cmp_valid_q  <= sel_valid_q;
    cmp_pass2_q  <= sel_pass2_q;
    cmp_slot_q   <= sel_slot_q;
    cmp_sign_q   <= !d_up[24];
    cmp_absd_q   <= d_up[24] ? d_down : d_up;
    cmp_sum1_q   <= 26'(sel_top_q) + 26'(sel_bot_q) + 26'sd1;
    cmp_y_q      <= 26'(sel_piv_q) <<< 1;
    cmp_ys_q     <= d_up[24] ? -(26'(sel_piv_q) <<< 1) : (26'(sel_piv_q) <<< 1);
    cmp_bypass_q <= (sel_piv_q == '0);
  end

  // ANGLE UNIT
  logic               au_in_valid;
  logic [25:0]        au_in_x;
  logic signed [25:0] au_in_y;
  logic [6:0]         au_in_tag;
  logic               au_out_valid;
  logic [6:0]         au_out_tag;
  logic [25:0]        au_out_mag;
  logic signed [23:0] au_out_angle;
  logic [23:0]        au_out_dirs;
  logic [1:0]         au_out_kind;
  logic               au_busy;

  always_comb begin
    au_in_valid = 1'b0;
    au_in_x     = 26'(seq_vec_x);
    au_in_y     = seq_vec_y;
    au_in_tag   = {KIND_SEQ, 5'd0};
    if (cmp_valid_q) begin
      au_in_valid = 1'b1;
      au_in_y     = cmp_pass2_q ? cmp_ys_q : cmp_y_q;
      au_in_x     = cmp_pass2_q ? (26'(cmp_absd_q) + au_out_mag) : 26'(cmp_absd_q);
      au_in_tag   = {cmp_pass2_q ? KIND_PASS2 : KIND_PASS1, cmp_bypass_q, cmp_slot_q};
    end else if (seq_vec_valid) begin
      au_in_valid = 1'b1;
    end
  end

  aoa_angle_unit #(
    .TAG_W (7)
  ) u_angle (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (au_in_valid),
    .in_x      (au_in_x),
    .in_y      (au_in_y),
    .in_tag    (au_in_tag),
    .out_valid (au_out_valid),
    .out_tag   (au_out_tag),
    .out_mag   (au_out_mag),
    .out_angle (au_out_angle),
    .out_dirs  (au_out_dirs),
    .busy      (au_busy)
  );

  assign au_out_kind   = au_out_tag[6:5];
  assign seq_vec_done  = au_out_valid && (au_out_kind == KIND_SEQ);
  assign seq_vec_mag   = au_out_mag;
  assign seq_vec_angle = au_out_angle;

  // NEW DIAGONAL
  logic               upd_valid;
  logic [3:0]         upd_slot;
  logic signed [23:0] upd_minus;
  logic signed [23:0] upd_plus;
  logic signed [26:0] r_ext;

  assign r_ext     = 27'(au_out_mag);
  assign upd_valid = cmp_valid_q && cmp_pass2_q && !cmp_bypass_q;
  assign upd_slot  = cmp_slot_q;
  assign upd_minus = sat24((27'(cmp_sum1_q) - r_ext) >>> 1);
  assign upd_plus  = sat24((27'(cmp_sum1_q) + r_ext) >>> 1);

  // DIRECTION BROADCAST
  logic        bc_we;
  logic        bc_parity;
  logic [3:0]  bc_slot;
  logic [23:0] bc_dirs;
  logic        bc_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_we <= 1'b0;
    end else begin
      bc_we <= au_out_valid && (au_out_kind == KIND_PASS2);
    end
  end

  always_ff @(posedge clk) begin
    bc_parity <= asq_parity;
    bc_slot   <= au_out_tag[3:0];
    bc_dirs   <= au_out_dirs;
    bc_bypass <= au_out_tag[4];
  end

  // LANES
  logic [1:0]         lane_valid;
  logic signed [23:0] lane_x [2];
  logic signed [23:0] lane_y [2];
  logic [3:0]         lane_slot;
  logic               lane_parity;
  logic [1:0]         out_valid;
  logic signed [23:0] out_x [2];
  logic signed [23:0] out_y [2];
  logic signed [23:0] entry [4];
  logic [23:0]        stage_dirs;
  logic [12:0]        stage_bypass;

  // Both lanes always turn vectors of one slot and round, so they share one direction pipeline.
  aoa_rot_dirs u_dirs (
    .clk          (clk),
    .in_slot      (lane_slot),
    .in_parity    (lane_parity),
    .bank_we      (bc_we),
    .bank_parity  (bc_parity),
    .bank_slot    (bc_slot),
    .bank_dirs    (bc_dirs),
    .bank_bypass  (bc_bypass),
    .stage_dirs   (stage_dirs),
    .stage_bypass (stage_bypass)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    aoa_rot_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .in_valid     (lane_valid[l]),
      .in_x         (lane_x[l]),
      .in_y         (lane_y[l]),
      .stage_dirs   (stage_dirs),
      .stage_bypass (stage_bypass),
      .out_valid    (out_valid[l]),
      .out_x        (out_x[l]),
      .out_y        (out_y[l])
    );
  end

  assign entry[0] = out_x[0];
  assign entry[1] = out_y[0];
  assign entry[2] = out_x[1];
  assign entry[3] = out_y[1];

  // READ DATA AND ROW REGISTERS
  logic [63:0]        rdata [2];
  logic [47:0]        rd_q [2];
  logic signed [23:0] row_top_q [2];
  logic signed [23:0] row_bot_q [2];

  always_ff @(posedge clk) begin
    rd_q[0]      <= rdata[0][47:0];
    rd_q[1]      <= rdata[1][47:0];
    row_top_q[0] <= entry[0];
    row_top_q[1] <= entry[2];
    row_bot_q[0] <= entry[1];
    row_bot_q[1] <= entry[3];
  end

  // ISSUE
  logic               iss_act;
  logic               iss_round0;
  logic [47:0]        word_x;
  logic [47:0]        word_y;
  logic signed [23:0] ident [4];

  assign iss_act     = (state == S_RUN) && ctl.iss_en && act(ctl.iss_tag, pass);
  assign iss_round0  = ctl.iss_tag ? (pass == 7'd1) : (pass == 7'd0);
  assign word_x      = ctl.iss_swap ? rd_q[1] : rd_q[0];
  assign word_y      = ctl.iss_swap ? rd_q[0] : rd_q[1];
  assign lane_valid  = {iss_act, iss_act};
  assign lane_slot   = ctl.iss_slot;
  assign lane_parity = pass[0] ^ ctl.iss_tag;

  for (genvar i = 0; i < 4; i++) begin : g_ident
    assign ident[i] = ctl.iss_ident[i] ? 24'sd4194304 : 24'sd0;
  end

  always_comb begin
    if (ctl.iss_rows) begin
      lane_x[0] = row_top_q[0];
      lane_y[0] = row_top_q[1];
      lane_x[1] = row_bot_q[0];
      lane_y[1] = row_bot_q[1];
    end else if (ctl.iss_v && iss_round0) begin
      lane_x[0] = ident[0];
      lane_y[0] = ident[1];
      lane_x[1] = ident[2];
      lane_y[1] = ident[3];
    end else begin
      lane_x[0] = word_x[23:0];
      lane_y[0] = word_y[23:0];
      lane_x[1] = word_x[47:24];
      lane_y[1] = word_y[47:24];
    end
  end

  // WRITE-COMBINING BUFFER
  logic signed [23:0] buffer [BUF_N];

  for (genvar n = 0; n < BUF_N; n++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (ctl.buf_en[n]) begin
        buffer[n] <= entry[ctl.buf_sel[2*n +: 2]];
      end
    end
  end

  function automatic logic signed [23:0] source(logic [2:0] sel, logic signed [23:0] e [4], logic signed [23:0] b [BUF_N]);
    if (sel < 3'(SRC_BUF)) begin
      return e[sel[1:0]];
    end
    for (int n = 0; n < BUF_N; n++) begin
      if (sel == 3'(SRC_BUF + n)) begin
        return b[n];
      end
    end
    if (sel == 3'(SRC_ZERO)) begin
      return '0;
    end
    return '0;
  endfunction

  // WRITE REGISTERS
  logic        wq_en [2];
  logic [6:0]  wq_addr [2];
  logic [1:0]  wq_mask [2];
  logic [47:0] wq_data [2];
  logic        sched_wr [2];
  logic        load_wr [2];

  for (genvar m = 0; m < 2; m++) begin : g_write
    assign sched_wr[m] = (state == S_RUN) && ctl.wr_en[m] && act(ctl.wr_tag[m], pass);
    assign load_wr[m]  = ld_valid_q && !ld_diag && !ld_pivot && (ld_macro == 1'(m));

    always_ff @(posedge clk) begin
      if (rst) begin
        wq_en[m] <= 1'b0;
      end else begin
        wq_en[m] <= sched_wr[m] || load_wr[m];
      end
    end

    always_ff @(posedge clk) begin
      if (load_wr[m]) begin
        wq_addr[m] <= ld_addr;
        wq_mask[m] <= ld_pos_u ? 2'b10 : 2'b01;
        wq_data[m] <= {ld_data_q, ld_data_q};
      end else begin
        wq_addr[m] <= ctl.wr_addr[7*m +: 7];
        wq_mask[m] <= ctl.wr_mask[2*m +: 2];
        wq_data[m] <= {source(ctl.wr_hi[3*m +: 3], entry, buffer), source(ctl.wr_lo[3*m +: 3], entry, buffer)};
      end
    end
  end

  // SEQUENCER V READ
  logic       sv1_valid;
  logic       sv1_macro;
  logic [6:0] sv1_addr;
  logic       sv2_valid;
  logic       sv2_macro;
  logic       sv3_valid;
  logic       sv3_macro;
  logic [3:0] sv_slot;

  assign sv_slot = slot0(seq_v_col);

  always_ff @(posedge clk) begin
    if (rst) begin
      sv1_valid <= 1'b0;
      sv2_valid <= 1'b0;
      sv3_valid <= 1'b0;
    end else begin
      sv1_valid <= seq_v_rd;
      sv2_valid <= sv1_valid;
      sv3_valid <= sv2_valid;
    end
  end

  always_ff @(posedge clk) begin
    sv1_macro <= pos0(seq_v_col) ^ sv_slot[0];
    sv1_addr  <= 7'({sv_slot, 3'd0}) + 7'(sv_slot) + 7'(seq_v_rowpair);
    sv2_macro <= sv1_macro;
    sv3_macro <= sv2_macro;
  end

  assign seq_v_valid = sv3_valid;
  assign seq_v_data  = sv3_macro ? rd_q[1] : rd_q[0];

  // MACROS
  logic       rd_en;
  logic [6:0] rd_addr;

  assign rd_en   = ((state == S_RUN) && ctl.rd_en && act(ctl.rd_tag, pass)) || sv1_valid;
  assign rd_addr = (state == S_RUN) ? ctl.rd_addr : sv1_addr;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    aoa_rf_128x64 u_rf (
      .clk   (clk),
      .wen   (wq_en[m]),
      .waddr (wq_addr[m]),
      .wdata ({16'd0, wq_data[m]}),
      .wmask ({16'd0, {24{wq_mask[m][1]}}, {24{wq_mask[m][0]}}}),
      .ren   (rd_en),
      .raddr (rd_addr),
      .rdata (rdata[m])
    );
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= S_IDLE;
      cycle        <= '0;
      pass         <= '0;
      ctl          <= '0;
      done         <= 1'b0;
      ld_count     <= '0;
      ld_drain     <= '0;
      ld_done      <= 1'b0;
      init_started <= 1'b0;
      init_done    <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        S_IDLE: begin
          ctl <= '0;
          if (load_valid) begin
            state        <= S_LOAD;
            ld_count     <= '0;
            ld_drain     <= '0;
            ld_done      <= 1'b0;
            init_started <= 1'b0;
            init_done    <= 1'b0;
          end
        end
        S_LOAD: begin
          if (ld_valid_q && (ld_diag || ld_pivot)) begin
            ld_count <= ld_count + 5'd1;
          end
          if (asq_start) begin
            init_started <= 1'b1;
          end
          if (init_started && asq_active && asq_cnt == 6'(ASQ_LAST)) begin
            init_done <= 1'b1;
          end
          if (ld_last_q) begin
            ld_drain <= 2'd1;
          end else if (ld_drain != 2'd0 && ld_drain != 2'd3) begin
            ld_drain <= ld_drain + 2'd1;
          end
          if (ld_drain == 2'd3) begin
            ld_done <= 1'b1;
          end
          if (ld_done && init_done) begin
            state <= S_RUN;
            cycle <= '0;
            pass  <= '0;
            ctl   <= sched_word_2(8'd0);
          end
        end
        default: begin
          cycle <= cycle_next;
          ctl   <= sched_word_2(cycle_next);
          if (pass_end) begin
            pass <= pass + 7'd1;
          end
          if (pass == 7'(ROUNDS) && cycle == 8'(DONE_AT)) begin
            state <= S_IDLE;
            done  <= 1'b1;
            ctl   <= '0;
          end
        end
      endcase
    end
  end

  // DIAGONAL, PIVOT AND LOAD UPDATES
  logic cap_act;

  assign cap_act = (state == S_RUN) && ctl.cap_en && act(ctl.cap_tag, pass);

  always_ff @(posedge clk) begin
    if (ld_valid_q && ld_diag) begin
      if (ld_prow) begin
        dbot[ld_srow] <= ld_data_q;
      end else begin
        dtop[ld_srow] <= ld_data_q;
      end
    end
    if (ld_valid_q && ld_pivot) begin
      piv[ld_srow] <= ld_data_q;
    end
    if (cap_act) begin
      piv[ctl.cap_slot] <= entry[ctl.cap_sel];
    end
    if (upd_valid) begin
      dtop[upd_slot] <= cmp_sign_q ? upd_minus : upd_plus;
      dbot[upd_slot] <= cmp_sign_q ? upd_plus : upd_minus;
    end
    if (asq_active && asq_cnt == 6'(ASQ_PERMUTE)) begin
      for (int s = 1; s < 9; s++) begin
        dtop[s-1] <= dtop[s];
      end
      dtop[8] <= dbot[8];
      dbot[1] <= dtop[0];
      for (int s = 1; s < 8; s++) begin
        dbot[s+1] <= dbot[s];
      end
    end
  end

  // OUTPUTS
  for (genvar i = 0; i < 18; i++) begin : g_diag
    if (i == 0) begin : g_top0
      assign diag[24*i +: 24] = dtop[0];
    end else if (i == 17) begin : g_bot0
      assign diag[24*i +: 24] = dbot[0];
    end else if (i <= 8) begin : g_top
      assign diag[24*i +: 24] = dtop[i];
    end else begin : g_bot
      assign diag[24*i +: 24] = dbot[17-i];
    end
  end

  assign busy = (state != S_IDLE) || asq_active || ld_valid_q || sel_valid_q || cmp_valid_q ||
                au_busy || bc_we || sv1_valid || sv2_valid || sv3_valid || done;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (cmp_valid_q && cmp_pass2_q) begin
        assert (au_out_valid && au_out_kind == KIND_PASS1 && au_out_tag[3:0] == cmp_slot_q)
          else $error("aoa_jacobi: second pass of slot %0d without its first-pass magnitude", cmp_slot_q);
      end
      assert (!(cmp_valid_q && seq_vec_valid))
        else $error("aoa_jacobi: sequencer request while the eigensolver uses the angle unit");
      assert (!(sched_wr[0] && load_wr[0]) && !(sched_wr[1] && load_wr[1]))
        else $error("aoa_jacobi: two writes to one macro in a cycle");
      assert (!(seq_v_rd && state == S_RUN))
        else $error("aoa_jacobi: V read while the rounds run");
      assert (!(load_valid && state == S_RUN))
        else $error("aoa_jacobi: load beat while the rounds run");
      assert (!(asq_sel && asq_sel_slot > 4'd8))
        else $error("aoa_jacobi: angle sequencer selects slot %0d", asq_sel_slot);
      assert (lane_slot <= 4'd8)
        else $error("aoa_jacobi: direction banks looked up at slot %0d", lane_slot);
    end
  end

endmodule
