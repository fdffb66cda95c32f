// Reach of a run into the sequencer's stalls, bound into the derivative's top.
module aoa_stall_cover
  import aoa_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       jacobi_done,
  input logic       seq_stall,
  input logic [2:0] answer_count
);

  localparam int HELD_GOAL = 3;  // answers held at once

  int jobs = 0;
  int job_stall = 0;
  int longest = 0;
  int held = 0;
  int total = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (jacobi_done) begin
        jobs++;
        job_stall = 0;
      end
      if (seq_stall) begin
        job_stall++;
        total++;
        if (job_stall > longest)
          longest = job_stall;
      end
      if (answer_count > held)
        held = answer_count;
    end
  end

  // The run reaches its corners when the queue holds HELD_GOAL answers at once and the stalls
  // of all jobs add up to more than one job may have.
  final begin
    $display("stall cover: %0d sequencer programs, longest stall %0d cycles, %0d answers held at once, %0d stall cycles",
             jobs, longest, held, total);
    if (held >= HELD_GOAL && total > SEQ_STALL_LIMIT)
      $display("stall cover: reached");
    else
      $display("stall cover: NOT reached");
  end

endmodule

bind aoa_l3 aoa_stall_cover stall_cover (
  .clk          (clk),
  .rst          (rst),
  .jacobi_done  (jacobi_done),
  .seq_stall    (seq_stall),
  .answer_count (answer_count)
);
