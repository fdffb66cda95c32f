// Two abutted instances, the western one reset while it forwards packets to the eastern one.
module chain_tb;
  import aoa_pkg::*;

  // CLOCK
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // PINS
  logic         rst_n_west;
  logic         rst_n_east;
  logic [127:0] job_tdata  [3];   // 0 into the western instance, 1 between, 2 out of the eastern
  logic [7:0]   job_tuser  [3];
  logic         job_tlast  [3];
  logic         job_tvalid [3];
  logic         job_tready [3];
  logic [63:0]  res_tdata  [3];
  logic [7:0]   res_tuser  [3];
  logic         res_tlast  [3];
  logic         res_tvalid [3];
  logic         res_tready [3];
  logic [7:0]   scan_out   [2];

  assign job_tready[2] = 1'b1;
  assign res_tready[2] = 1'b1;

  aoa u_west (
    .clk          (clk),
    .rst_n        (rst_n_west),
    .inst_id      (2'd0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out[0]),
    .w_job_tdata  (job_tdata[0]),
    .w_job_tuser  (job_tuser[0]),
    .w_job_tlast  (job_tlast[0]),
    .w_job_tvalid (job_tvalid[0]),
    .w_job_tready (job_tready[0]),
    .e_job_tdata  (job_tdata[1]),
    .e_job_tuser  (job_tuser[1]),
    .e_job_tlast  (job_tlast[1]),
    .e_job_tvalid (job_tvalid[1]),
    .e_job_tready (job_tready[1]),
    .w_res_tdata  (res_tdata[0]),
    .w_res_tuser  (res_tuser[0]),
    .w_res_tlast  (res_tlast[0]),
    .w_res_tvalid (res_tvalid[0]),
    .w_res_tready (res_tready[0]),
    .e_res_tdata  (res_tdata[1]),
    .e_res_tuser  (res_tuser[1]),
    .e_res_tlast  (res_tlast[1]),
    .e_res_tvalid (res_tvalid[1]),
    .e_res_tready (res_tready[1])
  );

  aoa u_east (
    .clk          (clk),
    .rst_n        (rst_n_east),
    .inst_id      (2'd1),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out[1]),
    .w_job_tdata  (job_tdata[1]),
    .w_job_tuser  (job_tuser[1]),
    .w_job_tlast  (job_tlast[1]),
    .w_job_tvalid (job_tvalid[1]),
    .w_job_tready (job_tready[1]),
    .e_job_tdata  (job_tdata[2]),
    .e_job_tuser  (job_tuser[2]),
    .e_job_tlast  (job_tlast[2]),
    .e_job_tvalid (job_tvalid[2]),
    .e_job_tready (job_tready[2]),
    .w_res_tdata  (res_tdata[1]),
    .w_res_tuser  (res_tuser[1]),
    .w_res_tlast  (res_tlast[1]),
    .w_res_tvalid (res_tvalid[1]),
    .w_res_tready (res_tready[1]),
    .e_res_tdata  (res_tdata[2]),
    .e_res_tuser  (res_tuser[2]),
    .e_res_tlast  (res_tlast[2]),
    .e_res_tvalid (res_tvalid[2]),
    .e_res_tready (res_tready[2])
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [7:0] user_bits(logic [1:0] instance_field, logic [1:0] kind,
                                           logic first);
    return {3'b000, first, kind, instance_field};
  endfunction

  // WEST DRIVERS
  typedef struct {
    logic [127:0] data;
    logic [7:0]   user;
    logic         last;
  } beat_t;

  beat_t job_queue [$];
  beat_t res_queue [$];

  always @(posedge clk) begin
    if (!job_tvalid[0] || job_tready[0]) begin
      job_tvalid[0] <= 1'b0;
      if (job_queue.size() > 0) begin
        beat_t beat;
        beat = job_queue.pop_front();
        job_tvalid[0] <= 1'b1;
        job_tdata[0]  <= beat.data;
        job_tuser[0]  <= beat.user;
        job_tlast[0]  <= beat.last;
      end
    end
    if (!res_tvalid[0] || res_tready[0]) begin
      res_tvalid[0] <= 1'b0;
      if (res_queue.size() > 0) begin
        beat_t beat;
        beat = res_queue.pop_front();
        res_tvalid[0] <= 1'b1;
        res_tdata[0]  <= beat.data[63:0];
        res_tuser[0]  <= beat.user;
        res_tlast[0]  <= beat.last;
      end
    end
  end

  function automatic void send_job_beat(logic [127:0] data, logic [7:0] user, logic last);
    job_queue.push_back('{data, user, last});
  endfunction

  int next_job_id = 16'h700;

  function automatic int send_job(logic [1:0] dest, int npaths);
    int id = next_job_id++;
    send_job_beat({45'd0, 3'(npaths), 32'hc0ffee00, 32'(id), 16'(id)},
                  user_bits(dest, JOB_KIND_JOB, 1'b1), 1'b0);
    for (int b = 0; b < 128; b++) begin
      send_job_beat({$urandom, $urandom, $urandom, $urandom}, user_bits(dest, JOB_KIND_JOB, 1'b0),
                    b == 127);
    end
    return id;
  endfunction

  function automatic void send_upstream(int beats);
    for (int b = 0; b < beats; b++) begin
      res_queue.push_back('{{64'd0, 32'h5eed0000 + 32'(b), 32'(cycle)},
                           user_bits(2'd3, RES_KIND_RESULT, b == 0), b == beats - 1});
    end
  endfunction

  // FRAMING AT THE EAST EDGE
  // Every packet leaving the eastern instance starts with the first-beat flag and ends with
  // tlast, or is closed by an abort beat.
  bit  job_open = 1'b0;
  bit  res_open = 1'b0;
  int  job_aborts = 0;
  int  res_aborts = 0;
  int  cut_job_packets = 0;
  int  cut_res_packets = 0;
  int  results [$];               // job IDs of local results, in order
  int  result_latency [$];
  int  result_accept [int];       // cycle the eastern instance took each job's last beat
  logic [63:0] responses [$];
  bit  res_local;
  int  res_beat;

  always @(posedge clk) begin
    if (job_tvalid[1] && job_tready[1] && job_tlast[1] && job_tuser[1][1:0] == 2'd1
        && job_tuser[1][3:2] == JOB_KIND_JOB && !job_tuser[1][4]) begin
      result_accept[next_job_id - 1] = cycle;
    end
    if (job_tvalid[2] && job_tready[2]) begin
      if (job_tuser[2][3:2] == KIND_ABORT) begin
        job_aborts++;
        if (job_open) cut_job_packets++;
        job_open = 1'b0;
      end else begin
        if (job_tuser[2][4] == job_open) fail("job stream east out of frame");
        job_open = !job_tlast[2];
      end
    end
    if (res_tvalid[2] && res_tready[2]) begin
      if (res_tuser[2][3:2] == KIND_ABORT) begin
        res_aborts++;
        if (res_open) cut_res_packets++;
        res_open = 1'b0;
      end else begin
        if (res_tuser[2][4] == res_open) fail("result stream east out of frame");
        if (res_tuser[2][4]) begin
          res_local = res_tuser[2][1:0] == 2'd1;
          res_beat  = 0;
        end
        if (res_local && res_tuser[2][3:2] == RES_KIND_RESULT && res_beat == 0) begin
          int id;
          id = int'(res_tdata[2][15:0]);
          results.push_back(id);
          if (result_accept.exists(id)) result_latency.push_back(cycle - result_accept[id]);
        end
        if (res_local && res_tuser[2][3:2] == RES_KIND_RESPONSE && res_beat == 1) begin
          responses.push_back(res_tdata[2]);
        end
        res_beat++;
        res_open = !res_tlast[2];
      end
    end
  end

  task automatic reset_west(int cycles);
    @(negedge clk);
    rst_n_west = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n_west = 1'b1;
  endtask

  task automatic wait_beats(int left, bit job_stream);
    while ((job_stream ? job_queue.size() : res_queue.size()) > left) @(posedge clk);
  endtask

  int first_job;
  int last_job;

  initial begin
    rst_n_west   = 1'b0;
    rst_n_east   = 1'b0;
    job_tvalid[0] = 1'b0;
    res_tvalid[0] = 1'b0;
    repeat (4) @(negedge clk);
    rst_n_west = 1'b1;
    rst_n_east = 1'b1;
    repeat (4) @(negedge clk);

    // a whole job for the eastern instance passes the western one
    first_job = send_job(2'd1, 2);
    wait_beats(0, 1'b1);

    // a forwarded result packet cut by a reset of the western instance
    send_upstream(8);
    wait_beats(4, 1'b0);
    reset_west(3);
    repeat (50) @(posedge clk);

    // a job for the eastern instance cut the same way, then a whole one
    void'(send_job(2'd1, 3));
    wait_beats(60, 1'b1);
    reset_west(2);
    job_queue.delete();
    repeat (17800) @(posedge clk);
    last_job = send_job(2'd1, 4);
    send_upstream(3);

    while (results.size() < 2 && cycle < 120000) @(posedge clk);
    send_job_beat({112'd0, CFG_JOBS_DROPPED}, user_bits(2'd1, JOB_KIND_CFG_RD, 1'b1), 1'b1);
    send_job_beat({112'd0, CFG_JOBS_ACCEPTED}, user_bits(2'd1, JOB_KIND_CFG_RD, 1'b1), 1'b1);
    repeat (200) @(posedge clk);

    if (results.size() != 2 || results[0] != first_job || results[1] != last_job) begin
      fail($sformatf("%0d results from the eastern instance", results.size()));
    end
    foreach (result_latency[i]) begin
      if (result_latency[i] != RESULT_LATENCY) begin
        fail($sformatf("result header %0d cycles after the last beat", result_latency[i]));
      end
    end
    if (cut_res_packets != 1) fail($sformatf("%0d cut result packets closed east", cut_res_packets));
    if (cut_job_packets != 0) fail("a job packet left the east edge cut");
    if (responses.size() != 2 || responses[0] != 64'd1 || responses[1] != 64'd2) begin
      fail("eastern instance did not count one dropped and two accepted jobs");
    end
    $display("aborts east: %0d job, %0d result; cut result packets %0d; results %0d", job_aborts,
             res_aborts, cut_res_packets, results.size());
    if (errors == 0) $display("CHAIN PASS");
    else $display("CHAIN FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("CHAIN FAIL watchdog");
    $finish;
  end

endmodule
