// Testbench of the DMRS generator against the model's reference vectors.
module dmrs_generator_tb
  import bluebottle_pkg::*;
;

  localparam int MAX_SYMBOLS = 512;
  localparam int MAX_VALUES = 65536;
  localparam int TIMEOUT_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [7:0]  slot_number = '0;
  logic        dmrs_start_valid = 1'b0;
  logic        dmrs_start_ready;
  descriptor_t dmrs_start_descriptor = '0;
  logic [3:0]  dmrs_start_symbol = '0;
  logic        reference_valid;
  logic        reference_ready = 1'b0;
  logic [15:0] reference_i;
  logic [15:0] reference_q;
  logic        reference_last;

  always #5 clk = ~clk;

  dmrs_generator u_dut (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (1'b0),
    .slot_number           (slot_number),
    .dmrs_start_valid      (dmrs_start_valid),
    .dmrs_start_ready      (dmrs_start_ready),
    .dmrs_start_descriptor (dmrs_start_descriptor),
    .dmrs_start_symbol     (dmrs_start_symbol),
    .reference_valid       (reference_valid),
    .reference_ready       (reference_ready),
    .reference_i           (reference_i),
    .reference_q           (reference_q),
    .reference_last        (reference_last)
  );

  // VECTORS
  logic [127:0] symbol_descriptor [MAX_SYMBOLS];
  int           symbol_index [MAX_SYMBOLS];
  int           symbol_slot [MAX_SYMBOLS];
  int           symbol_count [MAX_SYMBOLS];
  int           symbol_first [MAX_SYMBOLS];
  logic [15:0]  expected_i [MAX_VALUES];
  logic [15:0]  expected_q [MAX_VALUES];
  int           symbols = 0;
  int           values = 0;

  task automatic load(input string name);
    int file;
    string line;
    string tag;
    logic [63:0] word0;
    logic [63:0] word1;
    int l;
    int slot;
    int count;
    int i;
    int q;

    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      if (line.substr(0, 5) == "symbol") begin
        void'($sscanf(line, "%s %h %h %d %d %d", tag, word0, word1, l, slot, count));
        symbol_descriptor[symbols] = {word1, word0};
        symbol_index[symbols] = l;
        symbol_slot[symbols] = slot;
        symbol_count[symbols] = count;
        symbol_first[symbols] = values;
        symbols++;
      end else begin
        void'($sscanf(line, "%d %d", i, q));
        expected_i[values] = 16'(i);
        expected_q[values] = 16'(q);
        values++;
      end
    end
    $fclose(file);
  endtask

  // START DRIVER
  int  ready_percent = 100;
  int  gap_limit = 3;
  int  errors = 0;

  task automatic request(input int s);
    @(negedge clk);
    dmrs_start_valid = 1'b1;
    dmrs_start_descriptor = symbol_descriptor[s];
    dmrs_start_symbol = 4'(symbol_index[s]);
    slot_number = 8'(symbol_slot[s]);
    @(posedge clk);
    while (!dmrs_start_ready) @(posedge clk);
    @(negedge clk);
    dmrs_start_valid = 1'b0;
    dmrs_start_descriptor = {$urandom(), $urandom(), $urandom(), $urandom()};
    dmrs_start_symbol = 4'($urandom());
    slot_number = 8'($urandom());
  endtask

  task automatic drive(input int first, input int last);
    for (int s = first; s <= last; s++) begin
      request(s);
      repeat ($urandom_range(gap_limit)) @(negedge clk);
    end
  endtask

  // REFERENCE CHECKER
  int checked = 0;
  int repeated = 0;

  task automatic collect(input int first, input int last, input bit hold_ready = 1'b0);
    for (int s = first; s <= last; s++) begin
      for (int k = 0; k < symbol_count[s]; k++) begin
        int v;
        v = symbol_first[s] + k;
        do begin
          @(negedge clk);
          reference_ready = ($urandom_range(99) < ready_percent);
          @(posedge clk);
        end while (!(reference_valid && reference_ready));
        if (reference_i !== expected_i[v] || reference_q !== expected_q[v]) begin
          if (errors < 20) begin
            $display("FAIL symbol %0d value %0d: (%0d, %0d), expected (%0d, %0d)", s, k,
                     $signed(reference_i), $signed(reference_q), $signed(expected_i[v]), $signed(expected_q[v]));
          end
          errors++;
        end
        if (reference_last !== (k == symbol_count[s] - 1)) begin
          $display("FAIL symbol %0d value %0d: last is %b", s, k, reference_last);
          errors++;
        end
        checked++;
      end
    end
    if (!hold_ready) begin
      @(negedge clk);
      reference_ready = 1'b0;
    end
  endtask

  // FIGURES
  int cycle = 0;
  always @(posedge clk) cycle++;

  // One symbol requested again and again at full rate: cycles per symbol
  task automatic repeat_symbol(input int s, input int repeats);
    int started;
    int streaming;
    started = cycle;
    fork
      begin
        @(posedge clk iff reference_valid);
        streaming = cycle;
      end
      for (int r = 0; r < repeats; r++) begin
        request(s);
      end
      for (int r = 0; r < repeats; r++) begin
        collect(s, s, r < repeats - 1);
      end
    join
    repeated += repeats * symbol_count[s];
    $display("symbol %0d (format code %0d, M = %0d) repeated: first value after %0d cycles, then %0d cycles per symbol, %0d values each",
             s, symbol_descriptor[s][1:0], symbol_descriptor[s][15:11], streaming - started,
             (cycle - streaming + repeats / 2) / repeats, symbol_count[s]);
  endtask

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("FAIL dmrs_generator: timeout after %0d cycles, %0d values checked", TIMEOUT_CYCLES, checked);
    $finish;
  end

  initial begin
    string name;
    int started;
    int latency;
    int total;
    int fastest [6] = '{default: 1000};
    int slowest [6] = '{default: 0};

    if (!$value$plusargs("vectors=%s", name)) begin
      $fatal(1, "no +vectors= file given");
    end
    load(name);
    $display("loaded %0d symbols, %0d values", symbols, values);

    repeat (4) @(negedge clk);
    if (dmrs_start_ready !== 1'b0 || reference_valid !== 1'b0) begin
      $display("FAIL: ports not idle during reset");
      errors++;
    end
    reset = 1'b0;

    // FULL RATE, BACK TO BACK
    ready_percent = 100;
    gap_limit = 0;
    started = cycle;
    fork
      drive(0, symbols - 1);
      collect(0, symbols - 1);
    join
    total = cycle - started;
    $display("full rate: %0d values in %0d cycles", values, total);

    // SET-UP LATENCY OF A LONE SYMBOL
    // Classes: format 2, tabulated (M of 1 or 2), ZC, each without and with
    // a hopping value to read.
    for (int s = 0; s < symbols; s++) begin
      int kind;
      logic [1:0] code;
      logic [4:0] prbs;
      logic [1:0] hopping_code;
      code = symbol_descriptor[s][1:0];
      prbs = symbol_descriptor[s][15:11];
      hopping_code = symbol_descriptor[s][50:49];
      kind = (code == 2'd0) ? 0 : ((prbs <= 5'd2) ? 1 : 2);
      kind = 2 * kind + ((code != 2'd0) && (hopping_code == 2'd1 || (hopping_code == 2'd2 && prbs >= 5'd6)));
      repeat (3) @(negedge clk);
      started = cycle;
      fork
        request(s);
        begin
          reference_ready = 1'b1;
          @(posedge clk);
          while (!reference_valid) @(posedge clk);
          latency = cycle - started;
        end
      join
      while (!(reference_valid && reference_last)) @(posedge clk);
      @(negedge clk);
      reference_ready = 1'b0;
      if (latency < fastest[kind]) fastest[kind] = latency;
      if (latency > slowest[kind]) slowest[kind] = latency;
    end
    foreach (fastest[kind]) begin
      if (slowest[kind] > 0) begin
        $display("set-up class %0d: first value %0d to %0d cycles after the start transfer", kind, fastest[kind], slowest[kind]);
      end
    end

    // REPEATED SYMBOLS
    ready_percent = 100;
    repeat_symbol(4, 8);
    repeat_symbol(5, 8);
    repeat_symbol(7, 8);
    repeat_symbol(8, 8);
    repeat_symbol(symbols - 40, 8);
    repeat_symbol(symbols - 50, 8);
    repeat_symbol(symbols - 30, 8);

    // RANDOM BACK-PRESSURE AND GAPS
    ready_percent = 60;
    gap_limit = 4;
    fork
      drive(0, symbols - 1);
      collect(0, symbols - 1);
    join

    // RESET IN MID-STREAM, START IN THE FIRST CYCLE AFTER
    fork
      request(symbols - 1);
      begin
        reference_ready = 1'b1;
        while (!reference_valid) @(posedge clk);
        repeat (2) @(posedge clk);
      end
    join
    fork
      request(0);
    join_none
    @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (reference_valid !== 1'b0 || dmrs_start_ready !== 1'b0) begin
      $display("FAIL: outputs not idle in reset");
      errors++;
    end
    reference_ready = 1'b0;
    disable fork;
    dmrs_start_valid = 1'b0;
    reset = 1'b0;
    ready_percent = 100;
    fork
      begin
        dmrs_start_valid = 1'b1;
        dmrs_start_descriptor = symbol_descriptor[1];
        dmrs_start_symbol = 4'(symbol_index[1]);
        slot_number = 8'(symbol_slot[1]);
        @(posedge clk);
        if (!dmrs_start_ready) begin
          $display("FAIL: start refused in the first cycle after reset");
          errors++;
        end
        @(negedge clk);
        dmrs_start_valid = 1'b0;
      end
      collect(1, 1);
    join

    if (errors == 0 && checked == 2 * values + symbol_count[1] + repeated) begin
      $display("PASS dmrs_generator: %0d values checked", checked);
    end else begin
      $display("FAIL dmrs_generator: %0d errors, %0d values checked", errors, checked);
    end
    $finish;
  end

endmodule
