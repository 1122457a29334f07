// Unit bench of the channel estimator against the model's cases.
`timescale 1ns / 1ps

module channel_estimator_tb;
  import bluebottle_pkg::*;

  parameter int ANTENNA_LANES = 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = !clk;

  // DUT
  logic             job_valid;
  logic             job_ready;
  logic [6:0]       job_user;
  descriptor_t      job_descriptor;
  logic             grid_read_valid;
  logic             grid_read_ready;
  logic [9:0]       grid_read_pair;
  logic             grid_data_valid;
  logic [255:0]     grid_data;
  logic             dmrs_start_valid;
  logic             dmrs_start_ready;
  descriptor_t      dmrs_start_descriptor;
  logic [3:0]       dmrs_start_symbol;
  logic             reference_valid;
  logic             reference_ready;
  logic [15:0]      reference_i;
  logic [15:0]      reference_q;
  logic             reference_last;
  logic             handoff_valid;
  logic             handoff_ready;
  logic [6:0]       handoff_user;
  descriptor_t      handoff_descriptor;
  logic [6:0]       handoff_estimate_base;
  logic [3:0][31:0] handoff_noise;
  logic             estimate_read_valid;
  logic [6:0]       estimate_read_address;
  logic [63:0]      estimate_read_data;
  logic             estimate_release;
  logic [6:0]       estimate_release_words;

  channel_estimator #(
    .ANTENNA_LANES (ANTENNA_LANES)
  ) dut (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_user               (job_user),
    .job_descriptor         (job_descriptor),
    .grid_read_valid        (grid_read_valid),
    .grid_read_ready        (grid_read_ready),
    .grid_read_pair         (grid_read_pair),
    .grid_data_valid        (grid_data_valid),
    .grid_data              (grid_data),
    .dmrs_start_valid       (dmrs_start_valid),
    .dmrs_start_ready       (dmrs_start_ready),
    .dmrs_start_descriptor  (dmrs_start_descriptor),
    .dmrs_start_symbol      (dmrs_start_symbol),
    .reference_valid        (reference_valid),
    .reference_ready        (reference_ready),
    .reference_i            (reference_i),
    .reference_q            (reference_q),
    .reference_last         (reference_last),
    .handoff_valid          (handoff_valid),
    .handoff_ready          (handoff_ready),
    .handoff_user           (handoff_user),
    .handoff_descriptor     (handoff_descriptor),
    .handoff_estimate_base  (handoff_estimate_base),
    .handoff_noise          (handoff_noise),
    .estimate_read_valid    (estimate_read_valid),
    .estimate_read_address  (estimate_read_address),
    .estimate_read_data     (estimate_read_data),
    .estimate_release       (estimate_release),
    .estimate_release_words (estimate_release_words)
  );

  // CASE DATA
  logic [255:0] grid [1024];
  logic [6:0]   job_users [$];
  logic [63:0]  job_word0 [$];
  logic [63:0]  job_word1 [$];
  int           start_symbols [$];
  int           start_counts [$];
  logic [15:0]  references_i [$];
  logic [15:0]  references_q [$];
  logic [6:0]   expected_users [$];
  logic [6:0]   expected_bases [$];
  logic [31:0]  expected_noise [$];
  int           expected_word_counts [$];
  logic [6:0]   expected_addresses [$];
  logic [63:0]  expected_words [$];
  int           errors = 0;
  int           users_passed = 0;
  int           users_failed = 0;
  int           stall_percent = 25;
  int           release_wait = 0;
  int           ahead = 4;
  int           ring_full_cycles = 0;

  task automatic skip_header(input int file);
    string line;
    void'($fgets(line, file));
  endtask

  task automatic load_case(input string folder);
    int file;
    int count;
    int a;
    int b;
    logic [63:0] w0;
    logic [63:0] w1;
    logic [31:0] n [4];

    $readmemh({folder, "/grid.hex"}, grid);

    file = $fopen({folder, "/jobs.txt"}, "r");
    skip_header(file);
    void'($fscanf(file, "%d", count));
    for (int k = 0; k < count; k++) begin
      void'($fscanf(file, "%h %h %h", a, w0, w1));
      job_users.push_back(7'(a));
      job_word0.push_back(w0);
      job_word1.push_back(w1);
    end
    $fclose(file);

    file = $fopen({folder, "/starts.txt"}, "r");
    skip_header(file);
    void'($fscanf(file, "%d", count));
    for (int k = 0; k < count; k++) begin
      void'($fscanf(file, "%h %h", a, b));
      start_symbols.push_back(a);
      start_counts.push_back(b);
    end
    $fclose(file);

    file = $fopen({folder, "/references.txt"}, "r");
    skip_header(file);
    void'($fscanf(file, "%d", count));
    for (int k = 0; k < count; k++) begin
      void'($fscanf(file, "%h %h", a, b));
      references_i.push_back(16'(a));
      references_q.push_back(16'(b));
    end
    $fclose(file);

    file = $fopen({folder, "/expect.txt"}, "r");
    skip_header(file);
    void'($fscanf(file, "%d", count));
    for (int k = 0; k < count; k++) begin
      void'($fscanf(file, "%h %h %h %h %h %h %h", a, b, n[0], n[1], n[2], n[3], w0));
      expected_users.push_back(7'(a));
      expected_bases.push_back(7'(b));
      for (int antenna = 0; antenna < 4; antenna++) begin
        expected_noise.push_back(n[antenna]);
      end
      expected_word_counts.push_back(int'(w0));
      for (int word = 0; word < int'(w0); word++) begin
        void'($fscanf(file, "%h %h", a, w1));
        expected_addresses.push_back(7'(a));
        expected_words.push_back(w1);
      end
    end
    $fclose(file);
  endtask

  function automatic logic chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // JOB SOURCE
  int job_index = 0;

  // The first job is offered during reset, so it meets the first cycle after.
  always @(posedge clk) begin
    if (reset) begin
      job_index <= 0;
      job_valid <= job_users.size() != 0;
      job_user <= job_users[0];
      job_descriptor <= {job_word1[0], job_word0[0]};
    end else if (job_valid && job_ready) begin
      job_valid <= 1'b0;
      job_index <= job_index + 1;
    end else if (!job_valid && job_index < job_users.size() && !chance(stall_percent)) begin
      job_valid <= 1'b1;
      job_user <= job_users[job_index];
      job_descriptor <= {job_word1[job_index], job_word0[job_index]};
    end
  end

  // GRID STAND-IN
  logic       read_stage1;
  logic [9:0] read_pair1;
  logic       read_stage2;
  logic [9:0] read_pair2;

  always @(posedge clk) begin
    grid_read_ready <= !chance(stall_percent);
    read_stage1 <= !reset && grid_read_valid && grid_read_ready;
    if (reset) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end
    read_pair1 <= grid_read_pair;
    if (!reset) begin
      read_stage2 <= read_stage1;
    end
    read_pair2 <= read_pair1;
  end

  assign grid_data_valid = read_stage2;
  assign grid_data = read_stage2 ? grid[read_pair2] : 'x;

  // DMRS STAND-IN
  int start_index = 0;
  int references_offered = 0;
  int references_started = 0;
  int symbol_left = 0;
  int symbol_in_progress = 0;

  always @(posedge clk) begin
    if (reset) begin
      dmrs_start_ready <= 1'b0;
      reference_valid <= 1'b0;
      start_index <= 0;
      references_offered <= 0;
      references_started <= 0;
    end else begin
      dmrs_start_ready <= !chance(stall_percent);
      if (dmrs_start_valid && dmrs_start_ready) begin
        if (start_index >= start_symbols.size() || int'(dmrs_start_symbol) != start_symbols[start_index]) begin
          $display("ERROR: DMRS start %0d for symbol %0d", start_index, dmrs_start_symbol);
          errors++;
        end
        references_started <= references_started + start_counts[start_index];
        start_index <= start_index + 1;
      end
      if (!reference_valid || reference_ready) begin
        int next;
        next = references_offered + int'(reference_valid);
        references_offered <= next;
        reference_valid <= 1'b0;
        if (next < references_started && !chance(stall_percent)) begin
          reference_valid <= 1'b1;
          reference_i <= references_i[next];
          reference_q <= references_q[next];
        end
      end
    end
  end

  assign reference_last = 1'b0;

  // COMBINER STAND-IN
  // Handoffs are taken up to ahead users before their releases. Each user's
  // words are read back and checked, then released after release_wait.
  int   user_index = 0;
  int   read_user = 0;
  int   read_word = 0;
  int   word_bases [$];
  int   release_times [$];
  int   released = 0;
  int   cycle = 0;
  logic read_pending = 1'b0;
  logic [63:0] read_expected;
  logic check_pending = 1'b0;
  logic [63:0] check_expected;
  logic user_ok [$];
  logic read_done;

  assign read_done = read_user < user_index && read_word == expected_word_counts[read_user];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    estimate_read_valid <= 1'b0;
    estimate_release <= 1'b0;
    read_pending <= 1'b0;
    check_pending <= read_pending;
    check_expected <= read_expected;
    if (check_pending && estimate_read_data !== check_expected) begin
      $display("ERROR: user %0d word is %h, expected %h", expected_users[read_user], estimate_read_data,
               check_expected);
      user_ok[read_user] = 1'b0;
      errors++;
    end
    if (reset) begin
      handoff_ready <= 1'b1;
      user_index <= 0;
      read_user <= 0;
      read_word <= 0;
      released <= 0;
      users_passed <= 0;
      users_failed <= 0;
      check_pending <= 1'b0;
      word_bases.delete();
      release_times.delete();
      user_ok.delete();
    end else begin
      handoff_ready <= !chance(stall_percent) && user_index - released < ahead;

      // Handoff check
      if (handoff_valid && handoff_ready) begin
        user_ok.push_back(1'b1);
        word_bases.push_back(user_index == 0 ? 0 : word_bases[user_index - 1] + expected_word_counts[user_index - 1]);
        if (user_index >= expected_users.size()
            || handoff_user !== expected_users[user_index]
            || handoff_estimate_base !== expected_bases[user_index]
            || handoff_descriptor !== {job_word1[user_index], job_word0[user_index]}) begin
          $display("ERROR: handoff of user %0d base %0d", handoff_user, handoff_estimate_base);
          user_ok[user_index] = 1'b0;
          errors++;
        end else begin
          for (int antenna = 0; antenna < 4; antenna++) begin
            if (handoff_noise[antenna] !== expected_noise[4 * user_index + antenna]) begin
              $display("ERROR: user %0d noise %0d is %h, expected %h", handoff_user, antenna,
                       handoff_noise[antenna], expected_noise[4 * user_index + antenna]);
              user_ok[user_index] = 1'b0;
              errors++;
            end
          end
        end
        user_index <= user_index + 1;
      end

      // Read-back, with random reads of any word while idle
      if (read_done && !read_pending && !check_pending) begin
        release_times.push_back(cycle + release_wait + (stall_percent == 0 ? 0 : int'($urandom_range(20))));
        read_user <= read_user + 1;
        read_word <= 0;
      end else if (read_user < user_index && read_word < expected_word_counts[read_user]) begin
        if (!chance(stall_percent)) begin
          estimate_read_valid <= 1'b1;
          estimate_read_address <= expected_addresses[word_bases[read_user] + read_word];
          read_expected <= expected_words[word_bases[read_user] + read_word];
          read_pending <= 1'b1;
          read_word <= read_word + 1;
        end
      end else if (chance(stall_percent)) begin
        estimate_read_valid <= 1'b1;
        estimate_read_address <= 7'($urandom);
      end

      // Releases in user order
      if (released < release_times.size() && cycle >= release_times[released]) begin
        estimate_release <= 1'b1;
        estimate_release_words <= 7'(expected_word_counts[released]);
        if (user_ok[released]) begin
          users_passed <= users_passed + 1;
        end else begin
          users_failed <= users_failed + 1;
        end
        released <= released + 1;
      end
    end
  end

  // Cycles in which a job waits for estimate words
  always @(posedge clk) begin
    if (!reset && job_valid && !job_ready && dut.job_state == 0 && !dut.tail_load) begin
      ring_full_cycles <= ring_full_cycles + 1;
    end
  end

  // PER-USER TIMING
  // Cycles from each accepted job to its first issued RE and to its handoff,
  // and between handoffs. Meaningful in runs without stalls.
  int  accept_cycles [$];
  int  handoff_index = 0;
  int  last_handoff = -1;
  logic first_pending = 1'b0;
  int  first_latency_min = 1 << 30;
  int  first_latency_max = 0;
  int  handoff_latency_min = 1 << 30;
  int  handoff_interval_min = 1 << 30;

  always @(posedge clk) begin
    if (reset) begin
      accept_cycles.delete();
      handoff_index <= 0;
      last_handoff <= -1;
      first_pending <= 1'b0;
    end else begin
      if (job_valid && job_ready) begin
        accept_cycles.push_back(cycle);
        first_pending <= 1'b1;
      end
      if (first_pending && dut.issue_go) begin
        first_pending <= 1'b0;
        first_latency_min <= cycle - accept_cycles[$] < first_latency_min ? cycle - accept_cycles[$]
                                                                         : first_latency_min;
        first_latency_max <= cycle - accept_cycles[$] > first_latency_max ? cycle - accept_cycles[$]
                                                                         : first_latency_max;
      end
      if (handoff_valid && handoff_ready) begin
        if (cycle - accept_cycles[handoff_index] < handoff_latency_min) begin
          handoff_latency_min <= cycle - accept_cycles[handoff_index];
        end
        if (last_handoff >= 0 && cycle - last_handoff < handoff_interval_min) begin
          handoff_interval_min <= cycle - last_handoff;
        end
        last_handoff <= cycle;
        handoff_index <= handoff_index + 1;
      end
    end
  end

  // CONTROL OUTPUTS
  // Known from the first cycle of reset on, and idle while it lasts.
  always @(posedge clk) begin
    if ($isunknown({job_ready, reference_ready, dmrs_start_valid, grid_read_valid, handoff_valid})) begin
      $display("ERROR: a control output is unknown");
      errors++;
    end else if (reset && (job_ready || reference_ready || dmrs_start_valid || grid_read_valid || handoff_valid)) begin
      $display("ERROR: a port is active in reset");
      errors++;
    end
  end

  // RUN
  initial begin
    string folder;
    int seed;
    int cycles;
    int limit;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("release_wait=%d", release_wait));
    void'($value$plusargs("ahead=%d", ahead));
    void'($urandom(seed));
    load_case(folder);

    repeat (4) @(posedge clk);
    reset <= 1'b0;

    // Mid-traffic reset: the case starts again from its first job
    if ($value$plusargs("reset_at=%d", limit)) begin
      repeat (limit) @(posedge clk);
      reset <= 1'b1;
      repeat (3) @(posedge clk);
      reset <= 1'b0;
    end

    cycles = 0;
    limit = 400000;
    while (released < expected_users.size() && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    if (cycles >= limit) begin
      $display("ERROR: timeout with %0d of %0d users handed off and %0d released", user_index,
               expected_users.size(), released);
      errors++;
    end
    if (start_index != start_symbols.size() || references_offered != references_i.size()) begin
      $display("ERROR: %0d of %0d starts and %0d of %0d references used", start_index, start_symbols.size(),
               references_offered, references_i.size());
      errors++;
    end
    $display("%s L=%0d seed %0d: %0d cycles, %0d waiting for estimate words", folder, ANTENNA_LANES, seed,
             cycles, ring_full_cycles);
    $display("users: %0d passed, %0d failed", users_passed, users_failed + expected_users.size() - released);
    $display("timing: job to first RE %0d to %0d, job to handoff at least %0d, handoffs at least %0d apart",
             first_latency_min, first_latency_max, handoff_latency_min, handoff_interval_min);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
