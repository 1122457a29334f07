module access_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] HW_CONFIG = 12'h000;
  localparam logic [11:0] SLOT_CONFIG = 12'h004;
  localparam logic [11:0] DESCRIPTOR_BASE = 12'h800;

  localparam logic [31:0] HW_CONFIG_VALUE = 32'h0000_0101;   // one antenna lane, version 1
  localparam logic [31:0] USER_COUNT_TOO_HIGH = 32'd200;

  // LIMITS
  localparam int ACCESS_LIMIT = 200;                          // pclk cycles
  localparam int FAILURE_LIMIT = 40;
  localparam realtime WATCHDOG_NS = 1_000_000.0;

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
  logic         llr_tready = 1'b1;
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

  // TEST SELECTION
  string test_name = "staging";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    reset_both();

    case (test_name)
      "staging": run_staging();
      "core_reset": run_core_reset();
      default: fail({"no test named ", test_name});
    endcase

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
