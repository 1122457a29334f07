// Testbench of the slot sequencer against the model's accepted and rejected users.
module sequencer_tb;
  import bluebottle_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic        processing_start = 1'b0;
  logic [7:0]  user_count = '0;
  logic        descriptor_read_valid;
  logic [7:0]  descriptor_read_address;
  logic [63:0] descriptor_read_data;
  logic        job_valid;
  logic        job_ready = 1'b0;
  logic [6:0]  job_user;
  descriptor_t job_descriptor;
  logic        user_done = 1'b0;
  logic [7:0]  users_fetched;
  logic [7:0]  users_done;
  logic        rejected_valid;
  logic [6:0]  rejected_user;
  logic        slot_done;

  slot_sequencer u_slot_sequencer (
    .clk                     (clk),
    .reset                   (reset),
    .scan_en                 (1'b0),
    .processing_start        (processing_start),
    .user_count              (user_count),
    .descriptor_read_valid   (descriptor_read_valid),
    .descriptor_read_address (descriptor_read_address),
    .descriptor_read_data    (descriptor_read_data),
    .job_valid               (job_valid),
    .job_ready               (job_ready),
    .job_user                (job_user),
    .job_descriptor          (job_descriptor),
    .user_done               (user_done),
    .users_fetched           (users_fetched),
    .users_done              (users_done),
    .rejected_valid          (rejected_valid),
    .rejected_user           (rejected_user),
    .slot_done               (slot_done)
  );

  // DESCRIPTOR SRAM
  logic [63:0] descriptor_table [256];

  always @(posedge clk) begin
    if (descriptor_read_valid) begin
      descriptor_read_data <= descriptor_table[descriptor_read_address];
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  // EXPECTED WALK
  int  expected_jobs [$];
  int  expected_rejections [$];
  int  jobs_taken = 0;
  int  done_sent = 0;
  int  slot_done_pulses = 0;
  int  expected_accepted = 0;
  bit  checking = 1'b1;
  int  pending_done [$];
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The estimator side: random ready, and each user done some cycles after its job
  // Ready is chosen at the falling edge, so a transfer is seen here before the rising edge takes it
  always @(negedge clk) begin
    if (!reset) begin
      job_ready = $urandom_range(0, 3) != 0;
      if (job_valid && job_ready) begin
        if (!checking) begin
        end else if (expected_jobs.size() == 0) begin
          check(0, $sformatf("unexpected job for user %0d", job_user));
        end else begin
          int user;
          user = expected_jobs.pop_front();
          check(32'(job_user) == user, $sformatf("job user %0d, expected %0d", job_user, user));
          check(job_descriptor.word0 == descriptor_table[2 * user], "job word 0");
          check(job_descriptor.word1 == descriptor_table[2 * user + 1], "job word 1");
        end
        jobs_taken++;
        pending_done.push_back(int'(cycle) + $urandom_range(2, 40));
      end
      if (rejected_valid) begin
        if (!checking) begin
        end else if (expected_rejections.size() == 0) begin
          check(0, $sformatf("unexpected rejection of user %0d", rejected_user));
        end else begin
          int user;
          user = expected_rejections.pop_front();
          check(32'(rejected_user) == user, $sformatf("rejected user %0d, expected %0d", rejected_user, user));
        end
      end
      if (descriptor_read_valid) begin
        check({1'b0, descriptor_read_address[7:1]} >= users_fetched, "read of an already fetched user");
      end
      if (slot_done) begin
        slot_done_pulses++;
      end
      if (slot_done && checking) begin
        check(done_sent == expected_accepted, $sformatf("slot done after %0d of %0d users", done_sent, expected_accepted));
        check(users_done == 8'(expected_accepted), "users done count");
        check(expected_jobs.size() == 0 && expected_rejections.size() == 0, "slot done before the walk ended");
      end

      user_done = 1'b0;
      if (pending_done.size() != 0 && pending_done[0] <= int'(cycle)) begin
        void'(pending_done.pop_front());
        user_done = 1'b1;
        done_sent++;
      end
    end
  end

  task automatic run_slot(input int count, input int accepted);
    int waited = 0;
    int pulses_before;
    user_count = 8'(count);
    expected_accepted = accepted;
    done_sent = 0;
    pulses_before = slot_done_pulses;
    processing_start = 1'b1;
    @(negedge clk);
    processing_start = 1'b0;
    while (slot_done_pulses == pulses_before && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(slot_done_pulses == pulses_before + 1, $sformatf("slot of %0d users never finished", count));
    check(users_fetched == 8'(count), $sformatf("users fetched %0d, expected %0d", users_fetched, count));
    repeat (5) @(negedge clk);
    check(slot_done_pulses == pulses_before + 1, "slot done pulsed twice");
    $display("slot of %0d users: %0d accepted, %0d cycles", count, accepted, waited);
  endtask

  initial begin
    string vectors;
    int file;
    string line;
    string kind;
    int user;
    logic [63:0] word0;
    logic [63:0] word1;
    int count;
    int accepted;
    int slot_count;
    int slot_accepted;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/control/sequencer.txt";
    end
    slot_count = -1;
    slot_accepted = 0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    file = $fopen(vectors, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", vectors);
      $finish;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      void'($sscanf(line, "%s", kind));
      if (kind == "D") begin
        void'($sscanf(line, "D %h %h %h", user, word0, word1));
        descriptor_table[2 * user] = word0;
        descriptor_table[2 * user + 1] = word1;
      end else if (kind == "J") begin
        void'($sscanf(line, "J %h", user));
        expected_jobs.push_back(user);
      end else if (kind == "R") begin
        void'($sscanf(line, "R %h", user));
        expected_rejections.push_back(user);
      end else begin
        if (slot_count >= 0) begin
          run_slot(slot_count, slot_accepted);
        end
        if (kind == "S") begin
          void'($sscanf(line, "S %h %h", count, accepted));
          slot_count = count;
          slot_accepted = accepted;
        end
      end
    end
    $fclose(file);

    // Reset in the middle of a walk, then a clean slot
    checking = 1'b0;
    count = slot_done_pulses;
    user_count = 8'd40;
    processing_start = 1'b1;
    @(negedge clk);
    processing_start = 1'b0;
    repeat (30) @(negedge clk);
    reset = 1'b1;
    pending_done.delete();
    @(negedge clk);
    reset = 1'b0;
    check(!job_valid && !descriptor_read_valid && users_fetched == 8'd0, "sequencer idle after reset");
    repeat (20) @(negedge clk);
    check(slot_done_pulses == count, "no slot done after reset");

    if (errors == 0) begin
      $display("PASS sequencer");
    end else begin
      $display("FAIL sequencer: %0d errors", errors);
    end
    $finish;
  end

endmodule
