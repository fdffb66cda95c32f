// Real multiply-accumulate lane of the covariance with its accumulator macro.
module aoa_covar_lane (
  input  logic              clk,
  input  logic              rst,

  input  logic              mac_valid,
  input  logic [5:0]        mac_addr,
  input  logic [4:0]        mac_row,
  input  logic [4:0]        mac_col,
  input  logic              mac_first,   // first column of the job writes instead of adding
  input  logic              mac_last,    // last column of the job feeds the trace
  input  logic [17:0][15:0] y,

  input  logic              load_rd,
  input  logic [5:0]        load_addr,
  output logic [39:0]       load_sum,

  output logic              diag_valid,  // final diagonal sum on diag_sum
  output logic [39:0]       diag_sum
);

  // OPERANDS
  logic signed [15:0] y_row;
  logic signed [15:0] y_col;
  logic [5:2]         valid;
  logic [4:2]         first;
  logic [5:2]         last;
  logic [5:2]         diag;
  logic [5:0]         addr [2:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:2], mac_valid};
    end
  end

  // Lane 3 is handed row and column 18 in the last step of a column, with mac_valid low. That
  // read is past the end of y, so it gives zero to keep the product defined.
  always_ff @(posedge clk) begin
    y_row   <= (mac_row < 5'd18) ? y[mac_row] : '0;
    y_col   <= (mac_col < 5'd18) ? y[mac_col] : '0;
    first   <= {first[3:2], mac_first};
    last    <= {last[4:2], mac_last};
    diag    <= {diag[4:2], mac_row == mac_col};
    addr[2] <= mac_addr;
    addr[3] <= addr[2];
    addr[4] <= addr[3];
    addr[5] <= addr[4];
  end

  // ACCUMULATOR MACRO
  // The read at stage 2 and the write at stage 5 are three steps apart, and a column has 43
  // steps, so a read never meets a write of its own address.
  logic        rf_ren;
  logic [5:0]  rf_raddr;
  logic [63:0] rf_rdata;
  logic [39:0] sum;

  assign rf_ren   = valid[2] || load_rd;
  assign rf_raddr = load_rd ? load_addr : addr[2];
  assign load_sum = rf_rdata[39:0];

  aoa_rf_64x64 u_acc (
    .clk   (clk),
    .wen   (valid[5]),
    .waddr (addr[5]),
    .wdata ({24'd0, sum}),
    .wmask ({64{1'b1}}),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf_rdata)
  );

  // PRODUCT
  // The 16x16 product is split on the column operand's high and low bytes to fit two stages.
  logic signed [23:0] prod_hi;
  logic signed [24:0] prod_lo;
  logic signed [31:0] prod;
  logic signed [39:0] old_sum;

  always_ff @(posedge clk) begin
    prod_hi <= y_row * $signed(y_col[15:8]);
    prod_lo <= y_row * $signed({1'b0, y_col[7:0]});
    prod    <= (32'(prod_hi) <<< 8) + 32'(prod_lo);
    old_sum <= rf_rdata[39:0];
  end

  // SATURATING SUM
  // Legal input never saturates (192 products of at most 2^30), but the clamp is built.
  logic [40:0] wide;
  logic [39:0] clamped;

  assign wide    = 41'(old_sum) + 41'(prod);
  assign clamped = (wide[40] == wide[39]) ? wide[39:0] : {wide[40], {39{!wide[40]}}};

  always_ff @(posedge clk) begin
    sum <= first[4] ? 40'(prod) : clamped;
  end

  assign diag_valid = valid[5] && last[5] && diag[5];
  assign diag_sum   = sum;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(mac_valid && (mac_row > 5'd17 || mac_col > 5'd17)))
        else $error("aoa_covar_lane: valid step at row %0d, column %0d", mac_row, mac_col);
    end
  end

endmodule
