// Unit testbench of the sequencer's path assignment against a reference of the pick rule.

module assign_tb;

  localparam int PASSES       = 4;
  localparam int PASS_PICKS   = 16;
  localparam int JOB_PICKS    = PASSES * PASS_PICKS;
  localparam int RANDOM_JOBS  = 4000;
  localparam int ERROR_LIMIT  = 20;
  localparam int IDLE_CHECKS  = 40;  // cycles complete must hold after a job

  localparam logic [7:0]  IDENTITY = 8'b11_10_01_00;
  localparam logic [34:0] ZERO_KEY = '0;
  localparam logic [34:0] ONE_KEY  = {10'(-23), 25'h0800000};  // 2^23 * 2^-23
  localparam logic [34:0] LEAST    = {10'(-512), 25'h0800000};  // smallest nonzero key
  localparam logic [34:0] GREATEST = {10'(511), 25'h0ffffff};

  // CLOCK AND DEVICE UNDER TEST
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [3:0]  dummy = '0;
  logic        pick_valid = 1'b0;
  logic [34:0] pick_value = '0;
  logic [7:0]  assigned;
  logic        complete;

  initial forever #1 clk = !clk;

  aoa_seq_assign dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .dummy      (dummy),
    .pick_valid (pick_valid),
    .pick_value (pick_value),
    .assigned   (assigned),
    .complete   (complete)
  );

  // RUN STATE
  string       test_name = "all";
  int unsigned seed = 1;
  int unsigned random_state;
  int          errors = 0;
  int          checks = 0;
  longint      cycle = 0;
  string       context_name = "reset";

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, context_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("error limit reached");
      $display("ASSIGN BENCH FAIL");
      $fatal(1, "assign_tb: %0d errors", errors);
    end
  endtask

  // KEY ORDER
  // Zero is lowest, then the larger signed exponent, then the larger mantissa.
  function automatic logic key_above(logic [34:0] key, logic [34:0] kept);
    if (key[24:0] == '0)
      return 1'b0;
    if (kept[24:0] == '0)
      return 1'b1;
    if (key[34:25] != kept[34:25])
      return $signed(key[34:25]) > $signed(kept[34:25]);
    return key[24:0] > kept[24:0];
  endfunction

  function automatic logic [34:0] make_key(int exponent, int mantissa);
    return {10'(exponent), 25'(mantissa)};
  endfunction

  function automatic logic [34:0] random_key();
    int kind;
    kind = random_range(0, 9);
    if (kind == 0)
      return ZERO_KEY;
    if (kind <= 6)  // the range of x^2 / n
      return make_key(random_range(-60, -23), random_range(1 << 23, (1 << 24) - 1));
    if (kind == 7)
      return make_key(random_range(-512, 511), random_range(1 << 23, (1 << 24) - 1));
    if (kind == 8)
      return make_key(random_range(-25, -22), (1 << 23) + random_range(0, 3));
    return random_range(0, 1) == 1 ? LEAST : GREATEST;
  endfunction

  // REFERENCE OF THE RULE
  // Updated at each rising edge from the inputs the edge samples, so its state after an edge is
  // what the outputs must show until the next one.
  int          rule_picks = 0;
  logic        rule_kept = 1'b0;
  logic [34:0] rule_best = '0;
  logic [1:0]  rule_best_s = '0;
  logic [1:0]  rule_best_j = '0;
  logic [3:0]  rule_paths = '0;    // path slots assigned
  logic [3:0]  rule_vectors = '0;  // eigenvector slots taken
  logic [7:0]  rule_assigned = IDENTITY;
  logic        rule_complete = 1'b0;
  logic        rule_tied = 1'b0;

  // COVERAGE
  int chosen [4][4];
  int tie_passes = 0;
  int zero_choices = 0;
  int empty_passes = 0;
  int jobs_by_paths [5];
  int jobs_completed = 0;
  int resets_inside = 0;
  int starts_inside = 0;
  int back_to_back = 0;
  int adjacent_picks = 0;
  logic last_cycle_pick = 1'b0;

  always @(posedge clk) begin
    int         entry;
    logic [1:0] s;
    logic [1:0] j;
    cycle++;
    if (rst || start) begin
      if (rule_picks > 0 && !rule_complete) begin
        if (rst)
          resets_inside++;
        else
          starts_inside++;
      end
      if (start && rule_complete)
        back_to_back += last_cycle_pick;
      rule_picks = 0;
      rule_kept = 1'b0;
      rule_paths = '0;
      rule_vectors = '0;
      rule_assigned = IDENTITY;
      rule_complete = 1'b0;
    end else if (pick_valid) begin
      entry = rule_picks % PASS_PICKS;
      s = 2'(entry / 4);
      j = 2'(entry % 4);
      if (rule_complete && test_name != "overrun")
        fail("the bench gave a pick after complete");
      if (last_cycle_pick)
        adjacent_picks++;
      if (entry == 0)
        rule_tied = 1'b0;
      if (!dummy[s] && !dummy[j] && !rule_paths[s] && !rule_vectors[j]) begin
        if (!rule_kept || key_above(pick_value, rule_best)) begin
          rule_kept = 1'b1;
          rule_best = pick_value;
          rule_best_s = s;
          rule_best_j = j;
          rule_tied = 1'b0;
        end else if (pick_value == rule_best) begin
          rule_tied = 1'b1;
        end
      end
      rule_picks++;
      if (entry == PASS_PICKS - 1) begin
        if (rule_kept) begin
          rule_assigned[2*rule_best_s +: 2] = rule_best_j;
          rule_paths[rule_best_s] = 1'b1;
          rule_vectors[rule_best_j] = 1'b1;
          chosen[rule_best_s][rule_best_j]++;
          tie_passes += rule_tied;
          zero_choices += rule_best[24:0] == '0;
        end else begin
          empty_passes++;
        end
        rule_kept = 1'b0;
        if (rule_picks == JOB_PICKS) begin
          rule_complete = 1'b1;
          jobs_completed++;
        end
      end
    end
    last_cycle_pick = pick_valid && !rst && !start;
  end

  // OUTPUT CHECK
  // Inputs change only at the falling edge, where the outputs of the last rising edge are checked.
  task automatic tick();
    @(negedge clk);
    checks++;
    if ($isunknown({assigned, complete}))
      fail($sformatf("unknown output: assigned %b complete %b", assigned, complete));
    else if (assigned !== rule_assigned || complete !== rule_complete)
      fail($sformatf("assigned %s complete %b after %0d picks, expected %s complete %b",
                     show(assigned), complete, rule_picks, show(rule_assigned), rule_complete));
  endtask

  function automatic string show(logic [7:0] slots);
    return $sformatf("%0d%0d%0d%0d", slots[1:0], slots[3:2], slots[5:4], slots[7:6]);
  endfunction

  // DRIVERS
  task automatic idle(int cycles = 1);
    repeat (cycles) begin
      pick_valid = 1'b0;
      pick_value = 35'({random_next(), random_next()});
      tick();
    end
  endtask

  // The mask is valid from the cycle after start. In the start cycle the bench drives another
  // mask, as the sequencer does while its mask register still holds the last job's.
  task automatic begin_job(logic [3:0] mask);
    start = 1'b1;
    dummy = 4'(random_next());
    pick_valid = 1'b0;
    tick();
    start = 1'b0;
    dummy = mask;
  endtask

  task automatic pick(logic [34:0] key);
    pick_valid = 1'b1;
    pick_value = key;
    tick();
    pick_valid = 1'b0;
  endtask

  // Gap modes: 0 back to back, 1 random gaps, 2 long gaps at the pass ends only.
  task automatic give_picks(logic [34:0] keys [JOB_PICKS], int first, int last, int gaps);
    for (int k = first; k <= last; k++) begin
      if (gaps == 1 && random_range(0, 2) == 0)
        idle(random_range(1, 6));
      if (gaps == 2 && k % PASS_PICKS == 0 && k > 0)
        idle(random_range(1, 30));
      pick(keys[k]);
    end
  endtask

  function automatic logic [3:0] path_mask(int paths);
    return 4'((1 << (4 - paths)) - 1);
  endfunction

  // A whole job: the sixteen keys in every pass, and the result expected by hand if given.
  task automatic job(string name, logic [34:0] matrix [4][4], int paths, int gaps, logic [7:0] expected,
                     logic by_hand = 1'b1);
    logic [34:0] keys [JOB_PICKS];
    context_name = name;
    for (int k = 0; k < JOB_PICKS; k++)
      keys[k] = matrix[(k % PASS_PICKS) / 4][k % 4];
    jobs_by_paths[paths]++;
    begin_job(path_mask(paths));
    if (random_range(0, 1) == 1)
      idle(random_range(1, 4));
    give_picks(keys, 0, JOB_PICKS - 1, gaps);
    if (!rule_complete || !complete)
      fail("job ended without complete");
    if (by_hand && assigned !== expected)
      fail($sformatf("assigned %s, expected %s by hand", show(assigned), show(expected)));
  endtask

  function automatic void fill(ref logic [34:0] matrix [4][4], input logic [34:0] key);
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < 4; j++)
        matrix[s][j] = key;
  endfunction

  function automatic logic [7:0] slots(int p0, int p1, int p2, int p3);
    return {2'(p3), 2'(p2), 2'(p1), 2'(p0)};
  endfunction

  // DIRECTED JOBS
  task automatic directed();
    logic [34:0] m [4][4];
    logic [7:0]  expected;
    int          permutation [4];

    // identity: every Schur vector left at its unit vector
    fill(m, ZERO_KEY);
    for (int s = 0; s < 4; s++)
      m[s][s] = ONE_KEY;
    for (int paths = 1; paths <= 4; paths++)
      job($sformatf("unit vectors, %0d paths", paths), m, paths, 0, IDENTITY);

    // one Schur vector at its unit vector, the others mixed
    fill(m, make_key(-26, 3 << 22));
    m[0][0] = ONE_KEY;
    m[0][1] = ZERO_KEY;
    m[1][0] = ZERO_KEY;
    m[2][3] = ONE_KEY;
    m[3][2] = make_key(-23, (1 << 24) - 1);
    job("one unit vector", m, 4, 1, slots(0, 1, 3, 2));

    // every permutation of four, three and two paths
    for (int paths = 2; paths <= 4; paths++) begin
      int low = 4 - paths;
      for (int code = 0; code < 256; code++) begin
        logic [3:0] used;
        logic       valid;
        used = '0;
        valid = 1'b1;
        for (int s = 0; s < 4; s++)
          permutation[s] = (code >> (2 * s)) & 3;
        for (int s = 0; s < 4; s++) begin
          if (s < low ? permutation[s] != s : permutation[s] < low || used[permutation[s]])
            valid = 1'b0;
          used[permutation[s]] = 1'b1;
        end
        if (!valid)
          continue;
        for (int s = 0; s < 4; s++)
          for (int j = 0; j < 4; j++)
            m[s][j] = make_key(-40 + random_range(0, 4), random_range(1 << 23, (1 << 24) - 1));
        for (int s = low; s < 4; s++)
          m[s][permutation[s]] = make_key(-30 + s, (1 << 23) + s);
        // strong keys in the dummy rows and columns must not count
        for (int s = 0; s < low; s++)
          for (int j = 0; j < 4; j++) begin
            m[s][j] = GREATEST;
            m[j][s] = GREATEST;
          end
        expected = slots(permutation[0], permutation[1], permutation[2], permutation[3]);
        job($sformatf("permutation %s of %0d paths", show(expected), paths), m, paths, code % 3, expected);
      end
    end

    // equal keys: the first eligible entry in scan order, pass after pass
    fill(m, make_key(-30, 5 << 21));
    for (int paths = 1; paths <= 4; paths++)
      job($sformatf("all keys equal, %0d paths", paths), m, paths, 1, IDENTITY);
    fill(m, make_key(-40, 1 << 23));
    m[0][2] = make_key(-24, 3 << 22);
    m[1][0] = make_key(-24, 3 << 22);
    m[3][1] = make_key(-24, 3 << 22);
    m[2][3] = make_key(-24, 3 << 22);
    job("tie between rows", m, 4, 0, slots(2, 0, 3, 1));
    fill(m, make_key(-40, 1 << 23));
    m[3][1] = make_key(-24, 3 << 22);
    m[3][3] = make_key(-24, 3 << 22);
    m[2][2] = make_key(-24, 3 << 22);
    m[2][3] = make_key(-24, 3 << 22);
    job("tie within a row", m, 2, 2, slots(0, 1, 2, 3));
    m[2][2] = make_key(-24, (3 << 22) - 1);
    job("tie within a row, one less", m, 2, 2, slots(0, 1, 3, 2));

    // exponent against mantissa, and the exponent's sign
    fill(m, ZERO_KEY);
    m[0][0] = make_key(-24, (1 << 24) - 1);
    m[0][1] = make_key(-23, 1 << 23);
    m[1][0] = make_key(5, 1 << 23);
    m[1][1] = make_key(-5, (1 << 24) - 1);
    job("exponent sign", m, 4, 0, slots(1, 0, 2, 3));
    m[1][0] = make_key(-512, 1 << 23);
    m[0][0] = make_key(511, 1 << 23);
    job("exponent ends", m, 4, 1, slots(0, 1, 2, 3));

    // zero keys: lowest, yet kept when nothing else is eligible
    fill(m, ZERO_KEY);
    for (int paths = 1; paths <= 4; paths++)
      job($sformatf("all keys zero, %0d paths", paths), m, paths, paths % 3, IDENTITY);
    fill(m, ZERO_KEY);
    m[0][0] = LEAST;
    m[3][2] = LEAST;
    job("zero against the least key", m, 4, 0, slots(0, 1, 3, 2));
    fill(m, make_key(-30, 1 << 23));
    m[1][0] = ZERO_KEY;
    m[1][1] = ZERO_KEY;
    m[1][2] = ZERO_KEY;
    m[1][3] = ZERO_KEY;
    m[2][1] = GREATEST;
    m[3][2] = GREATEST;
    m[0][3] = GREATEST;
    job("a row of zeros left last", m, 4, 1, slots(3, 0, 1, 2));
  endtask

  // INTERRUPTED AND ADJACENT JOBS
  task automatic interruptions();
    logic [34:0] m [4][4];
    logic [34:0] keys [JOB_PICKS];
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < 4; j++)
        m[s][j] = make_key(-30, (1 << 23) + 1000 * (3 - s) + 777 * j);
    for (int k = 0; k < JOB_PICKS; k++)
      keys[k] = m[(k % PASS_PICKS) / 4][k % 4];

    // reset in every pass, and one at the last pick's edge
    foreach (keys[stop]) begin
      if (!(stop % 16 == 7 || stop == JOB_PICKS - 1))
        continue;
      context_name = $sformatf("reset after pick %0d", stop);
      begin_job(path_mask(4));
      give_picks(keys, 0, stop - 1, 1);
      rst = 1'b1;
      pick_valid = stop == JOB_PICKS - 1 || random_range(0, 1) == 1;
      pick_value = keys[stop];
      tick();
      pick_valid = 1'b0;
      if (random_range(0, 1) == 1)
        idle(random_range(1, 3));
      rst = 1'b0;
      idle(2);
      job("job after a reset", m, 3, 1, '0, 1'b0);
    end

    // a start inside a job, then one with another path count
    for (int stop = 5; stop < JOB_PICKS; stop += 19) begin
      context_name = $sformatf("start after pick %0d", stop);
      begin_job(path_mask(4));
      give_picks(keys, 0, stop, 0);
      job("job after a start inside one", m, 1 + stop % 4, 0, '0, 1'b0);
    end

    // back to back: a start right after the last pick, and the first pick right after start
    for (int paths = 1; paths <= 4; paths++) begin
      context_name = $sformatf("back to back, %0d paths", paths);
      begin_job(path_mask(paths));
      give_picks(keys, 0, JOB_PICKS - 1, 0);
      begin_job(path_mask(5 - paths));
      give_picks(keys, 0, JOB_PICKS - 1, 0);
      idle(2);
    end

    // complete holds while idle, whatever the value lines carry, and falls at a reset
    context_name = "idle after complete";
    idle(IDLE_CHECKS);
    rst = 1'b1;
    idle(1);
    rst = 1'b0;
    idle(2);
  endtask

  // RANDOM JOBS
  // Keys come from a small pool in half of the jobs, so that equal keys meet often. A job keeps
  // its keys in every pass, as the program does, except in every tenth job.
  task automatic random_jobs(int count);
    logic [34:0] pool [6];
    logic [34:0] keys [JOB_PICKS];
    for (int n = 0; n < count; n++) begin
      int   paths;
      logic small_pool;
      logic new_keys;
      int   gaps;
      int   cut;
      paths = random_range(1, 4);
      small_pool = random_range(0, 1) == 1;
      new_keys = n % 10 == 9;
      gaps = random_range(0, 2);
      cut = random_range(0, 15) == 0 ? random_range(0, JOB_PICKS - 1) : -1;
      context_name = $sformatf("random job %0d", n);
      foreach (pool[i])
        pool[i] = random_key();
      for (int k = 0; k < JOB_PICKS; k++)
        if (k < PASS_PICKS || new_keys)
          keys[k] = small_pool ? pool[random_range(0, 5)] : random_key();
        else
          keys[k] = keys[k % PASS_PICKS];
      jobs_by_paths[paths]++;
      begin_job(path_mask(paths));
      if (random_range(0, 3) == 0)
        idle(random_range(1, 3));
      if (cut < 0) begin
        give_picks(keys, 0, JOB_PICKS - 1, gaps);
        if (random_range(0, 1) == 1)
          idle(random_range(1, 4));
      end else begin
        give_picks(keys, 0, cut, gaps);
        if (random_range(0, 1) == 1) begin
          rst = 1'b1;
          idle(random_range(1, 3));
          rst = 1'b0;
          idle(1);
        end
      end
    end
  endtask

  // A pick after complete breaks the sequencer's contract, which the block must flag itself.
  task automatic overrun();
    logic [34:0] m [4][4];
    fill(m, ONE_KEY);
    job("overrun", m, 4, 0, IDENTITY);
    idle(3);
    $display("a pick after complete follows at cycle %0d", cycle + 1);
    pick_valid = 1'b1;
    pick_value = ONE_KEY;
    @(negedge clk);
    pick_valid = 1'b0;
    repeat (5) @(negedge clk);
  endtask

  task automatic coverage_check();
    for (int s = 0; s < 4; s++)
      for (int j = 0; j < 4; j++)
        if (chosen[s][j] == 0)
          fail($sformatf("path slot %0d never took eigenvector slot %0d", s, j));
    for (int paths = 1; paths <= 4; paths++)
      if (jobs_by_paths[paths] == 0)
        fail($sformatf("no job of %0d paths", paths));
    if (tie_passes == 0 || zero_choices == 0 || empty_passes == 0 || resets_inside == 0 || starts_inside == 0
        || back_to_back == 0 || adjacent_picks == 0)
      fail("a case of the rule was never met");
    $display("passes decided by a tie %0d, zero keys chosen %0d, passes without an entry %0d", tie_passes,
             zero_choices, empty_passes);
    $display("resets inside a job %0d, starts inside a job %0d, starts right after the last pick %0d",
             resets_inside, starts_inside, back_to_back);
    $display("jobs of 1 to 4 paths %0d %0d %0d %0d, completed %0d",
             jobs_by_paths[1], jobs_by_paths[2], jobs_by_paths[3], jobs_by_paths[4], jobs_completed);
    for (int s = 0; s < 4; s++)
      $display("path slot %0d took eigenvector slots 0 to 3: %0d %0d %0d %0d", s, chosen[s][0], chosen[s][1],
               chosen[s][2], chosen[s][3]);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9e3779b9 + 32'h6a09e667;
    if (random_state == 0)
      random_state = 1;
    $display("run %s seed %0d", test_name, seed);

    rst = 1'b1;
    repeat (3) tick();
    rst = 1'b0;
    idle(2);

    if (test_name == "overrun") begin
      overrun();
    end else if (test_name == "all") begin
      directed();
      interruptions();
      random_jobs(RANDOM_JOBS);
      idle(IDLE_CHECKS);
      coverage_check();
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    $display("%0d jobs completed, %0d cycles checked, %0d errors", jobs_completed, checks, errors);
    if (test_name == "overrun") begin
      $display("the bench ran on after the pick past complete");
      $finish;
    end else if (errors == 0) begin
      $display("ASSIGN BENCH PASS");
      $finish;
    end else begin
      $display("ASSIGN BENCH FAIL");
      $fatal(1, "assign_tb: %0d errors", errors);
    end
  end

endmodule
