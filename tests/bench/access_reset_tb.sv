module access_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] HW_CONFIG = 12'h000;
  localparam logic [11:0] SLOT_CONFIG = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] DESCRIPTOR_BASE = 12'h800;

  localparam logic [31:0] COMMAND_ARM = 32'h1;

  localparam logic [31:0] HW_CONFIG_VALUE = 32'h0000_0101;   // one antenna lane, version 1
  localparam logic [31:0] USER_COUNT_TOO_HIGH = 32'd200;

  // LIMITS
  localparam int ACCESS_LIMIT = 200;                          // pclk cycles
  localparam int FAILURE_LIMIT = 40;
  localparam realtime WATCHDOG_NS = 2_000_000.0;

  // CLOCKS
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // At the default period every pclk edge comes 0.2 ns before a clk edge, so APB inputs driven
  // 1 ns after pclk and rst_n moved 0.3 ns after clk never change on an edge of either clock.
  initial begin
    #0.3;
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         re_tvalid = 1'b0;
  logic         re_tready;
  logic [255:0] re_tdata = '0;
  logic [22:0]  re_tuser = '0;
  logic         re_tlast = 1'b0;
  logic         llr_tvalid;
  logic         llr_tready = 1'b1;              // the sink never stalls
  logic [35:0]  llr_tdata;
  logic [11:0]  llr_tuser;
  logic         llr_tlast;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq_slot_done;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bluebottle_pucch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .re_tvalid     (re_tvalid),
    .re_tready     (re_tready),
    .re_tdata      (re_tdata),
    .re_tuser      (re_tuser),
    .re_tlast      (re_tlast),
    .llr_tvalid    (llr_tvalid),
    .llr_tready    (llr_tready),
    .llr_tdata     (llr_tdata),
    .llr_tuser     (llr_tuser),
    .llr_tlast     (llr_tlast),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq_slot_done (irq_slot_done),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FAILURES
  int failures = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    failures++;
    if (failures >= FAILURE_LIMIT) $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

  // APB SAMPLES
  // Taken on each pclk edge as a master would sample them, and read by the tasks just after the edge
  logic        sampled_ready = 1'b0;
  logic        sampled_error = 1'b0;
  logic [31:0] sampled_data = '0;

  always @(posedge pclk) begin
    sampled_ready <= apb_pready;
    sampled_error <= apb_pslverr;
    sampled_data <= apb_prdata;
  end

  // APB MASTER
  // Starts on the current pclk edge and returns the time of the edge that ended the access
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output realtime finish);
    int waits;

    #(DRIVE_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(posedge pclk);
      finish = $realtime;
      #(DRIVE_DELAY_NS);
      if (sampled_ready === 1'b1) break;
      waits++;
      if (waits > ACCESS_LIMIT) begin
        fail($sformatf("APB access to %03h never ended", address));
        $finish;
      end
    end

    read_data = sampled_data;
    error = sampled_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    realtime finish;

    @(posedge pclk);
    apb_transfer(write, address, data, read_data, error, finish);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] read_data;
    logic error;

    apb_access(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b0 || read_data !== expected) begin
      fail($sformatf("%s: read of %03h ended with pslverr %b prdata %08h, expected %08h", what, address, error,
                     read_data, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    logic error;

    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("%s: write of %08h to %03h ended with pslverr %b", what, data, address, error));
  endtask

  task automatic expect_refused(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] read_data;
    logic error;

    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b1 || read_data !== '0) begin
      fail($sformatf("%s: write of %08h to %03h ended with pslverr %b prdata %08h, expected a refusal", what, data,
                     address, error, read_data));
    end
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
  endtask

  // Drops rst_n just after the (delay + 1)th clk edge from now and holds it for length clk cycles.
  // The reset takes effect on the second clk edge after rst_n falls and ends on the second after it rises.
  task automatic core_reset_pulse(input int delay, input int length, output realtime effect, output realtime reset_end);
    repeat (delay + 1) @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    for (int count = 1; count <= length + 2; count++) begin
      @(posedge clk);
      if (count == 2) effect = $realtime;
      if (count == length + 2) reset_end = $realtime;
      if (count == length) begin
        #(0.3 * period_ns);
        rst_n = 1'b1;
      end
    end
  endtask

  // DESCRIPTOR STAGING
  // Word 1 is stored as written, so both halves read back unchanged
  function automatic logic [11:0] descriptor_address(int user, int half);
    return DESCRIPTOR_BASE | 12'(user << 4) | 12'h008 | 12'(half << 2);
  endfunction

  task automatic expect_word(input int user, input logic [63:0] expected, input string what);
    expect_read(descriptor_address(user, 0), expected[31:0], {what, ", low half"});
    expect_read(descriptor_address(user, 1), expected[63:32], {what, ", high half"});
  endtask

  task automatic write_pair(input int user, input logic [63:0] word, input string what);
    expect_write(descriptor_address(user, 0), word[31:0], {what, ", low half"});
    expect_write(descriptor_address(user, 1), word[63:32], {what, ", high half"});
    expect_word(user, word, what);
  endtask

  task automatic run_staging();
    realtime effect;
    realtime reset_end;
    logic [31:0] read_data;
    logic error;
    realtime finish;

    // High half after a core reset alone
    write_pair(5, 64'h1111_2222_3333_4444, "pair before the core reset");
    @(posedge pclk);
    core_reset_pulse(0, 40, effect, reset_end);
    repeat (5) @(posedge pclk);
    expect_refused(descriptor_address(5, 1), 32'hDEAD_BEEF, "high half with no low half after a core reset");
    expect_word(5, 64'h1111_2222_3333_4444, "word after a high half refused after a core reset");
    write_pair(5, 64'h5555_6666_7777_8888, "pair after the refused high half");

    // Second high half after a commit
    expect_refused(descriptor_address(5, 1), 32'hDEAD_BEEF, "second high half after a commit");
    expect_word(5, 64'h5555_6666_7777_8888, "word after a second high half");
    write_pair(5, 64'h9999_AAAA_BBBB_CCCC, "pair after the second high half");

    // Low half kept through an APB reset alone
    expect_write(descriptor_address(5, 0), 32'h0123_4567, "low half before an APB reset");
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    apb_transfer(1'b1, descriptor_address(5, 1), 32'h89AB_CDEF, read_data, error, finish);
    if (error !== 1'b0) fail($sformatf("high half in the first pclk cycle after an APB reset ended with pslverr %b", error));
    expect_word(5, 64'h89AB_CDEF_0123_4567, "word with its low half written before an APB reset");
    write_pair(5, 64'h1357_9BDF_2468_ACE0, "pair after the APB reset");

    // Halves to different words
    expect_write(descriptor_address(5, 0), 32'hFEDC_BA98, "low half to user 5");
    expect_write(descriptor_address(6, 1), 32'h7654_3210, "high half to user 6");
    expect_word(6, 64'h7654_3210_FEDC_BA98, "word of the high half");
    expect_word(5, 64'h1357_9BDF_2468_ACE0, "word of the low half");
    write_pair(6, 64'h0F0F_F0F0_A5A5_5A5A, "pair after halves to different words");
  endtask

  // CORE RESET SWEEP
  // A normal end is allowed where the reset took effect after the access ended or in the last four pclk
  // cycles of the undisturbed access, while the answer may already be crossing back. It is also allowed
  // where the reset was over within three clk cycles of the first access-phase edge, because the bench
  // cannot tell when the request is raised and the core then either takes it as new or refuses it as stale.
  task automatic sweep_core_reset(input string name, input logic write, input logic [11:0] address,
                                  input logic [31:0] data);
    int lengths [4] = '{60, 1, 2, 3};
    logic [31:0] read_data;
    logic error;
    realtime start;
    realtime finish;
    realtime effect;
    realtime reset_end;
    realtime undisturbed;
    int undisturbed_cycles;
    int trials;
    int error_ends;
    int normal_ends;
    bit late;
    bit early;
    string trial;

    // Undisturbed access
    @(posedge pclk);
    start = $realtime;
    apb_transfer(write, address, data, read_data, error, finish);
    undisturbed = finish - start;
    undisturbed_cycles = int'(undisturbed / period_ns);
    if (write ? (error !== 1'b1 || read_data !== '0) : (error !== 1'b0 || read_data !== HW_CONFIG_VALUE)) begin
      fail($sformatf("undisturbed %s ended with pslverr %b prdata %08h", name, error, read_data));
    end
    $display("core_reset %s: undisturbed access ends %0.1f ns after its first edge", name, undisturbed);

    trials = 0;
    error_ends = 0;
    normal_ends = 0;
    foreach (lengths[i]) begin
      for (int k = 0; k <= undisturbed_cycles + 5; k++) begin
        @(posedge pclk);
        start = $realtime;
        fork
          apb_transfer(write, address, data, read_data, error, finish);
          core_reset_pulse(k, lengths[i], effect, reset_end);
        join
        trials++;

        late = (effect - start >= undisturbed - 4.0 * PCLK_PERIOD_NS) || effect > finish;
        early = reset_end - start <= 2.0 * PCLK_PERIOD_NS + 3.0 * period_ns;
        trial = $sformatf("%s with a %0d-cycle core reset at k=%0d (effect %0.1f ns, end %0.1f ns)", name, lengths[i],
                          k, effect - start, reset_end - start);

        // Outcome
        if (error === 1'b1 && read_data === '0 && finish > reset_end) begin
          error_ends++;
        end else if (write && error === 1'b1 && read_data === '0 && late) begin
          normal_ends++;
        end else if (!write && error === 1'b0 && read_data === HW_CONFIG_VALUE && (late || early)) begin
          normal_ends++;
        end else begin
          fail($sformatf("%s ended at %0.1f ns with pslverr %b prdata %08h", trial, finish - start, error, read_data));
        end

        // Handshake free again
        repeat (10) @(posedge pclk);
        expect_read(HW_CONFIG, HW_CONFIG_VALUE, {"HW_CONFIG after ", trial});
        expect_read(SLOT_CONFIG, 32'h0, {"SLOT_CONFIG after ", trial});
      end
    end

    if (write) begin
      $display("core_reset %s: %0d trials, %0d error after the reset, %0d refused undisturbed", name, trials,
               error_ends, normal_ends);
    end else begin
      $display("core_reset %s: %0d trials, %0d error, %0d normal", name, trials, error_ends, normal_ends);
    end
  endtask

  task automatic run_core_reset();
    expect_read(HW_CONFIG, HW_CONFIG_VALUE, "HW_CONFIG after reset");
    expect_read(SLOT_CONFIG, 32'h0, "SLOT_CONFIG after reset");
    sweep_core_reset("HW_CONFIG read", 1'b0, HW_CONFIG, 32'h0);
    sweep_core_reset("SLOT_CONFIG write", 1'b1, SLOT_CONFIG, USER_COUNT_TOO_HIGH);
  endtask

  // SLOT VECTORS
  // Slot 1 of the locked bench's formats run: six format 4 users and a format 3 user of one PRB, then
  // format 3 users of 12 and 15 PRBs and a format 2 user, read as that bench reads them
  localparam string SLOT_VECTORS = "tests/cases/bench/formats";
  localparam int SLOT_INDEX = 1;
  localparam int MAX_SLOTS = 4;
  localparam int SLOT_FIELDS = 14;
  localparam int MAX_DESCRIPTORS = 64;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_LLR_BEATS = 1024;
  localparam int SLOT_DONE_LIMIT = 40000;                     // clk cycles
  localparam int DRAIN_LIMIT = 20000;                         // clk cycles

  logic [127:0] slot_memory [0:MAX_SLOTS*SLOT_FIELDS-1];
  logic [63:0]  descriptor_memory [0:4*MAX_DESCRIPTORS-1];
  logic [255:0] beat_memory [0:3*MAX_BEATS-1];
  logic [35:0]  llr_memory [0:3*MAX_LLR_BEATS-1];
  int user_count;
  int descriptor_first;
  int descriptor_count;
  int beat_first;
  int beat_count;
  int llr_first;
  int llr_count;
  int done_count;

  function automatic int slot_field(int slot, int field);
    return int'(slot_memory[SLOT_FIELDS * slot + field]);
  endfunction

  task automatic load_slot_vectors();
    $readmemh({SLOT_VECTORS, "/slots.hex"}, slot_memory);
    $readmemh({SLOT_VECTORS, "/descriptors.hex"}, descriptor_memory);
    $readmemh({SLOT_VECTORS, "/beats.hex"}, beat_memory);
    $readmemh({SLOT_VECTORS, "/llr.hex"}, llr_memory);
    descriptor_first = 0;
    beat_first = 0;
    llr_first = 0;
    for (int slot = 0; slot < SLOT_INDEX; slot++) begin
      descriptor_first += slot_field(slot, 2);
      beat_first += slot_field(slot, 3);
      llr_first += slot_field(slot, 5);
    end
    user_count = slot_field(SLOT_INDEX, 0);
    descriptor_count = slot_field(SLOT_INDEX, 2);
    beat_count = slot_field(SLOT_INDEX, 3);
    llr_count = slot_field(SLOT_INDEX, 5);
    done_count = user_count - $countones(slot_memory[SLOT_FIELDS * SLOT_INDEX + 10]);

    // Only a slot closed by its own last beat, with nothing sent before ARM, fits the run
    if (slot_field(SLOT_INDEX, 4) != 0 || slot_field(SLOT_INDEX, 11) != 0
        || descriptor_first + descriptor_count > MAX_DESCRIPTORS || beat_first + beat_count > MAX_BEATS
        || llr_first + llr_count > MAX_LLR_BEATS) begin
      fail($sformatf("slot %0d of %s does not fit this run", SLOT_INDEX, SLOT_VECTORS));
      $finish;
    end
  endtask

  // LLR SCOREBOARD
  // Accepted beats are compared in order from llr_next, which a discarded slot sets back to 0
  int llr_next = 0;
  int llr_limit = 0;
  string llr_trial = "";

  function automatic logic [48:0] expected_llr(int beat);
    int line;

    line = 3 * (llr_first + beat);
    return {llr_memory[line][0], llr_memory[line + 1][11:0], llr_memory[line + 2]};
  endfunction

  always @(negedge clk) begin
    if (llr_tvalid === 1'b1 && llr_tready) begin
      if (llr_next >= llr_limit) begin
        fail($sformatf("%s: LLR beat of user %0d field %0d beyond the slot's %0d beats", llr_trial, llr_tuser[6:0],
                       llr_tuser[8:7], llr_limit));
      end else if ({llr_tlast, llr_tuser, llr_tdata} !== expected_llr(llr_next)) begin
        fail($sformatf("%s: LLR beat %0d is last %b user %03h data %09h, expected last %b user %03h data %09h",
                       llr_trial, llr_next, llr_tlast, llr_tuser, llr_tdata, expected_llr(llr_next)[48],
                       expected_llr(llr_next)[47:36], expected_llr(llr_next)[35:0]));
      end
      llr_next <= llr_next + 1;
    end
  end

  // SLOT DRIVER
  logic    error_sample;
  realtime finish_sample;

  function automatic logic [11:0] word_address(int user, int word, int half);
    return DESCRIPTOR_BASE | 12'(user << 4) | 12'(word << 3) | 12'(half << 2);
  endfunction

  // The descriptor SRAM keeps its contents through a core reset, so the table is written once
  task automatic load_descriptors();
    int user;

    for (int i = descriptor_first; i < descriptor_first + descriptor_count; i++) begin
      user = int'(descriptor_memory[4 * i]);
      for (int word = 0; word < 2; word++) begin
        expect_write(word_address(user, word, 0), descriptor_memory[4 * i + 1 + word][31:0], "descriptor low half");
        expect_write(word_address(user, word, 1), descriptor_memory[4 * i + 1 + word][63:32], "descriptor high half");
      end
    end
  endtask

  task automatic arm_slot();
    expect_write(SLOT_CONFIG, {16'h0, 8'(slot_field(SLOT_INDEX, 1)), 8'(user_count)}, "SLOT_CONFIG");
    expect_write(COMMAND, COMMAND_ARM, "ARM");
  endtask

  // Plays every beat, one a cycle, and returns with the beat carrying re_tlast just accepted
  task automatic send_beats();
    for (int i = beat_first; i < beat_first + beat_count; i++) begin
      @(posedge clk);
      #(0.3 * period_ns);
      re_tvalid = 1'b1;
      re_tlast = beat_memory[3 * i][0];
      re_tuser = beat_memory[3 * i + 1][22:0];
      re_tdata = beat_memory[3 * i + 2];
    end
    @(posedge clk);
    #(0.3 * period_ns);
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
  endtask

  // Waits for slot done, clears it, waits for the last LLR beat and reads the user counts
  task automatic finish_slot(output int cycles);
    logic [31:0] status;
    int waits;

    cycles = 0;
    while (irq_slot_done !== 1'b1 && cycles <= SLOT_DONE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (irq_slot_done !== 1'b1) begin
      fail($sformatf("%s: slot done never came", llr_trial));
      $finish;
    end
    expect_read(IRQ_STATUS, 32'h1, {llr_trial, ": IRQ_STATUS at slot done"});
    expect_write(IRQ_STATUS, 32'h1, "IRQ_STATUS clear");

    waits = 0;
    while (llr_next < llr_limit && waits < DRAIN_LIMIT) begin
      @(posedge clk);
      waits++;
    end
    if (llr_next < llr_limit) fail($sformatf("%s: LLR stream stopped at beat %0d of %0d", llr_trial, llr_next, llr_limit));

    @(posedge pclk);
    apb_transfer(1'b0, STATUS, 32'h0, status, error_sample, finish_sample);
    if (status[1:0] != 2'd0 || int'(status[15:8]) != user_count || int'(status[23:16]) != done_count) begin
      fail($sformatf("%s: STATUS %08h after slot done, expected idle with %0d users fetched and %0d done", llr_trial,
                     status, user_count, done_count));
    end
  endtask

  // DE-PRECODER RESET SWEEP
  // A core reset lands every RESET_STEP clk cycles from re_tlast to slot done, and the next slot must
  // match the model bit for bit. The slot opens with one-PRB users, whose symbols go straight to the
  // engine's second pass, so the first symbol after a reset inside a later user's second pass starts
  // from whatever state that pass left.
  localparam int RESET_STEP = 47;
  localparam int RESET_LENGTH = 4;

  task automatic run_deprecoder_reset();
    realtime effect;
    realtime reset_end;
    logic [31:0] read_data;
    int window;
    int cycles;
    int trials;
    int late_done;

    load_slot_vectors();
    load_descriptors();
    expect_write(IRQ_ENABLE, 32'h1, "IRQ_ENABLE");

    // Reference slot
    llr_trial = "reference slot";
    llr_next = 0;
    llr_limit = llr_count;
    arm_slot();
    send_beats();
    finish_slot(window);
    $display("deprecoder_reset: %0d users, %0d beats, %0d LLR beats, slot done %0d clk cycles after re_tlast",
             user_count, beat_count, llr_count, window);

    trials = 0;
    late_done = 0;
    for (int delay = 0; delay < window; delay += RESET_STEP) begin
      // Slot cut by a core reset, whose LLRs must match as far as they come
      llr_trial = $sformatf("slot with a core reset %0d cycles after re_tlast", delay);
      llr_next = 0;
      llr_limit = llr_count;
      arm_slot();
      send_beats();
      core_reset_pulse(delay, RESET_LENGTH, effect, reset_end);
      repeat (10) @(posedge pclk);
      llr_limit = llr_next;
      @(posedge pclk);
      apb_transfer(1'b0, IRQ_STATUS, 32'h0, read_data, error_sample, finish_sample);
      if (read_data[0]) begin
        late_done++;
        expect_write(IRQ_STATUS, 32'h1, "IRQ_STATUS clear");
      end

      // Next slot, whole
      llr_trial = $sformatf("slot after a core reset %0d cycles after re_tlast", delay);
      llr_next = 0;
      llr_limit = llr_count;
      arm_slot();
      send_beats();
      finish_slot(cycles);
      trials++;
      if (failures > 0) break;
    end
    $display("deprecoder_reset: %0d core resets %0d cycles apart, slot done taken before %0d of them", trials,
             RESET_STEP, late_done);
  endtask

  // TEST SELECTION
  string test_name = "staging";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_both();

    case (test_name)
      "staging": run_staging();
      "core_reset": run_core_reset();
      "deprecoder_reset": run_deprecoder_reset();
      default: fail({"no test named ", test_name});
    endcase

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
