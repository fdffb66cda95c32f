// Testbench of the covariance lane's saturating sum, which no legal job can reach.
`timescale 1ns / 1ps

module covar_lane_tb;

  localparam int COLUMNS = 600;              // 600 x 2^30 is past 2^39
  localparam longint MAX40 = 64'sh7f_ffff_ffff;
  localparam longint MIN40 = -64'sh80_0000_0000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  logic              mac_valid = 1'b0;
  logic [5:0]        mac_addr = '0;
  logic [4:0]        mac_row = '0;
  logic [4:0]        mac_col = '0;
  logic              mac_first = 1'b0;
  logic              mac_last = 1'b0;
  logic [17:0][15:0] y;
  logic              load_rd = 1'b0;
  logic [5:0]        load_addr = '0;
  logic [39:0]       load_sum;
  logic              diag_valid;
  logic [39:0]       diag_sum;
  int                errors = 0;

  aoa_covar_lane dut (
    .clk        (clk),
    .rst        (rst),
    .mac_valid  (mac_valid),
    .mac_addr   (mac_addr),
    .mac_row    (mac_row),
    .mac_col    (mac_col),
    .mac_first  (mac_first),
    .mac_last   (mac_last),
    .y          (y),
    .load_rd    (load_rd),
    .load_addr  (load_addr),
    .load_sum   (load_sum),
    .diag_valid (diag_valid),
    .diag_sum   (diag_sum)
  );

  // Address 0 sums (-32768)^2 and saturates high, address 1 sums -32768 x 32767 and saturates low,
  // address 2 sums 32767 x 32767 for a few columns and must stay exact.
  task automatic step(input int address, input int row, input int col, input bit first);
    @(negedge clk);
    mac_valid = 1'b1;
    mac_addr  = 6'(address);
    mac_row   = 5'(row);
    mac_col   = 5'(col);
    mac_first = first;
  endtask

  task automatic idle();
    @(negedge clk);
    mac_valid = 1'b0;
  endtask

  function automatic longint saturate(input longint value);
    if (value > MAX40) begin
      return MAX40;
    end
    if (value < MIN40) begin
      return MIN40;
    end
    return value;
  endfunction

  task automatic check(input int address, input longint expected);
    @(negedge clk);
    load_rd   = 1'b1;
    load_addr = 6'(address);
    @(negedge clk);
    load_rd = 1'b0;
    if ($signed(load_sum) != expected) begin
      errors++;
      $display("ERROR address %0d: %0d, expected %0d", address, $signed(load_sum), expected);
    end
  endtask

  initial begin
    longint high;
    longint low;
    longint exact;
    bit     saw_high;
    bit     saw_low;
    for (int k = 0; k < 18; k++) begin
      y[k] = 16'h8000;
    end
    y[2] = 16'h7fff;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    high     = 0;
    low      = 0;
    exact    = 0;
    saw_high = 1'b0;
    saw_low  = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      step(0, 0, 1, column == 0);
      step(1, 0, 2, column == 0);
      if (column < 8) begin
        step(2, 2, 2, column == 0);
        exact = exact + 64'sd32767 * 64'sd32767;
      end else begin
        idle();
      end
      idle();
      high = saturate(high + 64'sd1073741824);
      low  = saturate(low - 64'sd1073709056);
      saw_high |= (high == MAX40);
      saw_low  |= (low == MIN40);
    end
    idle();
    repeat (6) @(negedge clk);

    check(0, high);
    check(1, low);
    check(2, exact);
    if (!saw_high || !saw_low) begin
      errors++;
      $display("ERROR the sums did not reach both limits");
    end

    if (errors == 0) begin
      $display("BENCH PASS saturation high %0d low %0d", high, low);
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
