// Exact Gram sums U^T U and U^T W of both axes over the four slot eigenvectors.
module aoa_seq_gram
  import aoa_seq_program_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               start,      // cycle of done
  input  logic [3:0]         dummy,      // slots without a path, held for the job

  input  logic               v_valid,
  input  logic [47:0]        v_data,

  input  logic [5:0]         read_source,
  output logic signed [55:0] read_data,

  output logic               busy
);

  localparam int ROWS  = 27;
  localparam int LANES = 4;

  // EIGENVECTOR BUFFER
  // Words return in read order: slot-major, row pairs 0 to 8.
  logic signed [23:0] element [4][18];
  logic [1:0]         fill_slot;
  logic [3:0]         fill_pair;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fill_slot <= '0;
      fill_pair <= '0;
    end else if (v_valid) begin
      fill_pair <= fill_pair == 4'd8 ? 4'd0 : fill_pair + 4'd1;
      if (fill_pair == 4'd8) begin
        fill_slot <= fill_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (v_valid) begin
      element[fill_slot][2 * fill_pair]     <= dummy[fill_slot] ? 24'sd0 : v_data[23:0];
      element[fill_slot][2 * fill_pair + 1] <= dummy[fill_slot] ? 24'sd0 : v_data[47:24];
    end
  end

  // ROW COUNTERS
  // The row former works three cycles ahead of the products of its row. Both stand for GRAM_GAP
  // cycles after the last row of the 3-point axis.
  logic        form_on;
  logic [4:0]  form_row;
  logic [2:0]  form_phase;
  logic [4:0]  form_hold;
  logic        mac_on;
  logic [4:0]  mac_row;
  logic [2:0]  mac_phase;
  logic [4:0]  mac_hold;
  logic [10:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= '0;
      form_on    <= 1'b0;
      form_row   <= '0;
      form_phase <= '0;
      form_hold  <= '0;
      mac_on     <= 1'b0;
      mac_row    <= '0;
      mac_phase  <= '0;
      mac_hold   <= '0;
    end else begin
      count <= start ? 11'd1 : count == '0 || count == 11'(GRAM_START) ? '0 : count + 11'd1;
      if (count == 11'(GRAM_START - 4)) begin
        form_on <= 1'b1;
      end else if (form_on && form_hold != '0) begin
        form_hold <= form_hold - 5'd1;
      end else if (form_on) begin
        form_phase <= form_phase == 3'd6 ? 3'd0 : form_phase + 3'd1;
        if (form_phase == 3'd6) begin
          form_row <= form_row + 5'd1;
          if (form_row == 5'd11) begin
            form_hold <= 5'(GRAM_GAP);
          end
          if (form_row == 5'(ROWS - 1)) begin
            form_on  <= 1'b0;
            form_row <= '0;
          end
        end
      end
      if (count == 11'(GRAM_START - 1)) begin
        mac_on <= 1'b1;
      end else if (mac_on && mac_hold != '0) begin
        mac_hold <= mac_hold - 5'd1;
      end else if (mac_on) begin
        mac_phase <= mac_phase == 3'd6 ? 3'd0 : mac_phase + 3'd1;
        if (mac_phase == 3'd6) begin
          mac_row <= mac_row + 5'd1;
          if (mac_row == 5'd11) begin
            mac_hold <= 5'(GRAM_GAP);
          end
          if (mac_row == 5'(ROWS - 1)) begin
            mac_on  <= 1'b0;
            mac_row <= '0;
          end
        end
      end
    end
  end

  // ROW FORMER
  row_t               code;
  row_t               picked_code;
  logic signed [23:0] picked [4][4];  // slot, term (ux, uy, wx, wy)

  assign code = gram_row(form_row);

  always_ff @(posedge clk) begin
    if (form_on && form_hold == '0 && form_phase == 3'd0) begin
      picked_code <= code;
      for (int s = 0; s < 4; s++) begin
        picked[s][0] <= element[s][code.ux.element];
        picked[s][1] <= element[s][code.uy.element];
        picked[s][2] <= element[s][code.wx.element];
        picked[s][3] <= element[s][code.wy.element];
      end
    end
  end

  function automatic logic signed [25:0] term(input term_t t, input logic signed [23:0] x);
    logic signed [40:0] scaled;
    logic signed [25:0] value;
    scaled = 41'(x) * 41'sd23170 + 41'sd8192;
    value  = t.scaled ? 26'(scaled >>> 14) : 26'(x);
    if (t.zero) begin
      return '0;
    end
    return t.negate ? -value : value;
  endfunction

  logic signed [25:0] terms [4][4];

  always_ff @(posedge clk) begin
    if (form_on && form_hold == '0 && form_phase == 3'd1) begin
      for (int s = 0; s < 4; s++) begin
        terms[s][0] <= term(picked_code.ux, picked[s][0]);
        terms[s][1] <= term(picked_code.uy, picked[s][1]);
        terms[s][2] <= term(picked_code.wx, picked[s][2]);
        terms[s][3] <= term(picked_code.wy, picked[s][3]);
      end
    end
  end

  logic signed [25:0] u [4];
  logic signed [25:0] w [4];

  always_ff @(posedge clk) begin
    if (form_on && form_hold == '0 && form_phase == 3'd2) begin
      for (int s = 0; s < 4; s++) begin
        u[s] <= terms[s][0] + terms[s][1];
        w[s] <= terms[s][2] + terms[s][3];
      end
    end
  end

  // PRODUCT LANES
  // Lane l takes product 7 l + phase of the current row.
  logic               m0_valid [LANES];
  logic               m0_on, m0_first;
  logic signed [25:0] m0_a [LANES];
  logic signed [25:0] m0_b [LANES];

  logic [4:0] lane_product [LANES];
  logic [4:0] lane_operands [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_product[l]  = 5'(7 * l) + 5'(mac_phase);
      lane_operands[l] = gram_operands(lane_product[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        m0_valid[l] <= 1'b0;
      end else begin
        m0_valid[l] <= mac_on && mac_hold == '0 && lane_product[l] < 5'd26;
      end
      m0_a[l]       <= u[lane_operands[l][3:2]];
      m0_b[l]       <= lane_operands[l][4] ? w[lane_operands[l][1:0]] : u[lane_operands[l][1:0]];
    end
    m0_on    <= !rst && mac_on && mac_hold == '0;
    m0_first <= mac_row == 5'd0 || mac_row == 5'd12;
  end

  logic               m1_valid [LANES];
  logic               m1_on, m1_first;
  logic signed [33:0] m1_high [LANES];  // a times the signed top 8 bits of b
  logic signed [35:0] m1_middle [LANES];
  logic signed [35:0] m1_low [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        m1_valid[l] <= 1'b0;
      end else begin
        m1_valid[l] <= m0_valid[l];
      end
      m1_high[l]    <= m0_a[l] * $signed(m0_b[l][25:18]);
      m1_middle[l]  <= m0_a[l] * $signed({1'b0, m0_b[l][17:9]});
      m1_low[l]     <= m0_a[l] * $signed({1'b0, m0_b[l][8:0]});
    end
    m1_on    <= !rst && m0_on;
    m1_first <= m0_first;
  end

  logic               m2_valid [LANES];
  logic               m2_on, m2_first;
  logic signed [51:0] m2_value [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst) begin
        m2_valid[l] <= 1'b0;
      end else begin
        m2_valid[l] <= m1_valid[l];
      end
      m2_value[l]   <= (52'(m1_high[l]) <<< 18) + (52'(m1_middle[l]) <<< 9) + 52'(m1_low[l]);
    end
    m2_on    <= !rst && m1_on;
    m2_first <= m1_first;
  end

  // ACCUMULATORS
  // Each lane keeps its seven sums in a ring that turns once for every product slot, so the sum
  // of the current product is always at the head. After a whole row a sum is back in its place,
  // product 7 l + k at lane l, position k, until the ring turns again.
  logic signed [55:0] ring [LANES][7];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (m2_on) begin
        for (int k = 0; k < 6; k++) begin
          ring[l][k] <= ring[l][k + 1];
        end
        ring[l][6] <= (m2_first ? 56'sd0 : ring[l][0]) + (m2_valid[l] ? 56'(m2_value[l]) : 56'sd0);
      end
    end
  end

  logic [4:0] read_product;

  always_comb begin
    read_product = read_source < 6'd26 ? read_source[4:0] : 5'(read_source - 6'd26);
    read_data    = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 7; k++) begin
        if (read_product == 5'(7 * l + k)) begin
          read_data = ring[l][k];
        end
      end
    end
  end

  assign busy = count != '0 || form_on || mac_on || m0_on || m1_on || m2_on;

endmodule
