// Demapper bench: model vectors in, ring words and commits checked as a consumer drains them.
module demapper_tb;
  import bluebottle_pkg::*;

  localparam int MAX_USERS = 256;
  localparam int MAX_SYMBOLS = 65536;
  localparam int MAX_WORDS = 16384;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        reset;
  logic        context_valid;
  logic        context_ready;
  logic [6:0]  context_user;
  descriptor_t context_descriptor;
  logic [7:0]  context_slot_number;
  logic        symbol_valid;
  logic        symbol_ready;
  logic [15:0] symbol_i;
  logic [15:0] symbol_q;
  logic [15:0] symbol_gain;
  logic        symbol_last_symbol;
  logic        symbol_last_user;
  logic        soft_write_valid;
  logic [10:0] soft_write_address;
  logic [38:0] soft_write_data;
  logic [11:0] soft_commit_pointer;
  logic [11:0] soft_read_pointer;
  logic        user_done;

  demapper u_demapper (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .context_valid       (context_valid),
    .context_ready       (context_ready),
    .context_user        (context_user),
    .context_descriptor  (context_descriptor),
    .context_slot_number (context_slot_number),
    .symbol_valid        (symbol_valid),
    .symbol_ready        (symbol_ready),
    .symbol_i            (symbol_i),
    .symbol_q            (symbol_q),
    .symbol_gain         (symbol_gain),
    .symbol_last_symbol  (symbol_last_symbol),
    .symbol_last_user    (symbol_last_user),
    .soft_write_valid    (soft_write_valid),
    .soft_write_address  (soft_write_address),
    .soft_write_data     (soft_write_data),
    .soft_commit_pointer (soft_commit_pointer),
    .soft_read_pointer   (soft_read_pointer),
    .user_done           (user_done)
  );

  // VECTORS
  logic [6:0]   user_index [MAX_USERS];
  logic [127:0] user_descriptor [MAX_USERS];
  logic [11:0]  user_commit [MAX_USERS];
  logic [49:0]  symbol_vector [MAX_SYMBOLS];
  logic [38:0]  ring_expected [MAX_WORDS];
  int users;
  int symbols;
  int words;

  function automatic int open_vectors(string name);
    string directory;
    string line;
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
    logic [63:0] word0;
    logic [63:0] word1;
    logic [15:0] i;
    logic [15:0] q;
    logic [15:0] gain;
    int last_symbol;
    int last_user;
    int user;
    logic [38:0] word;
    logic [11:0] commit;

    file = open_vectors("contexts.txt");
    users = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] != "#" && $sscanf(line, "%h %h %h", user, word0, word1) == 3) begin
        user_index[users] = 7'(user);
        user_descriptor[users] = {word1, word0};
        users++;
      end
    end
    $fclose(file);

    file = open_vectors("commits.txt");
    user = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] != "#" && $sscanf(line, "%h", commit) == 1) begin
        user_commit[user] = commit;
        user++;
      end
    end
    $fclose(file);

    file = open_vectors("symbols.txt");
    symbols = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] != "#" && $sscanf(line, "%h %h %h %d %d", i, q, gain, last_symbol, last_user) == 5) begin
        symbol_vector[symbols] = {i, q, gain, 1'(last_symbol), 1'(last_user)};
        symbols++;
      end
    end
    $fclose(file);

    file = open_vectors("ring.txt");
    words = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] != "#" && $sscanf(line, "%h", word) == 1) begin
        ring_expected[words] = word;
        words++;
      end
    end
    $fclose(file);
  endtask

  // SETTINGS
  int context_percent;
  int symbol_percent;
  int consume_percent;
  int reset_at;
  int errors;

  // CONTEXT SOURCE
  int context_next;

  always @(posedge clk) begin
    if (reset) begin
      context_valid <= 1'b0;
      context_next = 0;
    end else begin
      if (context_valid && context_ready) begin
        context_next++;
      end
      if (!(context_valid && !context_ready)) begin
        if (context_next < users && $urandom_range(99) < context_percent) begin
          context_valid <= 1'b1;
          context_user <= user_index[context_next];
          context_descriptor <= user_descriptor[context_next];
          context_slot_number <= 8'($urandom);
        end else begin
          context_valid <= 1'b0;
        end
      end
    end
  end

  // SYMBOL SOURCE
  int symbol_next;
  longint first_symbol_cycle;
  longint last_symbol_cycle;
  longint cycle;

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      symbol_valid <= 1'b0;
      symbol_next = 0;
    end else begin
      if (symbol_valid && symbol_ready) begin
        if (symbol_next == 0) begin
          first_symbol_cycle = cycle;
        end
        last_symbol_cycle = cycle;
        symbol_next++;
      end
      if (!(symbol_valid && !symbol_ready)) begin
        if (symbol_next < symbols && $urandom_range(99) < symbol_percent) begin
          symbol_valid <= 1'b1;
          {symbol_i, symbol_q, symbol_gain, symbol_last_symbol, symbol_last_user} <= symbol_vector[symbol_next];
        end else begin
          symbol_valid <= 1'b0;
        end
      end
    end
  end

  // RING CONSUMER
  logic [38:0] ring_memory [2048];
  logic        ring_written [2048];
  int          consumed;
  int          done_users;

  always @(posedge clk) begin
    if (reset) begin
      soft_read_pointer <= '0;
      consumed = 0;
      done_users = 0;
      for (int address = 0; address < 2048; address++) begin
        ring_written[address] = 1'b0;
      end
    end else begin
      if (soft_write_valid) begin
        if (ring_written[soft_write_address]) begin
          $display("ERROR: word %0d written again before it was read", soft_write_address);
          errors++;
        end
        ring_memory[soft_write_address] = soft_write_data;
        ring_written[soft_write_address] = 1'b1;
      end

      if (user_done) begin
        if (soft_commit_pointer != user_commit[done_users]) begin
          $display("ERROR: user %0d committed up to %03x, expected %03x", done_users, soft_commit_pointer,
                   user_commit[done_users]);
          errors++;
        end
        done_users++;
      end

      if (soft_read_pointer != soft_commit_pointer && $urandom_range(99) < consume_percent) begin
        if (!ring_written[soft_read_pointer[10:0]]) begin
          $display("ERROR: committed word %0d was never written", consumed);
          errors++;
        end else if (ring_memory[soft_read_pointer[10:0]] !== ring_expected[consumed]) begin
          $display("ERROR: ring word %0d is %010x, expected %010x", consumed, ring_memory[soft_read_pointer[10:0]],
                   ring_expected[consumed]);
          errors++;
        end
        ring_written[soft_read_pointer[10:0]] = 1'b0;
        consumed++;
        soft_read_pointer <= soft_read_pointer + 12'd1;
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("context_percent=%d", context_percent)) context_percent = 50;
    if (!$value$plusargs("symbol_percent=%d", symbol_percent)) symbol_percent = 70;
    if (!$value$plusargs("consume_percent=%d", consume_percent)) consume_percent = 30;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    errors = 0;
    cycle = 0;
    load_vectors();

    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset = 1'b0;

    // A reset in mid-traffic restarts every source and check from the first user
    if (reset_at != 0) begin
      repeat (reset_at) @(posedge clk);
      $display("reset after %0d users and %0d words", done_users, consumed);
      reset = 1'b1;
      repeat (3) @(posedge clk);
      if (soft_write_valid || user_done || context_ready || symbol_ready) begin
        $display("ERROR: outputs active in reset");
        errors++;
      end
      reset = 1'b0;
    end

    fork
      wait (done_users == users && consumed == words);
      begin
        repeat (2000000) @(posedge clk);
        $display("ERROR: timeout with %0d of %0d users done, %0d of %0d words read", done_users, users,
                 consumed, words);
        errors++;
      end
    join_any
    repeat (10) @(posedge clk);

    $display("%0d users, %0d symbols, %0d words, %0d cycles from first to last symbol", users, symbols, words,
             last_symbol_cycle - first_symbol_cycle + 1);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
