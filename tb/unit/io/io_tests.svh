// Test sequences of the ingress and egress bench, included into io_tb.

  // FOREIGN TRAFFIC WITH GAPS AND BACK-PRESSURE
  task automatic test_passthrough();
    gap_max          = 3;
    east_job_percent = 70;
    east_res_percent = 70;
    exact_latency    = 1'b0;
    for (int p = 0; p < 1500; p++) begin
      send_foreign($urandom_range(1, 6));
      send_upstream(2'($urandom_range(0, 1) * 2), $urandom_range(1, 6));
    end
    wait_idle(100000);
    east_job_percent = 100;
    east_res_percent = 100;
    gap_max          = 0;
    for (int p = 0; p < 200; p++) begin
      send_foreign($urandom_range(1, 6));
      send_upstream(2'd3, $urandom_range(1, 6));
    end
    wait_idle(100000);
    if (job_forwarded < 5000 || res_forwarded < 5000) fail("too little traffic forwarded");
  endtask

  // BACK-TO-BACK LOCAL JOBS
  // A foreign packet follows every last beat, which must still leave two cycles after it is
  // taken. Admissions are exactly one interval apart and every header exactly on time.
  task automatic test_jobs();
    send_foreign(3);
    for (int j = 0; j < 4; j++) begin
      void'(send_job(INST, j + 1));
      send_foreign(4, 0);
    end
    wait_idle(200000);
    foreach (admission_gaps[i]) begin
      if (admission_gaps[i] != JOB_INTERVAL) begin
        fail($sformatf("admissions %0d cycles apart", admission_gaps[i]));
      end
    end
    if (admission_gaps.size() != 3) fail("admissions missing");
    send_cfg_read(CFG_JOBS_ACCEPTED);
    send_cfg_read(CFG_RESULTS_SENT);
    send_cfg_read(CFG_JOBS_DROPPED);
    wait_idle(1000);
    if (results_seen != 4 || responses_seen != 3) fail("results or responses missing");
  endtask

  // CONFIGURATION WRITES AND READS
  task automatic test_config();
    int last;
    send_cfg_read(CFG_ID);
    send_cfg_write(CFG_SCRATCH, 64'h0123_4567_89ab_cdef);
    send_cfg_read(CFG_SCRATCH);
    send_cfg_write(CFG_JOBS_ACCEPTED, 64'd77);
    send_cfg_read(CFG_JOBS_ACCEPTED);
    send_cfg_read(16'h0300);
    send_cfg_read(16'h0205);
    send_foreign(2, 0);
    load_matrix(16);
    for (int w = 0; w < 16; w++) send_cfg_read(16'(w));
    wait_idle(5000);

    // matrix write right behind a last beat, held until the interpolation ends
    void'(send_job(INST, 2));
    send_cfg_write(16'h0003, 64'hfeed_0000_0000_0003, 0);
    send_foreign(3, 0);
    send_cfg_read(16'h0003, 0);
    send_foreign(2, 0);
    while (last_admission < 0) @(posedge clk);
    last = last_admission;
    repeat (200) @(posedge clk);
    if (!interp_busy) fail("interpolation stand-in not busy");
    if (matrix[3] == 64'hfeed_0000_0000_0003) fail("matrix write during interpolation");

    // reads issued in the cycles just before the reserved header cycle
    while (cycle < last + RESULT_LATENCY - 14) @(posedge clk);
    for (int r = 0; r < 8; r++) send_cfg_read(CFG_SCRATCH, 0);
    wait_idle(40000);
    if (matrix[3] != 64'hfeed_0000_0000_0003) fail("held matrix write lost");
    if (results_seen != 1) fail("result missing");
  endtask

  // RESET IN MID-TRAFFIC
  task automatic test_reset();
    int id;

    // local job cut by reset, then an access in the first cycle after reset
    id = send_job(INST, 3);
    while (job_queue.size() > 60) @(posedge clk);
    reset_for(3);
    job_queue.delete();
    send_cfg_read(CFG_JOBS_DROPPED, 0);
    send_foreign(3, 0);
    wait_idle(2000);

    // foreign job packet cut by reset, its tail dropped at the west
    send_foreign(40);
    while (job_queue.size() > 20) @(posedge clk);
    reset_for(2);
    send_foreign(2, 0);
    wait_idle(2000);

    // forwarded result packet cut by reset
    send_upstream(2'd0, 30);
    while (res_queue.size() > 12) @(posedge clk);
    reset_for(1);
    send_upstream(2'd2, 3, 0);
    wait_idle(2000);

    // reset while a result is due, then a whole job
    void'(send_job(INST, 4));
    wait_idle(40000);
    void'(send_job(INST, 1));
    while (result_expect.size() == 0) @(posedge clk);
    repeat (26000) @(posedge clk);
    reset_for(2);
    void'(send_job(INST, 2));
    wait_idle(40000);
    if (results_seen != 2) fail("results missing after reset");
  endtask

  // ABORTS, CUT PACKETS AND MALFORMED JOBS
  task automatic test_abort();
    send_foreign(1);
    send_job_beat(128'h1, user_bits(2'd0, JOB_KIND_JOB, 1'b1), 1'b0);
    send_job_beat(128'h2, user_bits(2'd0, JOB_KIND_JOB, 1'b0), 1'b0);
    send_job_abort();
    send_job_beat(128'h3, user_bits(2'd2, JOB_KIND_JOB, 1'b1), 1'b0);
    send_foreign(2);
    send_job_beat(128'h4, user_bits(INST, JOB_KIND_JOB, 1'b0), 1'b1);

    // local job cut by an abort and by a first beat
    void'(send_job(INST, 2, 40));
    job_queue[$].last = 1'b0;
    send_job_abort();
    void'(send_job(INST, 2, 60));
    job_queue[$].last = 1'b0;
    send_foreign(3);
    void'(send_job(INST, 2, 60));
    job_queue[$].last = 1'b0;
    void'(send_job(INST, 1, 0));

    // malformed: short, long, path counts 0 and 5
    void'(send_job(INST, 2, 127));
    void'(send_job(INST, 2, 130));
    void'(send_job(INST, 0));
    void'(send_job(INST, 5));
    send_cfg_read(CFG_JOBS_DROPPED);
    void'(send_job(INST, 3));
    send_foreign(2, 0);

    // result stream: cut packet and a forwarded abort
    send_res_beat(64'h5, user_bits(2'd0, RES_KIND_RESULT, 1'b1), 1'b0);
    send_res_beat(64'h6, user_bits(2'd0, RES_KIND_RESULT, 1'b0), 1'b0);
    send_upstream(2'd2, 3);
    send_res_beat(64'h7, user_bits(2'd3, RES_KIND_RESULT, 1'b1), 1'b0);
    send_res_beat(64'h0, user_bits(2'd3, KIND_ABORT, 1'b1), 1'b1);
    send_res_beat(64'h8, user_bits(2'd3, RES_KIND_RESULT, 1'b0), 1'b1);
    wait_idle(60000);
    send_cfg_read(CFG_JOBS_DROPPED);
    send_cfg_read(CFG_JOBS_ACCEPTED);
    wait_idle(1000);
    if (jobs_dropped != 8 || results_seen != 1) begin
      fail($sformatf("%0d jobs dropped and %0d results", jobs_dropped, results_seen));
    end
  endtask

  // LONG EAST BACK-PRESSURE
  // Credit for four one-path results runs out, so the fifth last beat waits outside. Nothing
  // is lost once the east side is ready again.
  task automatic test_credit();
    exact_latency = 1'b0;
    east_res_stop = 1'b1;
    for (int j = 0; j < 6; j++) begin
      void'(send_job(INST, 1));
      send_foreign(2, 0);
      send_upstream(2'd0, 4);
    end
    repeat (120000) @(posedge clk);
    if (admissions != 4) fail($sformatf("%0d admissions without credit", admissions));
    if (w_job_tready) fail("job stream not held for credit");
    east_res_stop = 1'b0;
    wait_idle(100000);
    if (results_seen != 6) fail($sformatf("%0d results of 6", results_seen));
  endtask

  // LOCAL PACKETS MERGED INTO BUSY UPSTREAM TRAFFIC
  // Upstream packets follow each other without a gap, so a header waits at most for one packet
  // of seven beats and the pipeline.
  task automatic test_merge();
    exact_latency = 1'b0;
    latency_slack = 12;
    for (int j = 0; j < 3; j++) begin
      void'(send_job(INST, 4 - j));
      send_cfg_read(CFG_SCRATCH, 0);
    end
    fork
      begin
        for (int p = 0; p < 9000; p++) begin
          send_upstream(2'($urandom_range(0, 1) * 2), $urandom_range(1, 7), 0);
          while (res_queue.size() > 20) @(posedge clk);
        end
      end
      begin
        repeat (30000) @(posedge clk);
        for (int r = 0; r < 40; r++) begin
          send_cfg_read(CFG_ID, $urandom_range(0, 50));
        end
      end
    join
    wait_idle(80000);
    if (results_seen != 3) fail("results missing");
  endtask

  // RESERVED HEADER CYCLES AGAINST SHORT UPSTREAM PACKETS
  // One- and two-beat upstream packets at random times and reads before each header. No packet
  // of that length can be in progress at a reserved cycle, so every header is exactly on time.
  task automatic test_reserve();
    int done_reads = 0;
    fork
      begin
        for (int j = 0; j < 3; j++) void'(send_job(INST, j + 2));
      end
      begin
        for (int p = 0; p < 20000; p++) begin
          send_upstream(2'($urandom_range(0, 1) * 2), $urandom_range(1, 2), $urandom_range(0, 4));
          while (res_queue.size() > 6) @(posedge clk);
        end
      end
      begin
        for (int j = 0; j < 3; j++) begin
          while (admissions <= j) @(posedge clk);
          while (cycle < last_admission + RESULT_LATENCY - 12) @(posedge clk);
          for (int r = 0; r < 4; r++) send_cfg_read(CFG_SCRATCH, $urandom_range(0, 2));
        end
      end
    join
    wait_idle(80000);
    if (results_seen != 3) fail("results missing");
  endtask

  // BACK END LATER THAN THE RESERVED CYCLE
  // The result waits for its path beats and leaves late, and reads issued meanwhile are answered.
  task automatic test_late();
    exact_latency = 1'b0;
    seq_delay     = RESULT_LATENCY + 400;
    void'(send_job(INST, 3));
    while (admissions == 0) @(posedge clk);
    while (cycle < last_admission + RESULT_LATENCY + 50) @(posedge clk);
    send_cfg_read(CFG_ID, 0);
    send_cfg_read(CFG_SCRATCH, 0);
    send_upstream(2'd2, 3, 0);
    repeat (100) @(posedge clk);
    if (responses_seen != 2 || results_seen != 0) begin
      fail("reads not answered while a late result waits");
    end
    wait_idle(5000);
    if (results_seen != 1) fail("late result missing");
  endtask

  task automatic run_test(string name);
    case (name)
      "passthrough": test_passthrough();
      "jobs":        test_jobs();
      "config":      test_config();
      "reset":       test_reset();
      "abort":       test_abort();
      "credit":      test_credit();
      "merge":       test_merge();
      "reserve":     test_reserve();
      "late":        test_late();
      default:       fail({"unknown test ", name});
    endcase
  endtask
