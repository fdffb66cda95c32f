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
  localparam int MAC_START = READ_START + READ_TO_PRODUCT;

  logic [5:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (start) begin
      count <= 6'd1;
    end else if (count != '0) begin
      count <= count == 6'(MAC_START - 1) ? '0 : count + 6'd1;
    end
  end

  // ROW SEQUENCERS
  // A row takes LANE_PRODUCTS cycles: its reads in the first READS_PER_ROW, and its products
  // READ_TO_PRODUCT cycles after its first read. Both sequencers pause for one turn of the rings
  // after the 3-point axis, so that its sums can be imported.
  logic       read_on;
  logic [4:0] read_row;
  logic [3:0] read_step;
  logic [3:0] read_wait;
  logic       mac_on;
  logic [4:0] mac_row;
  logic [3:0] mac_phase;
  logic [3:0] mac_wait;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_on   <= 1'b0;
      read_row  <= '0;
      read_step <= '0;
      read_wait <= '0;
    end else if (count == 6'(READ_START - 2)) begin
      read_on <= 1'b1;
    end else if (read_on && read_wait != '0) begin
      read_wait <= read_wait - 4'd1;
    end else if (read_on) begin
      read_step <= read_step == 4'(LANE_PRODUCTS - 1) ? '0 : read_step + 4'd1;
      if (read_step == 4'(LANE_PRODUCTS - 1)) begin
        read_row <= read_row + 5'd1;
        if (read_row == 5'(ROWS - 1)) begin
          read_on  <= 1'b0;
          read_row <= '0;
        end else if (read_row == 5'(Y_ROWS - 1)) begin
          read_wait <= 4'(AXIS_HOLD);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      mac_on    <= 1'b0;
      mac_row   <= '0;
      mac_phase <= '0;
      mac_wait  <= '0;
    end else if (count == 6'(MAC_START - 1)) begin
      mac_on <= 1'b1;
    end else if (mac_on && mac_wait != '0) begin
      mac_wait <= mac_wait - 4'd1;
    end else if (mac_on) begin
      mac_phase <= mac_phase == 4'(LANE_PRODUCTS - 1) ? '0 : mac_phase + 4'd1;
      if (mac_phase == 4'(LANE_PRODUCTS - 1)) begin
        mac_row <= mac_row + 5'd1;
        if (mac_row == 5'(ROWS - 1)) begin
          mac_on  <= 1'b0;
          mac_row <= '0;
        end else if (mac_row == 5'(Y_ROWS - 1)) begin
          mac_wait <= 4'(AXIS_HOLD);
        end
      end
    end
  end

  // EIGENVECTOR READS
  // Each row reads three row pairs of every slot, slot-major. The sequencer runs one cycle ahead
  // of the port, whose outputs are registered. A dummy slot is read too and zeroed on arrival.
  logic       read_issue;
  logic [1:0] read_slot;
  logic [1:0] read_word;

  always_comb begin
    read_issue = read_on && read_wait == '0 && read_step < 4'(READS_PER_ROW);
    read_slot  = read_step >= 4'd9 ? 2'd3 : read_step >= 4'd6 ? 2'd2 : read_step >= 4'd3 ? 2'd1 : 2'd0;
    read_word  = 2'(read_step - 4'd3 * 4'(read_slot));
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      v_rd <= 1'b0;
    end else begin
      v_rd <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      v_col     <= column[read_slot];
      v_rowpair <= gram_pair(read_row, read_word);
    end
  end

  // ROW FORMER
  // Every arriving word adds the shares of its two elements to u and w of its slot. The last
  // word of a slot leaves them in u_next, and the last word of the row moves all four slots to
  // the lanes at once.
  logic [4:0]         arrive_row;
  logic [1:0]         arrive_slot;
  logic [1:0]         arrive_word;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      arrive_row  <= '0;
      arrive_slot <= '0;
      arrive_word <= '0;
    end else if (v_valid) begin
      arrive_word <= arrive_word == 2'd2 ? 2'd0 : arrive_word + 2'd1;
      if (arrive_word == 2'd2) begin
        arrive_slot <= arrive_slot + 2'd1;
        if (arrive_slot == 2'd3) begin
          arrive_row <= arrive_row + 5'd1;
        end
      end
    end
  end

  logic               word_valid;
  logic [1:0]         word_slot;
  logic               word_first, word_last;
  share_t             word_share;
  logic signed [23:0] word_low, word_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= v_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (v_valid) begin
      word_slot  <= arrive_slot;
      word_first <= arrive_word == 2'd0;
      word_last  <= arrive_word == 2'd2;
      word_share <= gram_share(arrive_row, arrive_word);
      word_low   <= dummy[arrive_slot] ? 24'sd0 : v_data[23:0];
      word_high  <= dummy[arrive_slot] ? 24'sd0 : v_data[47:24];
    end
  end

  function automatic logic signed [25:0] share(input logic [2:0] code, input logic signed [23:0] x,
                                               input logic signed [25:0] scaled);
    unique case (code)
      3'd1:    return 26'(x);
      3'd2:    return -26'(x);
      3'd3:    return scaled;
      3'd4:    return -scaled;
      default: return '0;
    endcase
  endfunction

  logic signed [40:0] low_product, high_product;
  logic signed [25:0] low_scaled, high_scaled;

  always_comb begin
    low_product  = 41'(word_low) * 41'sd23170 + 41'sd8192;
    high_product = 41'(word_high) * 41'sd23170 + 41'sd8192;
    low_scaled   = 26'(low_product >>> 14);
    high_scaled  = 26'(high_product >>> 14);
  end

  logic               part_valid;
  logic [1:0]         part_slot;
  logic               part_first, part_last;
  logic signed [25:0] part_u, part_w;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      part_slot  <= word_slot;
      part_first <= word_first;
      part_last  <= word_last;
      part_u     <= share(word_share.u_low, word_low, low_scaled) + share(word_share.u_high, word_high, high_scaled);
      part_w     <= share(word_share.w_low, word_low, low_scaled) + share(word_share.w_high, word_high, high_scaled);
    end
  end

  logic signed [25:0] sum_u, sum_w;
  logic signed [25:0] held_u, held_w;
  logic signed [25:0] u_next [3];
  logic signed [25:0] w_next [3];
  logic signed [25:0] u [4];
  logic signed [25:0] w [4];

  always_comb begin
    sum_u = (part_first ? 26'sd0 : held_u) + part_u;
    sum_w = (part_first ? 26'sd0 : held_w) + part_w;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      held_u <= sum_u;
      held_w <= sum_w;
    end
    if (part_valid && part_last && part_slot != 2'd3) begin
      u_next[part_slot] <= sum_u;
      w_next[part_slot] <= sum_w;
    end
    if (part_valid && part_last && part_slot == 2'd3) begin
      for (int s = 0; s < 3; s++) begin
        u[s] <= u_next[s];
        w[s] <= w_next[s];
      end
      u[3] <= sum_u;
      w[3] <= sum_w;
    end
  end

  // PRODUCT LANES
  // Lane l takes product LANE_PRODUCTS l + phase of the current row, one 26x26 product a cycle.
  logic       mac_active;
  logic       mac_first;

  assign mac_active = mac_on && mac_wait == '0;
  assign mac_first  = mac_row == '0 || mac_row == 5'(Y_ROWS);

  logic [4:0]         lane_product [LANES];
  logic [4:0]         lane_operands [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_product[l]  = 5'(LANE_PRODUCTS * l) + 5'(mac_phase);
      lane_operands[l] = gram_operands(lane_product[l]);
    end
  end

  logic               lane_on, lane_first;
  logic signed [25:0] lane_a [LANES];
  logic signed [25:0] lane_b [LANES];

  // An idle slot multiplies zero, so the ring adds nothing.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_a[l] <= mac_active && lane_product[l] < 5'd26 ? u[lane_operands[l][3:2]] : 26'sd0;
      lane_b[l] <= lane_operands[l][4] ? w[lane_operands[l][1:0]] : u[lane_operands[l][1:0]];
    end
    lane_on    <= !rst && mac_active;
    lane_first <= mac_first;
  end

  logic               product_clear;  // first row of an axis: the ring takes the product alone
  logic signed [51:0] product [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      product[l] <= 52'(lane_a[l]) * 52'(lane_b[l]);
    end
    product_clear <= lane_on && lane_first;
  end

  // ACCUMULATORS
  // Each lane keeps its sums in a ring that turns every cycle, adding the product of the current
  // slot at the tail, so the ring needs no enable. The rows of an axis and the pause between the
  // axes are whole turns, so a sum always comes back to the head in the phase of its product, and
  // the program imports each sum in a cycle in which it is at the head. The rings are 54 bits
  // wide, because |u| and |w| stay below 2^24.3 and an axis has at most 15 rows, so a sum stays
  // below 2^53.
  logic signed [53:0] ring [LANES][LANE_PRODUCTS];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < LANE_PRODUCTS - 1; k++) begin
        ring[l][k] <= ring[l][k + 1];
      end
      ring[l][LANE_PRODUCTS - 1] <= (product_clear ? 54'sd0 : ring[l][0]) + 54'(product[l]);
    end
  end

  // The head read below is written for two lanes.
  if (LANES != 2) begin : g_lanes
    $error("aoa_seq_gram: the head read expects two lanes");
  end

  logic [4:0] read_product;

  always_comb begin
    read_product = read_source < 6'd26 ? read_source[4:0] : 5'(read_source - 6'd26);
    read_data    = 56'(read_product < 5'(LANE_PRODUCTS) ? ring[0][0] : ring[1][0]);
  end

  assign busy = count != '0 || read_on || v_rd || mac_on || lane_on;

  // CHECKS
  // The row former hands each row to the lanes at a fixed cycle, so the words must come back
  // exactly V_LATENCY cycles after their reads.
  logic [V_LATENCY-1:0] read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[V_LATENCY-2:0], v_rd};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (v_valid == read_pending[V_LATENCY-1])
        else $error("aoa_seq_gram: V word out of step with its read");
    end
  end

endmodule
