// Sequencer clock edges after a job's fourth path beat, bound into the derivative's top.
module aoa_seq_clock_end (
  input logic clk,
  input logic rst,
  input logic jacobi_done,
  input logic seq_stall,
  input logic seq_clk
);

  localparam longint PROGRAM_CYCLES = 1759;  // done to the fourth path beat with no stall
  localparam longint STOP_BOUND     = 4;     // as the gated-clock testbench

  longint cycle = 0;
  longint done_at = -1;
  longint stall = 0;
  longint edges = 0;
  longint seen = 0;
  longint latest = -1000000;
  longint latest_stall = 0;
  int     programs = 0;
  logic   failed = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      done_at = -1;
    end else begin
      if (jacobi_done) begin
        done_at = cycle;
        stall = 0;
        programs++;
      end
      if (seq_stall)
        stall++;
    end
  end

  always @(posedge seq_clk)
    edges++;

  // Judged half a cycle later, once the gated edge of this cycle has settled.
  always @(negedge clk) begin
    if (edges != seen) begin
      seen = edges;
      if (!rst && done_at >= 0) begin
        automatic longint late = cycle - (done_at + PROGRAM_CYCLES + stall);
        if (late > latest) begin
          latest = late;
          latest_stall = stall;
        end
        if (late > STOP_BOUND && !failed) begin
          failed = 1'b1;
          $display("ERROR seq clock end: edge %0d cycles after the fourth beat of the program started at cycle %0d, stall %0d (bound %0d)",
                   late, done_at, stall, STOP_BOUND);
        end
      end
    end
  end

  final begin
    $display("seq clock end: %0d programs, latest edge %0d cycles after the fourth beat (stall %0d), bound %0d",
             programs, latest, latest_stall, STOP_BOUND);
    if (programs == 0)
      $display("seq clock end: FAIL, no program ran");
    else if (failed)
      $display("seq clock end: FAIL");
    else
      $display("seq clock end: PASS");
  end

endmodule

bind aoa_l3 aoa_seq_clock_end seq_clock_end (
  .clk         (clk),
  .rst         (rst),
  .jacobi_done (jacobi_done),
  .seq_stall   (seq_stall),
  .seq_clk     (seq_clk)
);
