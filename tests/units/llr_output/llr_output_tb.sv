// LLR output bench: ring words written user by user, beats checked against the model with random TREADY.
module llr_output_tb;

  localparam int MAX_USERS = 256;
  localparam int MAX_WORDS = 16384;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        reset;
  logic        soft_write_valid;
  logic [10:0] soft_write_address;
  logic [38:0] soft_write_data;
  logic [11:0] soft_commit_pointer;
  logic [11:0] soft_read_pointer;
  logic [11:0] soft_buffer_level;
  logic        llr_tvalid;
  logic        llr_tready;
  logic [35:0] llr_tdata;
  logic [11:0] llr_tuser;
  logic        llr_tlast;

  llr_output u_llr_output (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (reset),
    .scan_en             (1'b0),
    .soft_write_valid    (soft_write_valid),
    .soft_write_address  (soft_write_address),
    .soft_write_data     (soft_write_data),
    .soft_commit_pointer (soft_commit_pointer),
    .soft_read_pointer   (soft_read_pointer),
    .soft_buffer_level   (soft_buffer_level),
    .llr_tvalid          (llr_tvalid),
    .llr_tready          (llr_tready),
    .llr_tdata           (llr_tdata),
    .llr_tuser           (llr_tuser),
    .llr_tlast           (llr_tlast)
  );

  // VECTORS
  logic [38:0] ring_word [MAX_WORDS];
  logic [11:0] user_end [MAX_USERS];
  logic [48:0] beat_expected [MAX_WORDS];
  int words;
  int users;
  int beats;

  function automatic int open_vectors(string name);
    string directory;
    int file;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases/demapper";
    end
    file = $fopen({directory, "/", name}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/%s", directory, name);
    end
    return file;
  endfunction

  task automatic load_vectors();
    string line;
    int file;
    logic [38:0] word;
    logic [11:0] commit;
    logic [35:0] tdata;
    logic [11:0] tuser;
    int tlast;

    file = open_vectors("ring.txt");
    words = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] != "#" && $sscanf(line, "%h", word) == 1) begin
        ring_word[words] = word;
        words++;
      end
    end
    $fclose(file);

    file = open_vectors("commits.txt");
    users = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] != "#" && $sscanf(line, "%h", commit) == 1) begin
        user_end[users] = commit;
        users++;
      end
    end
    $fclose(file);

    file = open_vectors("beats.txt");
    beats = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] != "#" && $sscanf(line, "%h %h %d", tdata, tuser, tlast) == 3) begin
        beat_expected[beats] = {tdata, tuser, 1'(tlast)};
        beats++;
      end
    end
    $fclose(file);
  endtask

  // SETTINGS
  int write_percent;
  int ready_percent;
  int stall_percent;
  int reset_at;
  int errors;
  longint cycle;

  // RING WRITER
  // Each user's words are written in a shuffled order once the ring has room
  // for all of them, then the commit pointer moves past them.
  int          user_next;
  int          user_first;
  int          user_count;
  int          user_written;
  int          order [$];
  logic        user_open;

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      soft_write_valid <= 1'b0;
      soft_commit_pointer <= '0;
      user_next = 0;
      user_first = 0;
      user_open = 1'b0;
    end else begin
      soft_write_valid <= 1'b0;
      if (!user_open && user_next < users) begin
        user_count = int'(12'(user_end[user_next] - 12'(user_first)));
        if (int'(12'(12'(user_first) - soft_read_pointer)) + user_count <= 2048) begin
          order.delete();
          for (int k = 0; k < user_count; k++) begin
            order.push_back(k);
          end
          order.shuffle();
          user_written = 0;
          user_open = 1'b1;
        end
      end else if (user_open && user_written < user_count) begin
        if ($urandom_range(99) < write_percent) begin
          soft_write_valid <= 1'b1;
          soft_write_address <= 11'(user_first + order[user_written]);
          soft_write_data <= ring_word[user_first + order[user_written]];
          user_written++;
        end
      end else if (user_open) begin
        soft_commit_pointer <= user_end[user_next];
        user_first += user_count;
        user_next++;
        user_open = 1'b0;
      end
    end
  end

  // SINK
  int          beat_next;
  logic        held;
  logic [48:0] held_beat;
  int          stall_left;
  longint      first_beat_cycle;
  longint      last_beat_cycle;
  int          burst;
  longint      burst_start;
  int          burst_beats;

  always @(posedge clk) begin
    if (reset) begin
      llr_tready <= 1'b0;
      beat_next = 0;
      held = 1'b0;
      burst_start = 0;
      stall_left = 0;
    end else begin
      if (soft_buffer_level != 12'(soft_commit_pointer - soft_read_pointer)) begin
        $display("ERROR: level %0d with commit %03x and read %03x", soft_buffer_level, soft_commit_pointer,
                 soft_read_pointer);
        errors++;
      end
      if (held && (!llr_tvalid || {llr_tdata, llr_tuser, llr_tlast} != held_beat)) begin
        $display("ERROR: beat changed or withdrawn before its transfer");
        errors++;
      end
      held = llr_tvalid && !llr_tready;
      held_beat = {llr_tdata, llr_tuser, llr_tlast};

      if (llr_tvalid && llr_tready) begin
        if (beat_next == 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        if (beat_next >= beats) begin
          $display("ERROR: extra beat %09x %03x %0d", llr_tdata, llr_tuser, llr_tlast);
          errors++;
        end else if ({llr_tdata, llr_tuser, llr_tlast} != beat_expected[beat_next]) begin
          $display("ERROR: beat %0d is %09x %03x %0d, expected %09x %03x %0d", beat_next, llr_tdata, llr_tuser,
                   llr_tlast, beat_expected[beat_next][48:13], beat_expected[beat_next][12:1],
                   beat_expected[beat_next][0]);
          errors++;
        end
        beat_next++;
      end

      // Burst mode holds TREADY low until the ring is full, then measures the drain rate
      if (burst != 0) begin
        if (burst_start == 0 && soft_buffer_level >= 12'd1400) begin
          burst_start = cycle;
          burst_beats = 0;
        end
        if (burst_start != 0 && cycle < burst_start + 500 && llr_tvalid && llr_tready) begin
          burst_beats++;
        end
        llr_tready <= (burst_start != 0);
      end else if (stall_left > 0) begin
        stall_left--;
        llr_tready <= 1'b0;
      end else if ($urandom_range(999) < stall_percent) begin
        stall_left = $urandom_range(3000);
        llr_tready <= 1'b0;
      end else begin
        llr_tready <= ($urandom_range(99) < ready_percent);
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("write_percent=%d", write_percent)) write_percent = 60;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 70;
    if (!$value$plusargs("stall_permille=%d", stall_percent)) stall_percent = 2;
    if (!$value$plusargs("burst=%d", burst)) burst = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    burst_start = 0;
    errors = 0;
    cycle = 0;
    load_vectors();

    reset = 1'b1;
    repeat (4) @(posedge clk);
    if (llr_tvalid || soft_read_pointer != '0 || soft_buffer_level != '0) begin
      $display("ERROR: not empty in reset");
      errors++;
    end
    reset = 1'b0;

    // A reset in mid-traffic empties the ring and restarts the run from the first user
    if (reset_at != 0) begin
      repeat (reset_at) @(posedge clk);
      $display("reset after %0d beats with %0d words held", beat_next, soft_buffer_level);
      reset = 1'b1;
      repeat (3) @(posedge clk);
      if (llr_tvalid || soft_read_pointer != '0 || soft_buffer_level != '0) begin
        $display("ERROR: not empty in reset");
        errors++;
      end
      reset = 1'b0;
    end

    fork
      wait (beat_next == beats && soft_read_pointer == soft_commit_pointer && user_next == users);
      begin
        repeat (2000000) @(posedge clk);
        $display("ERROR: timeout after %0d of %0d beats", beat_next, beats);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);
    if (llr_tvalid) begin
      $display("ERROR: beat left after the last one");
      errors++;
    end

    $display("%0d words, %0d beats, %0d cycles from first to last beat", words, beats,
             last_beat_cycle - first_beat_cycle + 1);
    if (burst != 0) begin
      $display("drain from a full ring: %0d beats in the first 500 cycles", burst_beats);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
