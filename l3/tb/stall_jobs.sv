// Stall cycles and held answers of each sequencer program, bound into the derivative's top.
module aoa_stall_jobs (
  input logic       clk,
  input logic       rst,
  input logic       admit,
  input logic       jacobi_done,
  input logic       seq_stall,
  input logic [2:0] answer_count
);

  longint cycle = 0;
  longint admitted [$];
  int     stall [$];
  int     held [$];
  int     longest_wait [$];
  int     wait_now = 0;
  int     resets = 0;
  logic   in_reset = 1'b0;

  // Each program is opened by its done and counted until the next done, so that a stall that
  // ends after the fourth path beat still belongs to it.
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      if (!in_reset)
        resets++;
      in_reset = 1'b1;
      wait_now = 0;
    end else begin
      in_reset = 1'b0;
      if (admit)
        admitted.push_back(cycle);
      if (jacobi_done) begin
        stall.push_back(0);
        held.push_back(0);
        longest_wait.push_back(0);
        wait_now = 0;
      end
      if (stall.size() > 0) begin
        if (seq_stall) begin
          stall[stall.size() - 1]++;
          wait_now++;
          if (wait_now > longest_wait[longest_wait.size() - 1])
            longest_wait[longest_wait.size() - 1] = wait_now;
        end else begin
          wait_now = 0;
        end
        if (answer_count > held[held.size() - 1])
          held[held.size() - 1] = answer_count;
      end
    end
  end

  // REPORT
  // A program's next admission is the gap from its own job's admission to the next one. The
  // first reset is the bench's own at the start.
  final begin
    for (int job = 0; job < stall.size(); job++) begin
      automatic longint admission = job < admitted.size() ? admitted[job] : -1;
      automatic longint next_gap = job + 1 < admitted.size() ? admitted[job + 1] - admitted[job] : -1;
      $display("stall job %0d: admitted %0d, next gap %0d, stall %0d, longest wait %0d, held %0d",
               job, admission, next_gap, stall[job], longest_wait[job], held[job]);
    end
    $display("stall jobs: %0d admissions, %0d programs, %0d resets", admitted.size(), stall.size(), resets);
  end

endmodule

bind aoa_l3 aoa_stall_jobs stall_jobs (
  .clk          (clk),
  .rst          (rst),
  .admit        (admit),
  .jacobi_done  (jacobi_done),
  .seq_stall    (seq_stall),
  .answer_count (answer_count)
);
