// Unitary transform of one 3x6 subarray into one real covariance column.
module aoa_transform (
  input  logic              clk,
  input  logic              rst,

  input  logic              step_valid,
  input  logic [4:0]        step,        // 0 to 17, three groups of six reads
  input  logic              snap_buf,
  input  logic [2:0]        subarray,    // (r0, c0) in the order (0,0), (0,1), ..., (1,2)
  input  logic              imag_part,   // 0 for y1 = Re(o), 1 for y2 = Im(o)

  output logic              vsnap_rd,
  output logic [5:0]        vsnap_rd_addr,
  input  logic [63:0]       vsnap_rd_data,

  output logic [17:0][15:0] y_next
);

  // READ ORDER
  // Group g reads x[0][g], x[0][5-g], x[2][g], x[2][5-g], then x[1][g], x[1][5-g]. The first
  // four give the outputs r = 0 and r = 2 of columns g and g + 3, the last two those of r = 1.
  logic [1:0] group;
  logic [2:0] member;
  logic [1:0] sub_row;
  logic [2:0] sub_col;
  logic [1:0] elem_row;
  logic [2:0] elem_col;

  always_comb begin
    if (step >= 5'd12) begin
      group  = 2'd2;
      member = 3'(step - 5'd12);
    end else if (step >= 5'd6) begin
      group  = 2'd1;
      member = 3'(step - 5'd6);
    end else begin
      group  = 2'd0;
      member = step[2:0];
    end

    case (member)
      3'd0, 3'd1: sub_row = 2'd0;
      3'd2, 3'd3: sub_row = 2'd2;
      default:    sub_row = 2'd1;
    endcase

    sub_col = member[0] ? 3'(3'd5 - 3'(group)) : 3'(group);

    elem_row = 2'(subarray >= 3'd3) + sub_row;
    elem_col = 3'(subarray >= 3'd3 ? subarray - 3'd3 : subarray) + sub_col;
  end

  // READ
  // Element k = 8 m1 + m2 sits in word {buf, k[3:0]}, half k[4].
  logic       a1_half;
  logic       a1_imag;
  logic [2:0] a1_member;
  logic [1:0] a1_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      vsnap_rd <= 1'b0;
    end else begin
      vsnap_rd <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    vsnap_rd_addr <= {1'b0, snap_buf, elem_row[0], elem_col};
    a1_half       <= elem_row[1];
    a1_imag       <= imag_part;
    a1_member     <= member;
    a1_group      <= group;
  end

  logic       a2_valid;
  logic       a2_half;
  logic       a2_imag;
  logic [2:0] a2_member;
  logic [1:0] a2_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= vsnap_rd;
    end
  end

  always_ff @(posedge clk) begin
    a2_half   <= a1_half;
    a2_imag   <= a1_imag;
    a2_member <= a1_member;
    a2_group  <= a1_group;
  end

  // TAKE
  // Im(o) of x is Re(o) of -j x, so y2 reuses the y1 signs on (x_im, -x_re).
  logic               a3_valid;
  logic [2:0]         a3_member;
  logic [1:0]         a3_group;
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic [31:0]        entry;

  assign entry = a2_half ? vsnap_rd_data[63:32] : vsnap_rd_data[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    a3_member <= a2_member;
    a3_group  <= a2_group;
    if (a2_imag) begin
      x_re <= 17'($signed(entry[31:16]));
      x_im <= -17'($signed(entry[15:0]));
    end else begin
      x_re <= 17'($signed(entry[15:0]));
      x_im <= 17'($signed(entry[31:16]));
    end
  end

  // SUMS
  // quad[0..3] feed outputs c, c + 3, 12 + c and 15 + c, pair[0..1] outputs 6 + c and 9 + c.
  logic signed [18:0] quad [4];
  logic signed [17:0] pair [2];
  logic               quad_done;
  logic               pair_done;
  logic [1:0]         a4_group;
  logic               restart;

  assign restart = (a3_member == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_done <= 1'b0;
      pair_done <= 1'b0;
    end else begin
      quad_done <= a3_valid && (a3_member == 3'd3);
      pair_done <= a3_valid && (a3_member == 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    a4_group <= a3_group;
    if (a3_valid && !a3_member[2]) begin
      quad[0] <= (restart ? 19'sd0 : quad[0]) + 19'(x_re);
      quad[1] <= (restart ? 19'sd0 : quad[1]) + (a3_member[0] ? -19'(x_im) : 19'(x_im));
      quad[2] <= (restart ? 19'sd0 : quad[2]) + (a3_member[1] ? -19'(x_im) : 19'(x_im));
      quad[3] <= (restart ? 19'sd0 : quad[3])
                 + ((a3_member[0] == a3_member[1]) ? -19'(x_re) : 19'(x_re));
    end
    if (a3_valid && (a3_member == 3'd4)) begin
      pair[0] <= 18'(x_re);
      pair[1] <= 18'(x_im);
    end
    if (a3_valid && (a3_member == 3'd5)) begin
      pair[0] <= pair[0] + 18'(x_re);
      pair[1] <= pair[1] - 18'(x_im);
    end
  end

  // SCALE
  // 23170 / 2^16 approximates 1 / (2 sqrt(2)).
  logic signed [32:0] scaled [2];
  logic               scaled_done;
  logic [1:0]         a5_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_done <= 1'b0;
    end else begin
      scaled_done <= pair_done;
    end
  end

  always_ff @(posedge clk) begin
    a5_group <= a4_group;
    if (pair_done) begin
      scaled[0] <= 33'(pair[0]) * 33'sd23170;
      scaled[1] <= 33'(pair[1]) * 33'sd23170;
    end
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] saturate(input logic [16:0] value);
    return (value[16] == value[15]) ? value[15:0] : {value[16], {15{!value[16]}}};
  endfunction

  function automatic logic [15:0] narrow_quad(input logic signed [18:0] sum);
    return saturate(17'((sum + 19'sd2) >>> 2));
  endfunction

  function automatic logic [15:0] narrow_pair(input logic signed [32:0] product);
    return saturate(17'((product + 33'sd32768) >>> 16));
  endfunction

  always_ff @(posedge clk) begin
    if (quad_done) begin
      y_next[5'(a4_group)]         <= narrow_quad(quad[0]);
      y_next[5'(a4_group) + 5'd3]  <= narrow_quad(quad[1]);
      y_next[5'(a4_group) + 5'd12] <= narrow_quad(quad[2]);
      y_next[5'(a4_group) + 5'd15] <= narrow_quad(quad[3]);
    end
    if (scaled_done) begin
      y_next[5'(a5_group) + 5'd6] <= narrow_pair(scaled[0]);
      y_next[5'(a5_group) + 5'd9] <= narrow_pair(scaled[1]);
    end
  end

endmodule
