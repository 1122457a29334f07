// Testbench of the Gold sequence generator against the model's vectors.
module gold_sequence_tb;

  localparam int POSITIONING_CYCLES = 16;
  localparam int PAIR_CYCLES = 12;
  localparam int MAX_CASES = 64;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic [30:0] c_init = '0;
  logic [14:0] offset = '0;
  logic        ready2;
  logic        ready8;
  logic        advance2 = 1'b0;
  logic        advance8 = 1'b0;
  logic [1:0]  bits2;
  logic [7:0]  bits8;

  always #5 clk = ~clk;

  gold_sequence #(.BITS_PER_CYCLE(2)) u_two (
    .clk     (clk),
    .reset   (reset),
    .start   (start),
    .c_init  (c_init),
    .offset  (offset),
    .ready   (ready2),
    .advance (advance2),
    .bits    (bits2)
  );

  gold_sequence #(.BITS_PER_CYCLE(8)) u_eight (
    .clk     (clk),
    .reset   (reset),
    .start   (start),
    .c_init  (c_init),
    .offset  (offset),
    .ready   (ready8),
    .advance (advance8),
    .bits    (bits8)
  );

  // PAIR
  logic             pair_start = 1'b0;
  logic             pair_target = 1'b0;
  logic [1:0]       pair_ready;
  logic [1:0]       pair_advance = 2'b00;
  logic [1:0][1:0]  pair_bits;

  gold_sequence_pair #(.BITS_PER_CYCLE(2)) u_pair (
    .clk     (clk),
    .reset   (reset),
    .start   (pair_start),
    .target  (pair_target),
    .c_init  (c_init),
    .offset  (offset),
    .ready   (pair_ready),
    .advance (pair_advance),
    .bits    (pair_bits)
  );

  int errors = 0;
  int cases = 0;
  int pair_cases = 0;
  logic [30:0] case_c_init [MAX_CASES];
  logic [14:0] case_offset [MAX_CASES];
  logic [63:0] case_bits [MAX_CASES];

  // LOAD ONE PAIR POSITION
  task automatic pair_load(input int index, input logic position);
    @(negedge clk);
    pair_start = 1'b1;
    pair_target = position;
    c_init = case_c_init[index];
    offset = case_offset[index];
    @(negedge clk);
    pair_start = 1'b0;
    offset = $urandom();
    // c_init is taken on the eighth cycle after the start
    fork
      begin
        repeat (8) @(negedge clk);
        c_init = $urandom();
      end
    join_none
  endtask

  // READ ONE PAIR POSITION, OPTIONALLY WHILE THE OTHER LOADS
  task automatic pair_read(input int index, input logic position, input int other);
    int taken;
    int waited;
    taken = 0;
    waited = 0;
    while (taken < 32) begin
      if (pair_bits[position] !== case_bits[index][2*taken +: 2]) begin
        $display("FAIL pair case %0d position %0d: word %0d is %b, expected %b", index, position, taken,
                 pair_bits[position], case_bits[index][2*taken +: 2]);
        errors++;
      end
      pair_advance[position] = ($urandom_range(3) != 0);
      @(negedge clk);
      waited++;
      if (pair_advance[position]) taken++;
      if (other >= 0 && pair_ready[!position] && waited == PAIR_CYCLES - 1) begin
        $display("FAIL pair case %0d: other position ready too early", other);
        errors++;
      end
    end
    pair_advance[position] = 1'b0;
  endtask

  task automatic run_pair(input int first, input int second);
    int waited;
    pair_load(first, 1'b0);
    waited = 0;
    while (!pair_ready[0]) begin
      @(negedge clk);
      waited++;
    end
    if (waited != PAIR_CYCLES) begin
      $display("FAIL pair case %0d: ready after %0d cycles, expected %0d", first, waited, PAIR_CYCLES);
      errors++;
    end
    pair_load(second, 1'b1);
    pair_read(first, 1'b0, second);
    while (!pair_ready[1]) @(negedge clk);
    pair_read(second, 1'b1, -1);
    pair_cases++;
  endtask

  // DRIVE ONE START
  task automatic pulse_start(input logic [30:0] value, input logic [14:0] position);
    @(negedge clk);
    start = 1'b1;
    c_init = value;
    offset = position;
    @(negedge clk);
    start = 1'b0;
    c_init = $urandom();
    offset = $urandom();
  endtask

  // CHECK ONE CASE
  task automatic run_case(input logic [30:0] value, input logic [14:0] position, input logic [63:0] expected, input int index);
    int waited;
    int taken2;
    int taken8;

    if (index % 5 == 1) begin
      pulse_start(~value, ~position);
      repeat (index % 13) @(negedge clk);
    end

    pulse_start(value, position);
    waited = 0;
    while (!ready2) begin
      if (ready8) begin
        $display("FAIL case %0d: widths disagree on ready", index);
        errors++;
      end
      @(negedge clk);
      waited++;
    end
    if (waited != POSITIONING_CYCLES) begin
      $display("FAIL case %0d: ready after %0d cycles, expected %0d", index, waited, POSITIONING_CYCLES);
      errors++;
    end

    taken2 = 0;
    taken8 = 0;
    while (taken2 < 32 || taken8 < 8) begin
      if (taken2 < 32 && bits2 !== expected[2*taken2 +: 2]) begin
        $display("FAIL case %0d: two-bit word %0d is %b, expected %b", index, taken2, bits2, expected[2*taken2 +: 2]);
        errors++;
      end
      if (taken8 < 8 && bits8 !== expected[8*taken8 +: 8]) begin
        $display("FAIL case %0d: eight-bit word %0d is %h, expected %h", index, taken8, bits8, expected[8*taken8 +: 8]);
        errors++;
      end
      advance2 = (taken2 < 32) && ($urandom_range(3) != 0);
      advance8 = (taken8 < 8) && ($urandom_range(3) != 0);
      @(negedge clk);
      if (advance2) taken2++;
      if (advance8) taken8++;
      if (!ready2 || !ready8) begin
        $display("FAIL case %0d: ready dropped while reading", index);
        errors++;
      end
    end
    advance2 = 1'b0;
    advance8 = 1'b0;
    cases++;
  endtask

  initial begin
    int file;
    int index;
    string line;
    logic [30:0] value;
    int position;
    logic [63:0] expected;

    if (!$value$plusargs("vectors=%s", line)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(line, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", line);
    end

    repeat (3) @(negedge clk);
    reset = 1'b0;

    // RESET DURING POSITIONING
    pulse_start(31'd5, 15'd100);
    repeat (4) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    repeat (20) @(negedge clk);
    if (ready2 || ready8) begin
      $display("FAIL: ready after a reset without a new start");
      errors++;
    end

    index = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%h %d %h", value, position, expected) != 3) continue;
      run_case(value, position[14:0], expected, index);
      if (index < MAX_CASES) begin
        case_c_init[index] = value;
        case_offset[index] = position[14:0];
        case_bits[index] = expected;
      end
      index++;
    end
    $fclose(file);

    // PAIR: LOAD ONE POSITION WHILE THE OTHER RUNS
    for (int k = 0; k + 1 < index && k + 1 < MAX_CASES; k += 2) begin
      run_pair(k, k + 1);
    end

    if (errors == 0 && cases > 0 && pair_cases > 0) begin
      $display("PASS gold_sequence: %0d cases, %0d pair cases", cases, pair_cases);
    end else begin
      $display("FAIL gold_sequence: %0d errors in %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
