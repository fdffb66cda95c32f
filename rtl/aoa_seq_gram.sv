// Exact Gram sums U^T U and U^T W of both axes over the four slot eigenvectors.
module aoa_seq_gram
  import aoa_seq_program_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               start,       // cycle of done
  input  logic [3:0]         dummy,       // slots without a path, held for the job
  input  logic [4:0]         column [4],  // V column of each slot, settled from READ_START - 1

  // eigenvector read port
  output logic               v_rd,
  output logic [4:0]         v_col,
  output logic [3:0]         v_rowpair,
  input  logic               v_valid,
  input  logic [47:0]        v_data,

  input  logic [5:0]         read_source,
  output logic signed [55:0] read_data,

  output logic               busy
);

  localparam int ROWS   = 27;
  localparam int Y_ROWS = 12;

  // START COUNT
  logic [4:0] count;
  logic       first_launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (start) begin
      count <= 5'd1;
    end else if (count != '0) begin
      count <= count == 5'(READ_START - 1) ? '0 : count + 5'd1;
    end
  end

  assign first_launch = count == 5'(READ_START - 1);

  // ROW COUNTERS
  // A row picks its elements in phase 0 and its products run LANE_PRODUCTS cycles. The counters
  // pause for one turn of the rings after the 3-point axis, so that its sums can be imported.
  logic       form_on;
  logic [4:0] form_row;
  logic [3:0] form_phase;
  logic [4:0] form_wait;
  logic       pick;
  logic       form_active;
  logic       launch;

  assign form_active = form_on && form_wait == '0;
  assign pick        = form_active && form_phase == '0;
  assign launch      = first_launch || (pick && GROUP_END[form_row] && form_row != 5'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (rst || start) begin
      form_on    <= 1'b0;
      form_row   <= '0;
      form_phase <= '0;
      form_wait  <= '0;
    end else if (first_launch) begin
      form_on   <= 1'b1;
      form_wait <= 5'(FIRST_PICK - READ_START);
    end else if (form_on && form_wait != '0) begin
      form_wait <= form_wait - 5'd1;
    end else if (form_on) begin
      form_phase <= form_phase == 4'(LANE_PRODUCTS - 1) ? '0 : form_phase + 4'd1;
      if (form_phase == 4'(LANE_PRODUCTS - 1)) begin
        form_row <= form_row + 5'd1;
        if (form_row == 5'(ROWS - 1)) begin
          form_on  <= 1'b0;
          form_row <= '0;
        end else if (form_row == 5'(Y_ROWS - 1)) begin
          form_wait <= 5'(AXIS_HOLD);
        end
      end
    end
  end

  // EIGENVECTOR READS
  // Every group reads three row pairs of each slot, slot-major, into a buffer of six elements a
  // slot. The reads start in the cycle after the group's last row has picked, and a slot's new
  // words land after the row former has taken the slot's old ones and before the next row
  // takes them. A dummy slot is read too and zeroed.
  logic [2:0] read_group;
  logic [1:0] read_slot;
  logic [1:0] read_word;
  logic [2:0] next_group;
  logic [1:0] next_slot;
  logic [1:0] next_word;
  logic       read_more;

  always_comb begin
    read_more  = v_rd && !(read_slot == 2'd3 && read_word == 2'd2);
    next_group = first_launch ? 3'd0 : launch ? read_group + 3'd1 : read_group;
    next_slot  = launch ? 2'd0 : read_word == 2'd2 ? read_slot + 2'd1 : read_slot;
    next_word  = launch || read_word == 2'd2 ? 2'd0 : read_word + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      v_rd <= 1'b0;
    end else begin
      v_rd <= launch || read_more;
    end
  end

  always_ff @(posedge clk) begin
    if (launch || read_more) begin
      read_group <= next_group;
      read_slot  <= next_slot;
      read_word  <= next_word;
      v_col      <= column[next_slot];
      v_rowpair  <= gram_pair(next_group, next_word);
    end
  end

  logic signed [23:0] element [4][6];
  logic [1:0]         fill_slot;
  logic [1:0]         fill_word;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fill_slot <= '0;
      fill_word <= '0;
    end else if (v_valid) begin
      fill_word <= fill_word == 2'd2 ? 2'd0 : fill_word + 2'd1;
      if (fill_word == 2'd2) begin
        fill_slot <= fill_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_valid) begin
      element[fill_slot][2 * fill_word]     <= dummy[fill_slot] ? 24'sd0 : v_data[23:0];
      element[fill_slot][2 * fill_word + 1] <= dummy[fill_slot] ? 24'sd0 : v_data[47:24];
    end
  end

  // ROW FORMER
  // One slot a cycle in the first four phases of a row: pick, terms, sums. The row code stays
  // valid for all of them, because the row counter moves on only after phase 12. Only the uy and
  // wy terms are ever scaled by w2.
  row_t               code;
  logic               form_step;
  logic               pick_valid, term_valid;
  logic [1:0]         pick_slot, term_slot;
  logic signed [23:0] picked [4];  // ux, uy, wx, wy

  assign code      = gram_row(form_row);
  assign form_step = form_active && form_phase < 4'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      pick_valid <= form_step;
      term_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (form_step) begin
      pick_slot <= form_phase[1:0];
      picked[0] <= element[form_phase[1:0]][code.ux.place];
      picked[1] <= element[form_phase[1:0]][code.uy.place];
      picked[2] <= element[form_phase[1:0]][code.wx.place];
      picked[3] <= element[form_phase[1:0]][code.wy.place];
    end
  end

  function automatic logic signed [25:0] term(input term_t t, input logic signed [23:0] x);
    logic signed [25:0] value;
    value = 26'(x);
    if (t.zero) begin
      return '0;
    end
    return t.negate ? -value : value;
  endfunction

  function automatic logic signed [25:0] scaled_term(input term_t t, input logic signed [23:0] x);
    logic signed [40:0] scaled;
    logic signed [25:0] value;
    scaled = 41'(x) * 41'sd23170 + 41'sd8192;
    value  = t.scaled ? 26'(scaled >>> 14) : 26'(x);
    if (t.zero) begin
      return '0;
    end
    return t.negate ? -value : value;
  endfunction

  logic signed [25:0] terms [4];

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      term_slot <= pick_slot;
      terms[0]  <= term(code.ux, picked[0]);
      terms[1]  <= scaled_term(code.uy, picked[1]);
      terms[2]  <= term(code.wx, picked[2]);
      terms[3]  <= scaled_term(code.wy, picked[3]);
    end
  end

  // The last slot's sums and the three held ones go to the lanes together.
  logic signed [25:0] u_next [3];
  logic signed [25:0] w_next [3];
  logic signed [25:0] u [4];
  logic signed [25:0] w [4];

  always_ff @(posedge clk) begin
    if (term_valid && term_slot != 2'd3) begin
      u_next[term_slot] <= terms[0] + terms[1];
      w_next[term_slot] <= terms[2] + terms[3];
    end
    if (term_valid && term_slot == 2'd3) begin
      for (int s = 0; s < 3; s++) begin
        u[s] <= u_next[s];
        w[s] <= w_next[s];
      end
      u[3] <= terms[0] + terms[1];
      w[3] <= terms[2] + terms[3];
    end
  end

  // PRODUCT LANES
  // The lanes follow the row counters FORM_TO_PRODUCT cycles behind; lane l takes product
  // LANE_PRODUCTS l + phase of the current row.
  localparam int DELAY = FORM_TO_PRODUCT;

  logic [DELAY-1:0] delay_active;
  logic [3:0]       delay_phase [DELAY];
  logic [DELAY-1:0] delay_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_active <= '0;
    end else begin
      delay_active <= {delay_active[DELAY-2:0], form_active};
    end
  end

  always_ff @(posedge clk) begin
    delay_phase[0] <= form_phase;
    for (int i = 1; i < DELAY; i++) begin
      delay_phase[i] <= delay_phase[i - 1];
    end
    delay_first <= {delay_first[DELAY-2:0], form_row == '0 || form_row == 5'(Y_ROWS)};
  end

  logic               mac_on;
  logic [3:0]         mac_phase;
  logic               mac_first;
  logic [4:0]         lane_product [LANES];
  logic [4:0]         lane_operands [LANES];

  assign mac_on    = delay_active[DELAY-1];
  assign mac_phase = delay_phase[DELAY-1];
  assign mac_first = delay_first[DELAY-1];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_product[l]  = 5'(LANE_PRODUCTS * l) + 5'(mac_phase);
      lane_operands[l] = gram_operands(lane_product[l]);
    end
  end

  logic               m0_on, m0_first;
  logic signed [25:0] m0_a [LANES];
  logic signed [25:0] m0_b [LANES];

  // An idle slot multiplies zero, so the ring adds nothing.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      m0_a[l] <= mac_on && lane_product[l] < 5'd26 ? u[lane_operands[l][3:2]] : 26'sd0;
      m0_b[l] <= lane_operands[l][4] ? w[lane_operands[l][1:0]] : u[lane_operands[l][1:0]];
    end
    m0_on    <= !rst && mac_on;
    m0_first <= mac_first;
  end

  logic               m1_on, m1_first;
  logic signed [33:0] m1_high [LANES];  // a times the signed top 8 bits of b
  logic signed [35:0] m1_middle [LANES];
  logic signed [35:0] m1_low [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      m1_high[l]   <= m0_a[l] * $signed(m0_b[l][25:18]);
      m1_middle[l] <= m0_a[l] * $signed({1'b0, m0_b[l][17:9]});
      m1_low[l]    <= m0_a[l] * $signed({1'b0, m0_b[l][8:0]});
    end
    m1_on    <= !rst && m0_on;
    m1_first <= m0_first;
  end

  logic               m2_clear;  // first row of an axis: the ring takes the product alone
  logic signed [51:0] m2_value [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      m2_value[l] <= (52'(m1_high[l]) <<< 18) + (52'(m1_middle[l]) <<< 9) + 52'(m1_low[l]);
    end
    m2_clear <= m1_on && m1_first;
  end

  // ACCUMULATORS
  // Each lane keeps its sums in a ring that turns every cycle, adding the product of the current
  // slot at the tail, so the ring needs no enable. The rows of an axis and the pause between the
  // axes are whole turns, so a sum always comes back to the head in the phase of its product, and
  // the program imports each sum in a cycle in which it is at the head.
  logic signed [55:0] ring [LANES][LANE_PRODUCTS];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANE_PRODUCTS - 1; k++) begin
        ring[l][k] <= ring[l][k + 1];
      end
      ring[l][LANE_PRODUCTS - 1] <= (m2_clear ? 56'sd0 : ring[l][0]) + 56'(m2_value[l]);
    end
  end

  // The head read below is written for two lanes.
  if (LANES != 2) begin : g_lanes
    $error("aoa_seq_gram: the head read expects two lanes");
  end

  logic [4:0] read_product;

  always_comb begin
    read_product = read_source < 6'd26 ? read_source[4:0] : 5'(read_source - 6'd26);
    read_data    = read_product < 5'(LANE_PRODUCTS) ? ring[0][0] : ring[1][0];
  end

  assign busy = count != '0 || v_rd || form_on || delay_active != '0 || m0_on || m1_on;

endmodule
