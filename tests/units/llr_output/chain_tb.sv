// Demapper and LLR output together: model symbols in, model beats out, with random TREADY.
module chain_tb;
  import bluebottle_pkg::*;

  localparam int MAX_USERS = 256;
  localparam int MAX_SYMBOLS = 65536;
  localparam int MAX_BEATS = 16384;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        reset;
  logic        context_valid;
  logic        context_ready;
  logic [6:0]  context_user;
  descriptor_t context_descriptor;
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
  logic [11:0] soft_buffer_level;
  logic        user_done;
  logic        llr_tvalid;
  logic        llr_tready;
  logic [35:0] llr_tdata;
  logic [11:0] llr_tuser;
  logic        llr_tlast;

  demapper u_demapper (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .context_valid       (context_valid),
    .context_ready       (context_ready),
    .context_user        (context_user),
    .context_descriptor  (context_descriptor),
    .context_slot_number (8'd0),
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
  logic [6:0]   user_index [MAX_USERS];
  logic [127:0] user_descriptor [MAX_USERS];
  logic [49:0]  symbol_vector [MAX_SYMBOLS];
  logic [48:0]  beat_expected [MAX_BEATS];
  int users;
  int symbols;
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
    int user;
    logic [63:0] word0;
    logic [63:0] word1;
    logic [15:0] i;
    logic [15:0] q;
    logic [15:0] gain;
    int last_symbol;
    int last_user;
    logic [35:0] tdata;
    logic [11:0] tuser;
    int tlast;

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

    file = open_vectors("symbols.txt");
    symbols = 0;
    while ($fgets(line, file) != 0) begin
      if (line[0] != "#" && $sscanf(line, "%h %h %h %d %d", i, q, gain, last_symbol, last_user) == 5) begin
        symbol_vector[symbols] = {i, q, gain, 1'(last_symbol), 1'(last_user)};
        symbols++;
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

  int ready_percent;
  int symbol_percent;
  int errors;
  longint cycle;

  // SOURCES
  int context_next;
  int symbol_next;

  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      context_valid <= 1'b0;
      symbol_valid <= 1'b0;
      context_next = 0;
      symbol_next = 0;
    end else begin
      if (context_valid && context_ready) begin
        context_next++;
      end
      if (!(context_valid && !context_ready)) begin
        context_valid <= (context_next < users);
        context_user <= user_index[context_next];
        context_descriptor <= user_descriptor[context_next];
      end

      if (symbol_valid && symbol_ready) begin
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

  // SINK
  int          beat_next;
  longint      first_beat_cycle;
  longint      last_beat_cycle;

  always @(posedge clk) begin
    if (reset) begin
      llr_tready <= 1'b0;
      beat_next = 0;
    end else begin
      if (llr_tvalid && llr_tready) begin
        if (beat_next == 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        if (beat_next >= beats || {llr_tdata, llr_tuser, llr_tlast} != beat_expected[beat_next]) begin
          $display("ERROR: beat %0d is %09x %03x %0d, expected %09x %03x %0d", beat_next, llr_tdata, llr_tuser,
                   llr_tlast, beat_expected[beat_next][48:13], beat_expected[beat_next][12:1],
                   beat_expected[beat_next][0]);
          errors++;
        end
        beat_next++;
      end
      llr_tready <= ($urandom_range(99) < ready_percent);
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 50;
    if (!$value$plusargs("symbol_percent=%d", symbol_percent)) symbol_percent = 100;
    errors = 0;
    cycle = 0;
    load_vectors();

    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset = 1'b0;

    fork
      wait (beat_next == beats && soft_buffer_level == '0);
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

    $display("%0d symbols, %0d beats, %0d cycles from first to last beat", symbols, beats,
             last_beat_cycle - first_beat_cycle + 1);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
