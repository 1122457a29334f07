// Combiner bench: model vectors in, random back-pressure, every sample and context checked.
`timescale 1ns / 1ps

module combiner_tb
  import bluebottle_pkg::*;
#(
  parameter int ANTENNA_LANES = 2
);

  localparam int MAX_USERS = 128;
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_WORDS = 4096;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic             handoff_valid = 1'b0;
  logic             handoff_ready;
  logic [6:0]       handoff_user = '0;
  descriptor_t      handoff_descriptor = '0;
  logic [6:0]       handoff_estimate_base = '0;
  logic [3:0][31:0] handoff_noise = '0;
  logic             estimate_read_valid;
  logic [6:0]       estimate_read_address;
  logic [63:0]      estimate_read_data;
  logic             estimate_release;
  logic [6:0]       estimate_release_words;
  logic             grid_read_valid;
  logic             grid_read_ready = 1'b0;
  logic [9:0]       grid_read_pair;
  logic             grid_data_valid;
  logic [255:0]     grid_data;
  logic             sample_valid;
  logic             sample_ready = 1'b0;
  logic [15:0]      sample_i;
  logic [15:0]      sample_q;
  logic [15:0]      sample_gain;
  logic             sample_last_symbol;
  logic             sample_last_user;
  logic [1:0]       sample_format;
  logic [4:0]       sample_prb_count;
  logic             sample_occ_length_4;
  logic [1:0]       sample_occ_index;
  logic             context_valid;
  logic             context_ready = 1'b0;
  logic [6:0]       context_user;
  descriptor_t      context_descriptor;
  logic [7:0]       context_slot_number;

  combiner #(
    .ANTENNA_LANES (ANTENNA_LANES)
  ) dut (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .slot_number            (8'h5A),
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
    .estimate_release_words (estimate_release_words),
    .grid_read_valid        (grid_read_valid),
    .grid_read_ready        (grid_read_ready),
    .grid_read_pair         (grid_read_pair),
    .grid_data_valid        (grid_data_valid),
    .grid_data              (grid_data),
    .sample_valid           (sample_valid),
    .sample_ready           (sample_ready),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .sample_gain            (sample_gain),
    .sample_last_symbol     (sample_last_symbol),
    .sample_last_user       (sample_last_user),
    .sample_format          (sample_format),
    .sample_prb_count       (sample_prb_count),
    .sample_occ_length_4    (sample_occ_length_4),
    .sample_occ_index       (sample_occ_index),
    .context_valid          (context_valid),
    .context_ready          (context_ready),
    .context_user           (context_user),
    .context_descriptor     (context_descriptor),
    .context_slot_number    (context_slot_number)
  );

  // CASE FILES
  int          errors = 0;
  string       case_path;
  int          seed;
  int          user_count;
  logic [6:0]  user_index    [MAX_USERS];
  logic [63:0] user_word0    [MAX_USERS];
  logic [63:0] user_word1    [MAX_USERS];
  logic [6:0]  user_base     [MAX_USERS];
  logic [31:0] user_noise    [MAX_USERS][4];
  int          user_words    [MAX_USERS];
  int          word_count;
  logic [63:0] words         [MAX_WORDS];
  int          sample_count;
  logic [15:0] expect_i      [MAX_SAMPLES];
  logic [15:0] expect_q      [MAX_SAMPLES];
  logic [15:0] expect_gain   [MAX_SAMPLES];
  logic [8:0]  expect_fields [MAX_SAMPLES];
  logic [2:0]  expect_extra  [MAX_SAMPLES];
  logic [63:0] estimate_memory [128];
  logic [255:0] grid_memory    [1024];

  task automatic load_case();
    int    file;
    int    count;
    string line;
    int    values [10];

    file = $fopen({case_path, "/users.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/users.txt", case_path);
    void'($fgets(line, file));
    user_count = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", values[0], user_word0[user_count], user_word1[user_count],
                      values[1], values[2], values[3], values[4], values[5], values[6]);
      if (count == 9) begin
        user_index[user_count] = 7'(values[0]);
        user_base[user_count] = 7'(values[1]);
        for (int antenna = 0; antenna < 4; antenna++) user_noise[user_count][antenna] = 32'(values[2 + antenna]);
        user_words[user_count] = values[6];
        user_count++;
      end
    end
    $fclose(file);

    file = $fopen({case_path, "/estimates.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/estimates.txt", case_path);
    void'($fgets(line, file));
    word_count = 0;
    while (!$feof(file)) begin
      if ($fscanf(file, "%h\n", words[word_count]) == 1) word_count++;
    end
    $fclose(file);

    file = $fopen({case_path, "/expect.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/expect.txt", case_path);
    void'($fgets(line, file));
    sample_count = 0;
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", expect_i[sample_count], expect_q[sample_count],
                      expect_gain[sample_count], values[0], values[1], values[2], values[3], values[4], values[5]);
      if (count == 9) begin
        expect_fields[sample_count] = {1'(values[0]), 1'(values[1]), 2'(values[2]), 5'(values[3])};
        expect_extra[sample_count] = {1'(values[4]), 2'(values[5])};
        sample_count++;
      end
    end
    $fclose(file);

    $readmemh({case_path, "/grid.hex"}, grid_memory);
  endtask

  // RANDOM STALLS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic stall(input logic [31:0] state, input int percent);
    return seed != 0 && (state % 100) < 32'(percent);
  endfunction

  // ESTIMATE MEMORY
  always_ff @(posedge clk) begin
    if (estimate_read_valid) begin
      estimate_read_data <= estimate_memory[estimate_read_address];
    end
  end

  // GRID MEMORY
  logic       grid_pipe_valid [2];
  logic [9:0] grid_pipe_pair  [2];

  always_ff @(posedge clk) begin
    grid_pipe_valid[0] <= grid_read_valid && grid_read_ready;
    grid_pipe_pair[0] <= grid_read_pair;
    grid_pipe_valid[1] <= grid_pipe_valid[0];
    grid_pipe_pair[1] <= grid_pipe_pair[0];
  end

  assign grid_data_valid = grid_pipe_valid[1];
  assign grid_data = grid_pipe_valid[1] ? grid_memory[grid_pipe_pair[1]] : 'x;

  // READY PATTERNS
  always_ff @(posedge clk) begin
    random_state <= next_random(random_state);
    grid_read_ready <= !stall(random_state, 25);
    sample_ready <= !stall(random_state >> 8, 40);
    context_ready <= !stall(random_state >> 16, 60);
  end

  // HANDOFFS
  int handed_words = 0;
  int released_words = 0;
  int next_user = 0;
  int next_word = 0;
  int handoff_delay = 0;
  int handoff_cycle = -1;
  int cycle = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h1234_5678 ^ 32'(seed);
    load_case();
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      repeat (reset_at) @(posedge clk);
      reset <= 1'b1;
      repeat (4) @(posedge clk);
      reset <= 1'b0;
    end
  end

  // A reset in mid-traffic starts the case again from its first user.
  int   reset_at = 0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset;
    if (reset && reset_seen && (handoff_ready || estimate_read_valid || estimate_release || grid_read_valid
                                || sample_valid || context_valid)) begin
      $display("ERROR port active in reset");
      errors++;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      handoff_valid <= 1'b0;
      next_user <= 0;
      next_word <= 0;
      handed_words <= 0;
      handoff_delay <= 0;
      handoff_cycle <= -1;
    end else if (handoff_valid) begin
      if (handoff_ready) begin
        handoff_valid <= 1'b0;
        next_user <= next_user + 1;
        handoff_delay <= seed != 0 ? int'(random_state % 4) : 0;
        if (handoff_cycle < 0) handoff_cycle <= cycle;
      end
    end else if (handoff_delay > 0) begin
      handoff_delay <= handoff_delay - 1;
    end else if (next_user < user_count && handed_words - released_words + user_words[next_user] <= 128) begin
      for (int word = 0; word < user_words[next_user]; word++) begin
        estimate_memory[7'(user_base[next_user] + 7'(word))] <= words[next_word + word];
      end
      next_word <= next_word + user_words[next_user];
      handed_words <= handed_words + user_words[next_user];
      handoff_valid <= 1'b1;
      handoff_user <= user_index[next_user];
      handoff_descriptor <= {user_word1[next_user], user_word0[next_user]};
      handoff_estimate_base <= user_base[next_user];
      for (int antenna = 0; antenna < 4; antenna++) handoff_noise[antenna] <= user_noise[next_user][antenna];
    end
  end

  // RELEASES
  int release_index = 0;

  always_ff @(posedge clk) begin
    if (reset) begin
      released_words <= 0;
      release_index <= 0;
    end else if (estimate_release) begin
      if (32'(estimate_release_words) != 32'(user_words[release_index])) begin
        $display("ERROR release %0d: %0d words, expected %0d", release_index, estimate_release_words, user_words[release_index]);
        errors++;
      end
      released_words <= released_words + 32'(estimate_release_words);
      release_index <= release_index + 1;
    end
  end

  // CONTEXTS
  int context_index = 0;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_index <= 0;
    end else if (context_valid && context_ready) begin
      if (context_user != user_index[context_index] || context_descriptor != {user_word1[context_index], user_word0[context_index]}
          || context_slot_number != 8'h5A) begin
        $display("ERROR context %0d: user %0d", context_index, context_user);
        errors++;
      end
      context_index <= context_index + 1;
    end
  end

  // SAMPLES
  int sample_index = 0;
  int sample_user = 0;
  int last_sample_cycle = 0;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_index <= 0;
      sample_user <= 0;
    end else if (sample_valid && sample_ready) begin
      if (sample_index >= sample_count) begin
        $display("ERROR sample %0d beyond the expected %0d", sample_index, sample_count);
        errors++;
      end else if (sample_i != expect_i[sample_index] || sample_q != expect_q[sample_index]
                   || sample_gain != expect_gain[sample_index]
                   || {sample_last_symbol, sample_last_user, sample_format, sample_prb_count} != expect_fields[sample_index]
                   || {sample_occ_length_4, sample_occ_index} != expect_extra[sample_index]) begin
        if (errors < 10) begin
          $display("ERROR sample %0d: got %h %h gain %h flags %b, expected %h %h gain %h flags %b", sample_index,
                 sample_i, sample_q, sample_gain, {sample_last_symbol, sample_last_user},
                 expect_i[sample_index], expect_q[sample_index], expect_gain[sample_index], expect_fields[sample_index][8:7]);
        end
        errors++;
      end
      if (context_index <= sample_user) begin
        $display("ERROR sample %0d of user %0d before its context", sample_index, sample_user);
        errors++;
      end
      if (sample_last_user) sample_user <= sample_user + 1;
      sample_index <= sample_index + 1;
      last_sample_cycle <= cycle;
    end
  end

  // END OF RUN
  initial begin
    int data_cycles;
    wait (user_count > 0);
    repeat (reset_at + 10) @(posedge clk);
    fork
      begin
        wait (sample_index == sample_count && release_index == user_count && context_index == user_count);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR timeout: %0d of %0d samples, %0d releases, %0d contexts", sample_index, sample_count, release_index, context_index);
        errors++;
      end
    join_any
    if (grid_read_valid || sample_valid || context_valid) begin
      $display("ERROR outputs still valid at the end");
      errors++;
    end
    data_cycles = sample_count * 4 / ANTENNA_LANES;
    $display("%s lanes %0d seed %0d reset at %0d: %0d samples, %0d cycles from first handoff to last sample, %0d at the lane rate",
             case_path, ANTENNA_LANES, seed, reset_at, sample_index, last_sample_cycle - handoff_cycle, data_cycles);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
