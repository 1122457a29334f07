// Testbench of the de-precoder against the model's vectors, with stall and latency counts.
module deprecoder_tb #(
  parameter int ANTENNA_LANES = 1,
  parameter int ENGINE_BANKS = ANTENNA_LANES > 1 ? 3 : 1
);

  localparam int MAX_SAMPLES = 16384;
  localparam int TIMEOUT = 400000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        scan_en = 1'b0;

  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [15:0] sample_i = '0;
  logic [15:0] sample_q = '0;
  logic [15:0] sample_gain = '0;
  logic        sample_last_symbol = 1'b0;
  logic        sample_last_user = 1'b0;
  logic [1:0]  sample_format = '0;
  logic [4:0]  sample_prb_count = '0;
  logic        sample_occ_length_4 = 1'b0;
  logic [1:0]  sample_occ_index = '0;

  logic        symbol_valid;
  logic        symbol_ready = 1'b1;
  logic [15:0] symbol_i;
  logic [15:0] symbol_q;
  logic [15:0] symbol_gain;
  logic        symbol_last_symbol;
  logic        symbol_last_user;

  always #5 clk = ~clk;

  deprecoder #(
    .ANTENNA_LANES (ANTENNA_LANES),
    .ENGINE_BANKS  (ENGINE_BANKS)
  ) u_deprecoder (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .sample_valid        (sample_valid),
    .sample_ready        (sample_ready),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .sample_gain         (sample_gain),
    .sample_last_symbol  (sample_last_symbol),
    .sample_last_user    (sample_last_user),
    .sample_format       (sample_format),
    .sample_prb_count    (sample_prb_count),
    .sample_occ_length_4 (sample_occ_length_4),
    .sample_occ_index    (sample_occ_index),
    .symbol_valid        (symbol_valid),
    .symbol_ready        (symbol_ready),
    .symbol_i            (symbol_i),
    .symbol_q            (symbol_q),
    .symbol_gain         (symbol_gain),
    .symbol_last_symbol  (symbol_last_symbol),
    .symbol_last_user    (symbol_last_user)
  );

  // VECTORS
  logic [15:0] in_i [MAX_SAMPLES];
  logic [15:0] in_q [MAX_SAMPLES];
  logic [15:0] in_gain [MAX_SAMPLES];
  logic        in_last_symbol [MAX_SAMPLES];
  logic        in_last_user [MAX_SAMPLES];
  logic [1:0]  in_format [MAX_SAMPLES];
  logic [4:0]  in_prb_count [MAX_SAMPLES];
  logic        in_occ_length_4 [MAX_SAMPLES];
  logic [1:0]  in_occ_index [MAX_SAMPLES];
  logic [79:0] expected [MAX_SAMPLES];
  int          inputs = 0;
  int          outputs = 0;

  task automatic read_vectors(input string path);
    int    file;
    string line;
    int    a;
    int    b;
    int    c;
    int    d;
    int    e;
    int    f;
    int    g;
    int    h;
    int    k;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 2 && line.substr(0, 1) == "S ") begin
        void'($sscanf(line, "S %h %h %h %d %d %d %d %d %d", a, b, c, d, e, f, g, h, k));
        in_i[inputs] = 16'(a);
        in_q[inputs] = 16'(b);
        in_gain[inputs] = 16'(c);
        in_last_symbol[inputs] = 1'(d);
        in_last_user[inputs] = 1'(e);
        in_format[inputs] = 2'(f);
        in_prb_count[inputs] = 5'(g);
        in_occ_length_4[inputs] = 1'(h);
        in_occ_index[inputs] = 2'(k);
        inputs++;
      end else if (line.len() > 2 && line.substr(0, 1) == "E ") begin
        void'($sscanf(line, "E %h %h %h %d %d", a, b, c, d, e));
        expected[outputs] = {30'd0, 1'(e), 1'(d), 16'(c), 16'(b), 16'(a)};
        outputs++;
      end
    end
    $fclose(file);
  endtask

  // CYCLE COUNT
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DRIVER
  int  pace = 4 / ANTENNA_LANES;
  int  timing_file = 0;
  int  symbol_index = 0;
  int  stall_cycles = 0;
  bit  driving_done = 1'b0;

  task automatic drive();
    @(negedge clk);
    for (int index = 0; index < inputs; index++) begin
      sample_valid = 1'b1;
      sample_i = in_i[index];
      sample_q = in_q[index];
      sample_gain = in_gain[index];
      sample_last_symbol = in_last_symbol[index];
      sample_last_user = in_last_user[index];
      sample_format = in_format[index];
      sample_prb_count = in_prb_count[index];
      sample_occ_length_4 = in_occ_length_4[index];
      sample_occ_index = in_occ_index[index];
      #1;
      while (!sample_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      sample_valid = 1'b0;
      repeat (pace - 1) @(negedge clk);
    end
    driving_done = 1'b1;
  endtask

  // INPUT STALLS AND TIMING
  int accept_cycle = 0;

  always @(posedge clk) begin
    if (!reset && sample_valid) begin
      if (sample_ready) begin
        accept_cycle = cycle;
        if (sample_last_symbol && timing_file != 0) begin
          $fdisplay(timing_file, "input %0d %0d %0d", symbol_index, cycle, sample_format);
        end
        if (sample_last_symbol) begin
          symbol_index++;
        end
      end else begin
        stall_cycles++;
      end
    end
  end

  // MONITOR
  int received = 0;
  int errors = 0;
  int output_symbol = 0;
  int backpressure = 0;
  int seed = 1;

  always @(negedge clk) begin
    if (backpressure > 0) begin
      symbol_ready = ($urandom(seed) % 100) >= backpressure;
      seed = seed + 1;
    end
  end

  always @(posedge clk) begin
    if (!reset && symbol_valid && symbol_ready) begin
      if (received < outputs) begin
        if ({symbol_last_user, symbol_last_symbol, symbol_gain, symbol_q, symbol_i} != expected[received][49:0]) begin
          if (errors < 10) begin
            $display("MISMATCH output %0d: got %h %h gain %h flags %b%b, expected %h %h gain %h flags %b%b",
                     received, symbol_i, symbol_q, symbol_gain, symbol_last_symbol, symbol_last_user,
                     expected[received][15:0], expected[received][31:16], expected[received][47:32],
                     expected[received][48], expected[received][49]);
          end
          errors++;
        end
      end else begin
        $display("MISMATCH output %0d beyond the expected %0d", received, outputs);
        errors++;
      end
      if (symbol_last_symbol && timing_file != 0) begin
        $fdisplay(timing_file, "output %0d %0d", output_symbol, cycle);
      end
      if (symbol_last_symbol) begin
        output_symbol++;
      end
      received++;
    end
  end

  int reset_at = 0;
  int reset_errors = 0;

  initial begin
    string path;
    string timing_path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors");
      $finish;
    end
    void'($value$plusargs("pace=%d", pace));
    void'($value$plusargs("backpressure=%d", backpressure));
    if ($value$plusargs("timing=%s", timing_path)) begin
      timing_file = $fopen(timing_path, "w");
    end
    read_vectors(path);
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // Reset in mid-traffic: everything before it is dropped, then the whole
    // case runs again and must match from its first output.
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      fork
        drive();
      join_none
      while (cycle < reset_at) begin
        @(posedge clk);
      end
      disable fork;
      $display("reset at cycle %0d after %0d outputs", cycle, received);
      @(negedge clk);
      reset = 1'b1;
      sample_valid = 1'b0;
      repeat (3) begin
        @(negedge clk);
        if (sample_ready || symbol_valid) begin
          $display("MISMATCH handshake active in reset");
          reset_errors++;
        end
      end
      reset = 1'b0;
      received = 0;
      errors = reset_errors;
      output_symbol = 0;
      driving_done = 1'b0;
      if (symbol_valid) begin
        $display("MISMATCH output valid in the first cycle after reset");
        errors++;
      end
    end

    fork
      drive();
    join_none
    while ((received < outputs || !driving_done) && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (timing_file != 0) begin
      $fclose(timing_file);
    end
    $display("samples %0d, outputs %0d of %0d, input stall cycles %0d, last output at cycle %0d",
             inputs, received, outputs, stall_cycles, cycle);
    if (errors == 0 && received == outputs) begin
      $display("PASS %s", path);
    end else begin
      $display("FAIL %s: %0d mismatches, %0d of %0d outputs", path, errors, received, outputs);
    end
    $finish;
  end

endmodule
