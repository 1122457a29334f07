// Self-checking top-level testbench of the PUCCH demodulator.
module bluebottle_pucch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // VECTOR LIMITS
  localparam int MAX_SLOTS = 16;
  localparam int SLOT_FIELDS = 14;
  localparam int MAX_DESCRIPTORS = 1024;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_LLR_BEATS = 8192;

  // SLOT RECORD FIELDS
  localparam int SLOT_USER_COUNT = 0;
  localparam int SLOT_NUMBER = 1;
  localparam int SLOT_DESCRIPTORS = 2;
  localparam int SLOT_BEATS = 3;
  localparam int SLOT_PREARM_BEATS = 4;
  localparam int SLOT_LLR_BEATS = 5;
  localparam int SLOT_RES = 6;
  localparam int SLOT_DROP_UNARMED = 7;
  localparam int SLOT_DROP_USER = 8;
  localparam int SLOT_DROP_REGION = 9;
  localparam int SLOT_REJECTED = 10;
  localparam int SLOT_FLAGS = 11;
  localparam int SLOT_SOFT_WORDS = 12;
  localparam int SLOT_MODEL_CYCLES = 13;

  // REGISTER MAP
  localparam logic [11:0] HW_CONFIG = 12'h000;
  localparam logic [11:0] SLOT_CONFIG = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] DROP_UNARMED = 12'h018;
  localparam logic [11:0] DROP_USER = 12'h01C;
  localparam logic [11:0] DROP_REGION = 12'h020;
  localparam logic [11:0] COUNTER_CLEAR = 12'h024;
  localparam logic [11:0] PROCESSING_CYCLES = 12'h028;
  localparam logic [11:0] SOFT_BUFFER_LEVEL = 12'h02C;
  localparam logic [11:0] REJECTED_USERS0 = 12'h030;
  localparam logic [11:0] DESCRIPTOR_BASE = 12'h800;

  localparam logic [31:0] COMMAND_ARM = 32'h1;
  localparam logic [31:0] COMMAND_CLOSE = 32'h2;

  // CLOCKS
  // Inputs change a quarter period after the edge and outputs are sampled at the falling edge,
  // so that no input moves on the edge of the DUT's gated clocks in any simulator
  real period_ns = 1.0;
  real clk_skew_ns = 0.25;
  localparam real PCLK_SKEW_NS = 2.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk_skew_ns = period_ns / 4.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd offset so that its edges wander against clk
  initial begin
    #3.1831;
    forever #5.0 pclk = ~pclk;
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
  logic         llr_tready = 1'b0;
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

  // VECTORS
  string test_name = "registers";
  string vector_path = "tests/cases/bench";
  logic [127:0] slot_memory [0:MAX_SLOTS*SLOT_FIELDS-1];
  logic [63:0]  descriptor_memory [0:MAX_DESCRIPTORS*4-1];
  logic [255:0] beat_memory [0:MAX_BEATS*3-1];
  logic [35:0]  llr_memory [0:MAX_LLR_BEATS*3-1];
  int slot_total = 0;
  int slot_descriptor_first [MAX_SLOTS];
  int slot_beat_first [MAX_SLOTS];
  int slot_llr_first [MAX_SLOTS];

  function automatic int slot_field(int slot, int field);
    return int'(slot_memory[slot * SLOT_FIELDS + field]);
  endfunction

  function automatic logic [127:0] slot_rejected(int slot);
    return slot_memory[slot * SLOT_FIELDS + SLOT_REJECTED];
  endfunction

  task automatic load_vectors();
    string folder;
    int descriptor_position;
    int beat_position;
    int llr_position;

    folder = {vector_path, "/", test_name};
    for (int i = 0; i < MAX_SLOTS * SLOT_FIELDS; i++) slot_memory[i] = '1;
    $readmemh({folder, "/slots.hex"}, slot_memory);
    $readmemh({folder, "/descriptors.hex"}, descriptor_memory);
    $readmemh({folder, "/beats.hex"}, beat_memory);
    $readmemh({folder, "/llr.hex"}, llr_memory);

    // Slot ranges
    descriptor_position = 0;
    beat_position = 0;
    llr_position = 0;
    slot_total = 0;
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      if (slot_memory[slot * SLOT_FIELDS] === '1) break;
      slot_descriptor_first[slot] = descriptor_position;
      slot_beat_first[slot] = beat_position;
      slot_llr_first[slot] = llr_position;
      descriptor_position += slot_field(slot, SLOT_DESCRIPTORS);
      beat_position += slot_field(slot, SLOT_BEATS);
      llr_position += slot_field(slot, SLOT_LLR_BEATS);
      slot_total++;
    end
    $display("vectors %s: %0d slots, %0d descriptors, %0d beats, %0d LLR beats",
             folder, slot_total, descriptor_position, beat_position, llr_position);
  endtask

  // FAILURE
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // RESET MIRRORS
  // Copies of the pin synchronizers, so that the ports can be judged from the pins' edges
  logic core_mirror_first = 1'b0;
  logic core_mirror_second = 1'b0;
  logic apb_mirror_first = 1'b0;
  logic apb_mirror_second = 1'b0;
  bit   port_checks = 1'b0;

  always @(posedge clk) begin
    core_mirror_first <= rst_n;
    core_mirror_second <= core_mirror_first;
  end

  always @(posedge pclk) begin
    apb_mirror_first <= presetn;
    apb_mirror_second <= apb_mirror_first;
  end

  // CORE PORT CHECKS
  logic        llr_waiting = 1'b0;
  logic [48:0] llr_waiting_beat = '0;

  always @(negedge clk) begin
    if (port_checks) begin
      if (re_tready !== core_mirror_second) begin
        fail($sformatf("re_tready is %b with the core %s reset", re_tready,
                       core_mirror_second ? "out of" : "in"));
      end
      if (llr_tvalid !== 1'b0 && llr_tvalid !== 1'b1) begin
        fail("llr_tvalid unknown");
      end
      if (!core_mirror_second && llr_tvalid !== 1'b0) begin
        fail("llr_tvalid high with the core in reset");
      end
      if (llr_waiting && core_mirror_second) begin
        if (!llr_tvalid) begin
          fail("llr_tvalid withdrawn before the transfer");
        end else if ({llr_tlast, llr_tuser, llr_tdata} !== llr_waiting_beat) begin
          fail("LLR beat changed before the transfer");
        end
      end
    end
    llr_waiting <= llr_tvalid === 1'b1 && !llr_tready && core_mirror_second;
    llr_waiting_beat <= {llr_tlast, llr_tuser, llr_tdata};
  end

  // APB PORT CHECKS
  always @(negedge pclk) begin
    if (port_checks) begin
      if (irq_slot_done !== 1'b0 && irq_slot_done !== 1'b1) begin
        fail("irq_slot_done unknown");
      end
      if (!apb_mirror_second && apb_pready !== 1'b0) begin
        fail("apb_pready high with the APB side in reset");
      end
      if (!apb_mirror_second && irq_slot_done !== 1'b0) begin
        fail("irq_slot_done high with the APB side in reset");
      end
    end
  end

  // INTERRUPT COUNT
  // Rises count only from the first release of the APB reset on, because a
  // netlist that starts from all ones holds irq_slot_done high until reset.
  logic    irq_previous = 1'b0;
  int      irq_rises = 0;
  realtime irq_time = 0;
  bit      apb_released = 1'b0;

  always @(negedge pclk) begin
    if (apb_mirror_second) begin
      apb_released <= 1'b1;
    end
    irq_previous <= irq_slot_done === 1'b1;
    if (apb_released && irq_slot_done === 1'b1 && !irq_previous) begin
      irq_rises <= irq_rises + 1;
      irq_time <= $realtime;
    end
  end

  // LLR SINK
  int sink_ready_percent = 100;

  initial begin
    forever begin
      @(posedge clk);
      #(clk_skew_ns);
      llr_tready = $urandom_range(99) < sink_ready_percent;
    end
  end

  // SCOREBOARD
  // Beats are compared in order against llr_memory from llr_next up to llr_limit
  int llr_next = 0;
  int llr_limit = 0;
  int llr_mismatches = 0;
  int mismatch_limit = 1;

  // FIELD CHECK
  // Some runs also follow the fields that the descriptors call for: the first part takes
  // part1_bits (whole modulation symbols in formats 3 and 4) and the second part the rest of E_tot
  bit   field_check = 1'b0;
  int   field_user [$];
  int   field_tag [$];
  int   field_count [$];
  int   field_sent = 0;

  function automatic int coded_bits(logic [63:0] word0);
    int format;
    int prbs;
    int symbols;
    int dmrs;
    int per_symbol;

    format = int'(word0[1:0]);
    prbs = int'(word0[15:11]);
    symbols = int'(word0[23:20]);
    if (format == 0) return 16 * prbs * symbols;
    if (symbols == 4) dmrs = word0[24] ? 2 : 1;
    else if (symbols >= 10 && word0[34]) dmrs = 4;
    else dmrs = 2;
    if (format == 1) per_symbol = word0[35] ? 12 * prbs : 24 * prbs;
    else per_symbol = (word0[35] ? 12 : 24) / (word0[36] ? 4 : 2);
    return per_symbol * (symbols - dmrs);
  endfunction

  task automatic expect_fields(input int slot);
    logic [127:0] rejected;
    logic [63:0] word0;
    logic [63:0] word1;
    int user;
    int total;
    int first;

    rejected = slot_rejected(slot);
    for (int i = slot_descriptor_first[slot]; i < slot_descriptor_first[slot] + slot_field(slot, SLOT_DESCRIPTORS); i++) begin
      user = int'(descriptor_memory[4 * i]);
      word1 = descriptor_memory[4 * i + 2];
      word0 = descriptor_memory[4 * i + 3];
      if (user >= slot_field(slot, SLOT_USER_COUNT) || rejected[user]) continue;
      total = coded_bits(word0);
      first = int'(word1[54:42]);
      if (word0[1:0] != 2'd0 && !word0[35]) first -= first % 2;
      if (first > 0) begin
        field_user.push_back(user);
        field_tag.push_back(word1[55] ? 0 : 1);
        field_count.push_back(first);
      end
      if (total > first) begin
        field_user.push_back(user);
        field_tag.push_back(2);
        field_count.push_back(total - first);
      end
    end
  endtask

  task automatic check_field_beat();
    int valid;

    if (field_check) begin
      valid = int'(llr_tuser[11:9]);
      if (field_user.size() == 0) begin
        fail($sformatf("LLR beat of user %0d field %0d beyond the fields of the descriptors", llr_tuser[6:0],
                       llr_tuser[8:7]));
      end else if (int'(llr_tuser[6:0]) != field_user[0] || int'(llr_tuser[8:7]) != field_tag[0]) begin
        fail($sformatf("LLR beat of user %0d field %0d where user %0d field %0d is due", llr_tuser[6:0],
                       llr_tuser[8:7], field_user[0], field_tag[0]));
      end else if (valid < 1 || valid > 6 || (!llr_tlast && valid != 6)) begin
        fail($sformatf("user %0d field %0d: a beat with %0d valid LLRs, last %b", field_user[0], field_tag[0],
                       valid, llr_tlast));
      end else if (field_sent + valid > field_count[0] || (llr_tlast && field_sent + valid != field_count[0])) begin
        fail($sformatf("user %0d field %0d: %0d LLRs sent against a header count of %0d", field_user[0],
                       field_tag[0], field_sent + valid, field_count[0]));
      end else if (llr_tlast) begin
        void'(field_user.pop_front());
        void'(field_tag.pop_front());
        void'(field_count.pop_front());
        field_sent = 0;
      end else begin
        field_sent += valid;
      end
    end
  endtask

  always @(negedge clk) begin
    logic [35:0] expected_data;
    logic [11:0] expected_user;
    logic        expected_last;

    if (port_checks && llr_tvalid === 1'b1 && llr_tready) begin
      check_field_beat();
      if (llr_next >= llr_limit) begin
        fail($sformatf("unexpected LLR beat user %0d field %0d", llr_tuser[6:0], llr_tuser[8:7]));
      end else begin
        expected_last = llr_memory[3 * llr_next][0];
        expected_user = llr_memory[3 * llr_next + 1][11:0];
        expected_data = llr_memory[3 * llr_next + 2];
        if (llr_tdata !== expected_data || llr_tuser !== expected_user || llr_tlast !== expected_last) begin
          $display("LLR beat %0d: got last %b user %03h data %09h, expected last %b user %03h data %09h",
                   llr_next, llr_tlast, llr_tuser, llr_tdata, expected_last, expected_user, expected_data);
          llr_mismatches++;
          if (llr_mismatches >= mismatch_limit) begin
            fail($sformatf("LLR beat %0d differs (user %0d field %0d)", llr_next,
                           expected_user[6:0], expected_user[8:7]));
          end
        end
      end
      llr_next <= llr_next + 1;
    end
  end

  task automatic wait_llr_drained(input int timeout_cycles);
    int cycles;

    cycles = 0;
    while (llr_next < llr_limit) begin
      @(posedge clk);
      cycles++;
      if (cycles > timeout_cycles) begin
        fail($sformatf("LLR stream stopped at beat %0d of %0d", llr_next, llr_limit));
      end
    end
  endtask

  // APB DRIVER
  realtime apb_start_time = 0;
  realtime apb_ready_time = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int cycles;

    @(posedge pclk);
    #(PCLK_SKEW_NS);
    apb_psel = 1'b1;
    apb_start_time = $realtime;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(PCLK_SKEW_NS);
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(negedge pclk);
      apb_ready_time = $realtime;
      if (apb_pready === 1'b1) break;
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("APB access to %03h never ended", address));
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(PCLK_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (error === 1'b1 && !write && read_data !== '0) begin
      fail($sformatf("read of %03h ended in error with data %08h", address, read_data));
    end
    if (error !== 1'b0 && error !== 1'b1) begin
      fail($sformatf("apb_pslverr unknown at %03h", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;

    apb_access(1'b1, address, data, read_data, error);
    if (error) fail($sformatf("write of %08h to %03h refused", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    apb_access(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("read of %03h refused", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;

    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %08h from %03h, expected %08h under mask %08h", what, data, address,
                     expected, mask));
    end
  endtask

  task automatic expect_refused(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input string what);
    logic [31:0] read_data;
    logic error;

    apb_access(write, address, data, read_data, error);
    if (!error) fail($sformatf("%s: access to %03h was not refused", what, address));
  endtask

  // DESCRIPTORS
  function automatic logic [11:0] descriptor_address(int user, int word, int half);
    return DESCRIPTOR_BASE + 12'((2 * user + word) * 8 + half * 4);
  endfunction

  task automatic write_descriptor(input int user, input logic [63:0] word0, input logic [63:0] word1);
    apb_write(descriptor_address(user, 0, 0), word0[31:0]);
    apb_write(descriptor_address(user, 0, 1), word0[63:32]);
    apb_write(descriptor_address(user, 1, 0), word1[31:0]);
    apb_write(descriptor_address(user, 1, 1), word1[63:32]);
  endtask

  // Returns 0 when any half was refused, so that the caller can try again later
  task automatic try_descriptor(input int user, input logic [63:0] word0, input logic [63:0] word1,
                                output bit accepted);
    logic [31:0] read_data;
    logic error;

    accepted = 1'b0;
    apb_access(1'b1, descriptor_address(user, 0, 0), word0[31:0], read_data, error);
    if (error) return;
    apb_access(1'b1, descriptor_address(user, 0, 1), word0[63:32], read_data, error);
    if (error) return;
    apb_access(1'b1, descriptor_address(user, 1, 0), word1[31:0], read_data, error);
    if (error) return;
    apb_access(1'b1, descriptor_address(user, 1, 1), word1[63:32], read_data, error);
    if (error) return;
    accepted = 1'b1;
  endtask

  task automatic check_descriptor(input int index);
    int user;
    logic [63:0] word0;
    logic [63:0] word1;

    user = int'(descriptor_memory[4 * index]);
    word1 = descriptor_memory[4 * index + 2];
    word0 = descriptor_memory[4 * index + 3];
    expect_read(descriptor_address(user, 0, 0), '1, word0[31:0], $sformatf("user %0d word 0 low", user));
    expect_read(descriptor_address(user, 0, 1), '1, word0[63:32], $sformatf("user %0d word 0 high", user));
    expect_read(descriptor_address(user, 1, 0), '1, word1[31:0], $sformatf("user %0d word 1 low", user));
    expect_read(descriptor_address(user, 1, 1), '1, word1[63:32], $sformatf("user %0d word 1 high", user));
  endtask

  task automatic load_slot(input int slot);
    int first;

    first = slot_descriptor_first[slot];
    for (int i = first; i < first + slot_field(slot, SLOT_DESCRIPTORS); i++) begin
      write_descriptor(int'(descriptor_memory[4 * i]), descriptor_memory[4 * i + 1], descriptor_memory[4 * i + 2]);
    end
    apb_write(SLOT_CONFIG, {16'h0, 8'(slot_field(slot, SLOT_NUMBER)), 8'(slot_field(slot, SLOT_USER_COUNT))});
  endtask

  // RE SOURCE
  // The front end cannot stall, so a beat offered while the core is in reset is lost
  int source_gap_percent = 0;
  bit source_stop = 1'b0;
  realtime first_beat_time = 0;
  realtime last_beat_time = 0;

  task automatic send_beats(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      if (source_stop) break;
      while ($urandom_range(99) < source_gap_percent) begin
        @(posedge clk);
        #(clk_skew_ns);
        re_tvalid = 1'b0;
      end
      @(posedge clk);
      #(clk_skew_ns);
      if (i == first) first_beat_time = $realtime;
      last_beat_time = $realtime;
      re_tvalid = 1'b1;
      re_tlast = beat_memory[3 * i][0];
      re_tuser = beat_memory[3 * i + 1][22:0];
      re_tdata = beat_memory[3 * i + 2];
    end
    @(posedge clk);
    #(clk_skew_ns);
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
  endtask

  task automatic send_closing_beat();
    @(posedge clk);
    #(clk_skew_ns);
    re_tvalid = 1'b1;
    re_tlast = 1'b1;
    re_tuser = '0;
    last_beat_time = $realtime;
    @(posedge clk);
    #(clk_skew_ns);
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
  endtask

  // SLOT DONE
  task automatic wait_irq(input int timeout_cycles);
    int cycles;

    cycles = 0;
    while (irq_slot_done !== 1'b1) begin
      @(posedge pclk);
      cycles++;
      if (cycles > timeout_cycles) fail("slot done interrupt never came");
    end
  endtask

  task automatic take_slot_done(input int timeout_cycles);
    wait_irq(timeout_cycles);
    expect_read(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS at the interrupt");
    apb_write(IRQ_STATUS, 32'h1);
    repeat (2) @(posedge pclk);
    if (irq_slot_done !== 1'b0) fail("irq_slot_done stayed high after the clear");
    expect_read(IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS after the clear");
  endtask

  // SLOT OUTCOME
  longint processing_total = 0;
  longint re_total = 0;
  localparam int SCHEDULE_MARGIN_PERCENT = 5;
  bit schedule_check = 1'b0;

  task automatic expect_users(input int fetched, input int done, input string what);
    logic [31:0] status;

    apb_read(STATUS, status);
    if (int'(status[15:8]) != fetched || int'(status[23:16]) != done) begin
      fail($sformatf("%s: STATUS gives %0d users fetched and %0d done, expected %0d and %0d", what, status[15:8],
                     status[23:16], fetched, done));
    end
  endtask

  task automatic check_slot_outcome(input int slot, input bit timed = 1'b1);
    logic [127:0] rejected;
    logic [31:0] cycles;
    real slack_ns;

    expect_read(STATUS, 32'h3, 32'h0, "slot state after slot done");
    expect_users(slot_field(slot, SLOT_USER_COUNT), slot_field(slot, SLOT_USER_COUNT) - $countones(slot_rejected(slot)),
                 $sformatf("slot %0d done", slot));
    expect_read(DROP_UNARMED, 32'hFFFF, 32'(slot_field(slot, SLOT_DROP_UNARMED)), "DROP_UNARMED");
    expect_read(DROP_USER, 32'hFFFF, 32'(slot_field(slot, SLOT_DROP_USER)), "DROP_USER");
    expect_read(DROP_REGION, 32'hFFFF, 32'(slot_field(slot, SLOT_DROP_REGION)), "DROP_REGION");
    rejected = slot_rejected(slot);
    for (int i = 0; i < 4; i++) begin
      expect_read(REJECTED_USERS0 + 12'(4 * i), '1, rejected[32 * i +: 32], $sformatf("REJECTED_USERS%0d", i));
    end
    apb_read(PROCESSING_CYCLES, cycles);
    if (cycles == 0) fail("PROCESSING_CYCLES is zero after a slot");

    // The count must fit between re_tlast and the interrupt, which trails slot done by the synchronizer
    if (timed && slot_field(slot, SLOT_FLAGS) % 2 == 0) begin
      slack_ns = irq_time - last_beat_time - real'(cycles) * period_ns;
      if (slack_ns < 0.0 || slack_ns > 100.0) begin
        fail($sformatf("PROCESSING_CYCLES %0d against %0.0f ns from re_tlast to the interrupt", cycles,
                       irq_time - last_beat_time));
      end
      $display("slot %0d: interrupt %0.0f ns after the counted cycles", slot, slack_ns);
    end
    if (schedule_check) begin
      if (100 * longint'(cycles) > longint'(100 + SCHEDULE_MARGIN_PERCENT) * slot_field(slot, SLOT_MODEL_CYCLES)) begin
        fail($sformatf("slot %0d took %0d processing cycles, more than %0d%% above the schedule model's %0d", slot,
                       cycles, SCHEDULE_MARGIN_PERCENT, slot_field(slot, SLOT_MODEL_CYCLES)));
      end
      $display("slot %0d: schedule model %0d cycles", slot, slot_field(slot, SLOT_MODEL_CYCLES));
    end
    processing_total += longint'(cycles);
    re_total += longint'(slot_field(slot, SLOT_RES));
    $display("slot %0d: %0d users, %0d REs, %0d processing cycles", slot, slot_field(slot, SLOT_USER_COUNT),
             slot_field(slot, SLOT_RES), cycles);
  endtask

  // One slot from counter clear to slot done; the LLRs drain behind it
  task automatic run_slot(input int slot);
    int first;
    int prearm;

    first = slot_beat_first[slot];
    prearm = slot_field(slot, SLOT_PREARM_BEATS);
    apb_write(COUNTER_CLEAR, 32'h1);
    load_slot(slot);
    if (prearm > 0) send_beats(first, prearm);
    apb_write(COMMAND, COMMAND_ARM);
    llr_limit = slot_llr_first[slot] + slot_field(slot, SLOT_LLR_BEATS);
    send_beats(first + prearm, slot_field(slot, SLOT_BEATS) - prearm);
    // CLOSE right behind the last beat
    if (slot_field(slot, SLOT_FLAGS) % 2 == 1) begin
      apb_write(COMMAND, COMMAND_CLOSE);
    end
    take_slot_done(100000);
    check_slot_outcome(slot);
  endtask

  // RESET SEQUENCES
  task automatic reset_both();
    port_checks = 1'b0;
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    port_checks = 1'b1;
  endtask

  task automatic check_core_cleared(input string when);
    expect_read(SLOT_CONFIG, '1, 32'h0, {when, ": SLOT_CONFIG"});
    expect_read(STATUS, 32'h3, 32'h0, {when, ": slot state"});
    expect_read(DROP_UNARMED, 32'hFFFF, 32'h0, {when, ": DROP_UNARMED"});
    expect_read(DROP_USER, 32'hFFFF, 32'h0, {when, ": DROP_USER"});
    expect_read(DROP_REGION, 32'hFFFF, 32'h0, {when, ": DROP_REGION"});
    expect_read(PROCESSING_CYCLES, '1, 32'h0, {when, ": PROCESSING_CYCLES"});
    expect_read(SOFT_BUFFER_LEVEL, 32'hFFF, 32'h0, {when, ": SOFT_BUFFER_LEVEL"});
    for (int i = 0; i < 4; i++) begin
      expect_read(REJECTED_USERS0 + 12'(4 * i), '1, 32'h0, {when, ": rejected users"});
    end
  endtask

  // RUN: REGISTERS
  localparam int EMPTY_SLOT_CYCLES = 16;

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    int lanes;

    // Values out of reset
    apb_read(HW_CONFIG, data);
    lanes = int'(data[1:0]);
    if (lanes != 1 && lanes != 2) fail($sformatf("HW_CONFIG gives %0d antenna lanes", lanes));
    if (data[15:8] !== 8'd1) fail($sformatf("HW_CONFIG version %0d", data[15:8]));
    check_core_cleared("after reset");
    expect_read(IRQ_STATUS, 32'h1, 32'h0, "IRQ_STATUS after reset");
    expect_read(IRQ_ENABLE, 32'h1, 32'h0, "IRQ_ENABLE after reset");
    if (irq_slot_done !== 1'b0) fail("irq_slot_done high after reset");

    // Read and write registers
    apb_write(SLOT_CONFIG, 32'h0000_5A80);
    expect_read(SLOT_CONFIG, 32'hFFFF, 32'h0000_5A80, "SLOT_CONFIG written");
    apb_write(SLOT_CONFIG, 32'h0000_A501);
    expect_read(SLOT_CONFIG, 32'hFFFF, 32'h0000_A501, "SLOT_CONFIG rewritten");
    apb_write(IRQ_ENABLE, 32'h1);
    expect_read(IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE written");
    expect_refused(1'b1, SLOT_CONFIG, 32'h0000_3381, "SLOT_CONFIG with 129 users");
    expect_refused(1'b1, SLOT_CONFIG, 32'h0000_33FF, "SLOT_CONFIG with 255 users");
    expect_read(SLOT_CONFIG, '1, 32'h0000_A501, "SLOT_CONFIG after counts above 128");
    apb_write(COMMAND, 32'h0);
    expect_read(STATUS, 32'h3, 32'h0, "state after a zero command");
    apb_write(COMMAND, COMMAND_CLOSE);
    expect_read(STATUS, 32'h3, 32'h0, "state after CLOSE while idle");

    // Unmapped addresses
    expect_refused(1'b0, 12'h040, 32'h0, "read of 0x040");
    expect_refused(1'b1, 12'h040, 32'hFFFF_FFFF, "write to 0x040");
    expect_refused(1'b0, 12'h7FC, 32'h0, "read of 0x7FC");
    expect_refused(1'b1, 12'h400, 32'h1, "write to 0x400");
    expect_read(SLOT_CONFIG, 32'hFFFF, 32'h0000_A501, "SLOT_CONFIG after unmapped writes");

    // Descriptor write, range check and read back
    for (int i = 0; i < slot_field(0, SLOT_DESCRIPTORS); i++) begin
      write_descriptor(int'(descriptor_memory[4 * i]), descriptor_memory[4 * i + 1], descriptor_memory[4 * i + 2]);
    end
    for (int i = 0; i < slot_field(0, SLOT_DESCRIPTORS); i++) begin
      check_descriptor(i);
    end

    // A low half alone changes nothing that can be read
    apb_write(descriptor_address(0, 0, 0), 32'hFFFF_FFFF);
    check_descriptor(0);
    write_descriptor(int'(descriptor_memory[0]), descriptor_memory[1], descriptor_memory[2]);
    check_descriptor(0);

    // One staging register for every word: the last low half goes with the next high half
    apb_write(descriptor_address(0, 1, 0), 32'h1234_5678);
    apb_write(descriptor_address(0, 0, 0), 32'h0BAD_F00D);
    check_descriptor(0);
    apb_write(descriptor_address(100, 1, 1), 32'h9ABC_DEF0);
    expect_read(descriptor_address(100, 1, 0), '1, 32'h0BAD_F00D, "user 100 word 1 low from the staging register");
    expect_read(descriptor_address(100, 1, 1), '1, 32'h9ABC_DEF0, "user 100 word 1 high");
    check_descriptor(0);

    // Unarmed beats, up to saturation of the counter
    apb_write(COUNTER_CLEAR, 32'h1);
    send_beats(0, 3);
    repeat (10) @(posedge clk);
    expect_read(DROP_UNARMED, 32'hFFFF, 32'd3, "DROP_UNARMED after three beats");
    expect_read(DROP_USER, 32'hFFFF, 32'd0, "DROP_USER after unarmed beats");
    @(posedge clk);
    #(clk_skew_ns);
    re_tvalid = 1'b1;
    re_tlast = 1'b0;
    repeat (65540) @(posedge clk);
    #(clk_skew_ns);
    re_tvalid = 1'b0;
    repeat (10) @(posedge clk);
    expect_read(DROP_UNARMED, 32'hFFFF, 32'hFFFF, "DROP_UNARMED saturated");
    apb_write(COUNTER_CLEAR, 32'h0);
    expect_read(DROP_UNARMED, 32'hFFFF, 32'hFFFF, "DROP_UNARMED after a zero clear");
    apb_write(COUNTER_CLEAR, 32'h1);
    expect_read(DROP_UNARMED, 32'hFFFF, 32'h0, "DROP_UNARMED cleared");

    // A slot whose only user was rejected by the range check
    // The unarmed beats above left the stream open, and ARM is refused until it is closed
    apb_write(COMMAND, COMMAND_CLOSE);
    load_slot(0);
    apb_write(IRQ_ENABLE, 32'h0);
    apb_write(COMMAND, COMMAND_ARM);
    expect_read(STATUS, 32'h3, 32'h1, "state after ARM");
    expect_refused(1'b1, SLOT_CONFIG, 32'h0000_0002, "SLOT_CONFIG while ingesting");
    expect_read(SLOT_CONFIG, 32'hFF, 32'(slot_field(0, SLOT_USER_COUNT)), "SLOT_CONFIG after a refused write");
    expect_refused(1'b1, COMMAND, COMMAND_ARM, "ARM while ingesting");
    expect_refused(1'b1, descriptor_address(0, 0, 0), 32'h0, "descriptor write while ingesting");
    expect_refused(1'b0, descriptor_address(0, 0, 0), 32'h0, "descriptor read while ingesting");
    apb_write(COUNTER_CLEAR, 32'h1);
    send_beats(0, slot_field(0, SLOT_BEATS) - 1);
    repeat (10) @(posedge clk);
    expect_read(DROP_USER, 32'hFFFF, 32'(slot_field(0, SLOT_BEATS) - 1), "DROP_USER for a rejected user");
    expect_read(DROP_UNARMED, 32'hFFFF, 32'h0, "DROP_UNARMED while ingesting");

    // The same user's beats up to saturation; none carries re_tlast
    @(posedge clk);
    #(clk_skew_ns);
    re_tvalid = 1'b1;
    repeat (65540) @(posedge clk);
    #(clk_skew_ns);
    re_tvalid = 1'b0;
    repeat (10) @(posedge clk);
    expect_read(DROP_USER, 32'hFFFF, 32'hFFFF, "DROP_USER saturated");
    expect_read(STATUS, 32'h3, 32'h1, "state after beats without re_tlast");
    apb_write(COUNTER_CLEAR, 32'h1);
    expect_read(DROP_USER, 32'hFFFF, 32'h0, "DROP_USER cleared");
    apb_write(COMMAND, COMMAND_CLOSE);

    // Slot done with the interrupt masked, then unmasked
    repeat (4000) @(posedge clk);
    if (irq_slot_done !== 1'b0) fail("irq_slot_done high while masked");
    expect_read(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after a closed slot");
    expect_read(STATUS, 32'h3, 32'h0, "state after slot done");
    expect_read(REJECTED_USERS0, '1, 32'h1, "rejected user 0");
    expect_users(1, 0, "slot of one rejected user");
    check_read_only();
    apb_write(IRQ_STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after writing 0");
    apb_write(IRQ_ENABLE, 32'h1);
    repeat (2) @(posedge pclk);
    if (irq_slot_done !== 1'b1) fail("irq_slot_done low with status and enable set");
    apb_write(IRQ_STATUS, 32'h1);
    repeat (2) @(posedge pclk);
    if (irq_slot_done !== 1'b0) fail("irq_slot_done high after the clear");

    // ARM and CLOSE in one write; ARM clears the rejected bits first
    apb_write(COMMAND, COMMAND_ARM | COMMAND_CLOSE);
    take_slot_done(2000);
    expect_read(REJECTED_USERS0, '1, 32'h1, "rejected user 0 after ARM and CLOSE");
    apb_access(1'b1, SLOT_CONFIG, 32'h0000_0300, read_data, error);
    if (error) fail("SLOT_CONFIG refused after slot done");
    expect_read(SLOT_CONFIG, 32'hFFFF, 32'h0000_0300, "SLOT_CONFIG after slot done");

    // ARM with no users: the closing beat ends the slot at once
    apb_write(COUNTER_CLEAR, 32'h1);
    apb_write(COMMAND, COMMAND_ARM);
    expect_status(2'd1, 1'b0, "ingest with no users");
    expect_read(REJECTED_USERS0, '1, 32'h0, "rejected users cleared by ARM");
    send_closing_beat();
    take_slot_done(2000);
    expect_read(STATUS, 32'h7, 32'h0, "state after a slot of no users");
    expect_users(0, 0, "slot of no users");
    expect_read(DROP_USER, 32'hFFFF, 32'h1, "closing beat of a slot with no users");
    expect_read(DROP_UNARMED, 32'hFFFF, 32'h0, "DROP_UNARMED in a slot with no users");
    apb_read(PROCESSING_CYCLES, data);
    $display("slot of no users: %0d processing cycles, interrupt %0.0f ns after the closing beat", data,
             irq_time - last_beat_time);
    if (data == 0 || data > EMPTY_SLOT_CYCLES) begin
      fail($sformatf("slot of no users took %0d processing cycles", data));
    end
    if (irq_rises != 3) fail($sformatf("%0d interrupts instead of 3", irq_rises));
  endtask

  // Every read-only register refuses a write of its complement and keeps its value
  task automatic check_read_only();
    logic [11:0] addresses [11] = '{HW_CONFIG, STATUS, DROP_UNARMED, DROP_USER, DROP_REGION, PROCESSING_CYCLES,
                                    SOFT_BUFFER_LEVEL, REJECTED_USERS0, REJECTED_USERS0 + 12'h4,
                                    REJECTED_USERS0 + 12'h8, REJECTED_USERS0 + 12'hC};
    logic [31:0] value;

    foreach (addresses[i]) begin
      apb_read(addresses[i], value);
      expect_refused(1'b1, addresses[i], ~value, $sformatf("write to read-only %03h", addresses[i]));
      expect_read(addresses[i], '1, value, "read-only register after a refused write");
    end
  endtask

  // RUN: SLOTS IN SEQUENCE
  task automatic run_slots();
    apb_write(IRQ_ENABLE, 32'h1);
    for (int slot = 0; slot < slot_total; slot++) begin
      run_slot(slot);
    end
    wait_llr_drained(200000);
    repeat (200) @(posedge clk);
    expect_read(SOFT_BUFFER_LEVEL, 32'hFFF, 32'h0, "SOFT_BUFFER_LEVEL after the drain");
    if (irq_rises != slot_total) fail($sformatf("%0d interrupts for %0d slots", irq_rises, slot_total));
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    logic [31:0] data;
    int lanes;
    real rate;

    apb_read(HW_CONFIG, data);
    lanes = int'(data[1:0]);
    sink_ready_percent = 100;
    // The schedule model's figures are for one antenna lane
    schedule_check = lanes == 1;
    run_slots();
    rate = 100.0 * (4.0 / lanes) * real'(re_total) / real'(processing_total);
    $display("FIGURE sustained_rate_pct %0.1f", rate);
    $display("FIGURE cycles %0d", processing_total);
  endtask

  // A first beat that ends its field also takes the next field's header out of the level,
  // because the output stage takes a header without waiting for llr_tready
  task automatic check_held_level(input int slot, output logic [31:0] level);
    int waited;
    int words;
    int expected;
    logic first_last;

    waited = 0;
    while (llr_tvalid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail($sformatf("no LLR beat offered with slot %0d held", slot));
    end

    // Expected level from the model's beats
    words = slot_field(slot, SLOT_SOFT_WORDS);
    first_last = llr_memory[3 * slot_llr_first[slot]][0];
    expected = words - 2;
    if (first_last && words > 2) expected--;

    apb_read(SOFT_BUFFER_LEVEL, level);
    $display("slot %0d held: SOFT_BUFFER_LEVEL %0d of %0d words, first beat last %b", slot, level[11:0], words,
             first_last);
    if (int'(level[11:0]) != expected) begin
      fail($sformatf("SOFT_BUFFER_LEVEL %0d with %0d words held and a beat offered, %0d expected", level[11:0],
                     words, expected));
    end
  endtask

  // RUN: LLR BACKPRESSURE
  // The first slot's LLRs are held in the soft buffer while the second slot is armed and processed
  task automatic run_backpressure();
    logic [31:0] first_level;
    logic [31:0] level;

    apb_write(IRQ_ENABLE, 32'h1);
    sink_ready_percent = 0;
    run_slot(0);
    repeat (100) @(posedge clk);
    check_held_level(0, first_level);
    run_slot(1);
    repeat (100) @(posedge clk);
    apb_read(SOFT_BUFFER_LEVEL, level);
    if (level[11:0] - first_level[11:0] != 12'(slot_field(1, SLOT_SOFT_WORDS))) begin
      fail($sformatf("SOFT_BUFFER_LEVEL rose by %0d for a slot of %0d words", level[11:0] - first_level[11:0],
                     slot_field(1, SLOT_SOFT_WORDS)));
    end
    if (llr_next != 0) fail("LLR beats left while llr_tready was low");
    sink_ready_percent = 40;
    wait_llr_drained(200000);
    repeat (200) @(posedge clk);
    expect_read(SOFT_BUFFER_LEVEL, 32'hFFF, 32'h0, "SOFT_BUFFER_LEVEL after the drain");
  endtask

  // RUN: BACK-TO-BACK SLOTS
  // Two pclk cycles above the stated 130 ns, for the phase of slot done against pclk
  // and for sampling apb_pready on the falling edge
  localparam real REARM_LIMIT_NS = 150.0;

  // The next table is written during processing wherever the block accepts it, and armed at slot done
  task automatic run_back_to_back();
    int next_user;
    int retries;
    bit accepted;
    int first;
    logic [31:0] status;
    logic [31:0] cycles;
    realtime previous_last_beat;
    int previous;
    int last;
    real slack_ns;
    real gap_ns;
    real access_ns;

    apb_write(IRQ_ENABLE, 32'h1);
    sink_ready_percent = 70;
    for (int slot = 0; slot + 1 < slot_total; slot++) begin
      apb_write(COUNTER_CLEAR, 32'h1);
      if (slot == 0) load_slot(0);
      apb_write(COMMAND, COMMAND_ARM);
      llr_limit = slot_llr_first[slot] + slot_field(slot, SLOT_LLR_BEATS);
      fork
        send_beats(slot_beat_first[slot], slot_field(slot, SLOT_BEATS));
        // A long slot is still ingesting when this write arrives
        if (slot_field(slot, SLOT_BEATS) >= 300) begin
          expect_refused(1'b1, descriptor_address(0, 0, 0), 32'h0, "descriptor write while ingesting");
        end
      join

      if (slot > 0) begin
        $display("slot %0d: first beat %0.0f ns after the previous re_tlast", slot, first_beat_time - previous_last_beat);
      end
      previous_last_beat = last_beat_time;

      // Refused while processing, in a slot long enough to be still processing
      apb_read(STATUS, status);
      if (status[1:0] == 2'd2 && slot_field(slot, SLOT_BEATS) >= 300) begin
        expect_refused(1'b0, descriptor_address(0, 0, 0), 32'h0, "descriptor read while processing");
        expect_refused(1'b1, SLOT_CONFIG, 32'h0, "SLOT_CONFIG while processing");
        expect_refused(1'b1, COMMAND, COMMAND_ARM, "ARM while processing");
        expect_refused(1'b1, descriptor_address(slot_field(slot, SLOT_USER_COUNT), 0, 0), 32'h0,
                       "descriptor write for a user the sequencer will never fetch");
        apb_write(COMMAND, COMMAND_CLOSE);
        expect_read(SLOT_CONFIG, 32'hFFFF, {16'h0, 8'(slot_field(slot, SLOT_NUMBER)), 8'(slot_field(slot, SLOT_USER_COUNT))},
                    "SLOT_CONFIG after refused writes");
        $display("slot %0d: refusals checked while processing", slot);
      end

      // Next table
      first = slot_descriptor_first[slot + 1];
      next_user = 0;
      retries = 0;
      while (next_user < slot_field(slot + 1, SLOT_DESCRIPTORS)) begin
        try_descriptor(int'(descriptor_memory[4 * (first + next_user)]), descriptor_memory[4 * (first + next_user) + 1],
                       descriptor_memory[4 * (first + next_user) + 2], accepted);
        if (accepted) begin
          next_user++;
        end else begin
          retries++;
          repeat (20) @(posedge clk);
        end
      end
      $display("slot %0d: next table written with %0d refusals", slot, retries);
      if (slot + 2 == slot_total) break;

      take_slot_done(100000);
      check_slot_outcome(slot);
      apb_write(SLOT_CONFIG, {16'h0, 8'(slot_field(slot + 1, SLOT_NUMBER)),
                              8'(slot_field(slot + 1, SLOT_USER_COUNT))});
    end

    // Last slot, armed at the interrupt with SLOT_CONFIG and ARM alone
    // The counter clear is left out, so the slot before must have no drops
    previous = slot_total - 2;
    last = slot_total - 1;
    if (slot_field(previous, SLOT_DROP_UNARMED) + slot_field(previous, SLOT_DROP_USER)
        + slot_field(previous, SLOT_DROP_REGION) != 0) begin
      fail("the slot before the last must drop no beats");
    end
    wait_irq(100000);
    apb_write(SLOT_CONFIG, {16'h0, 8'(slot_field(last, SLOT_NUMBER)), 8'(slot_field(last, SLOT_USER_COUNT))});
    access_ns = apb_ready_time - apb_start_time;
    start_slot(last);
    access_ns += apb_ready_time - apb_start_time;
    send_beats(slot_beat_first[last], 1);

    // The slot before is read while this one ingests, because the STATUS counts and
    // PROCESSING_CYCLES hold until processing starts
    expect_status(2'd1, 1'b1, "ingest after the first beat of a slot armed at slot done");
    expect_users(slot_field(previous, SLOT_USER_COUNT),
                 slot_field(previous, SLOT_USER_COUNT) - $countones(slot_rejected(previous)),
                 "previous slot's counts while the next ingests");
    apb_read(PROCESSING_CYCLES, cycles);
    slack_ns = irq_time - previous_last_beat - real'(cycles) * period_ns;
    if (slack_ns < 0.0 || slack_ns > 100.0) begin
      fail($sformatf("PROCESSING_CYCLES %0d against %0.0f ns from re_tlast to the interrupt", cycles,
                     irq_time - previous_last_beat));
    end
    gap_ns = first_beat_time - previous_last_beat - real'(cycles) * period_ns;
    $display("slot %0d: first beat %0.0f ns after the previous re_tlast, %0.0f ns beyond its %0d processing cycles",
             last, first_beat_time - previous_last_beat, gap_ns, cycles);

    // The block's share is the slot-done crossing and the two accesses, without the bench's own reaction
    $display("slot %0d: slot-done crossing %0.0f ns and SLOT_CONFIG with ARM %0.0f ns", last, slack_ns, access_ns);
    if (slack_ns + access_ns > REARM_LIMIT_NS) begin
      fail($sformatf("slot-done crossing and re-arm took %0.0f ns", slack_ns + access_ns));
    end
    expect_read(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS while the next slot ingests");
    apb_write(IRQ_STATUS, 32'h1);
    send_beats(slot_beat_first[last] + 1, slot_field(last, SLOT_BEATS) - 1);
    take_slot_done(100000);
    check_slot_outcome(last);
    wait_llr_drained(200000);
  endtask

  // RUN: RESETS
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Skip the expected beats of a slot that a core reset discarded
  task automatic discard_slot(input int slot);
    llr_next = slot_llr_first[slot] + slot_field(slot, SLOT_LLR_BEATS);
    llr_limit = llr_next;
  endtask

  task automatic restart_slot_window(input int slot);
    llr_next = slot_llr_first[slot];
    llr_limit = slot_llr_first[slot];
  endtask

  // A core reset too short for the APB side to see, swept across an ARM write in 1 ns steps.
  // Each position ends one of three ways: the reset was over before the request reached the core
  // and the ARM ran after it (A), the ARM was refused (R), or it ended before the reset took
  // effect (B). Where no pclk edge falls in the reset, they must come in that order along the
  // sweep. B is allowed only where the reset takes effect in the last four pclk cycles of the undisturbed
  // access (which ends half a pclk cycle after apb_pready is seen), while the acknowledge may be crossing.
  bit core_reset_at_pclk = 1'b0;

  always @(posedge pclk) begin
    if (core_mirror_second === 1'b0) core_reset_at_pclk <= 1'b1;
  end

  task automatic short_core_resets();
    logic [31:0] read_data;
    logic [31:0] status;
    logic error;
    realtime start;
    realtime effect;
    realtime undisturbed;
    string outcomes;
    string outcome;
    int rank;
    int highest;
    bit missed_refusal;

    // Length of an undisturbed write
    apb_write(SLOT_CONFIG, 32'h0000_0301);
    fork
      apb_access(1'b1, SLOT_CONFIG, 32'h0000_0301, read_data, error);
      begin
        @(posedge apb_psel);
        start = $realtime;
      end
    join
    undisturbed = apb_ready_time - start;

    for (int width = 1; width <= 3; width++) begin
      outcomes = "";
      highest = 0;
      missed_refusal = 1'b0;
      for (int offset = 0; offset < int'(undisturbed) + 6; offset++) begin
        apb_write(SLOT_CONFIG, 32'h0000_0301);
        core_reset_at_pclk = 1'b0;
        fork
          apb_access(1'b1, COMMAND, COMMAND_ARM, read_data, error);
          begin
            @(posedge apb_psel);
            start = $realtime;
            #(real'(offset));
            rst_n = 1'b0;
            #(real'(width) * period_ns);
            rst_n = 1'b1;
          end
          begin
            @(negedge core_mirror_second);
            effect = $realtime;
          end
        join
        repeat (5) @(posedge pclk);
        apb_read(STATUS, status);
        expect_read(SLOT_CONFIG, '1, 32'h0, $sformatf("SLOT_CONFIG after a %0d-cycle core reset %0d ns into ARM", width,
                                                     offset));

        // Outcome, in lower case where the APB side saw the reset
        if (error) begin
          outcome = "R";
          rank = 1;
        end else if (status[1:0] == 2'd1) begin
          outcome = "A";
          rank = 0;
        end else begin
          outcome = "B";
          rank = 2;
        end
        if (core_reset_at_pclk) outcome = outcome.tolower();
        outcomes = {outcomes, outcome};
        if (error && status[2:0] != 3'd0) begin
          fail($sformatf("STATUS %08h after ARM refused with a %0d-cycle core reset in effect %0.1f ns into it, outcomes %s",
                         status, width, effect - start, outcomes));
        end
        if (!core_reset_at_pclk) begin
          if (rank < highest || (rank == 2 && effect - start <= undisturbed + 5.0 - 40.0)) begin
            fail($sformatf("%0d-cycle core reset in effect %0.1f ns into ARM: outcomes %s (A ran after the reset, R refused, B done before it)",
                           width, effect - start, outcomes));
          end
          if (rank > highest) highest = rank;
          if (rank == 1) missed_refusal = 1'b1;
        end

        // One beat with re_tlast: dropped as unarmed unless the ARM ran after the reset
        @(posedge clk);
        #(clk_skew_ns);
        re_tvalid = 1'b1;
        re_tlast = 1'b1;
        re_tuser = '0;
        @(posedge clk);
        #(clk_skew_ns);
        re_tvalid = 1'b0;
        re_tlast = 1'b0;
        repeat (10) @(posedge clk);
        if (rank == 0) begin
          take_slot_done(1000);
          expect_read(DROP_USER, 32'hFFFF, 32'h1, "beat of a slot armed with no users");
        end else begin
          expect_read(DROP_UNARMED, 32'hFFFF, 32'h1, $sformatf("beat after ARM %s with a %0d-cycle core reset %0d ns into it",
                                                               error ? "refused" : "done", width, offset));
        end
        expect_status(2'd0, 1'b0, $sformatf("state after ARM with a %0d-cycle core reset %0d ns into it", width, offset));
      end
      if (!missed_refusal) fail($sformatf("no ARM refused with a %0d-cycle core reset unseen at pclk", width));
      $display("short core resets of %0d cycles, 1 ns apart from psel (access %0.0f ns): %s", width, undisturbed,
               outcomes);
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] read_data;
    logic error;
    int waited;

    apb_write(IRQ_ENABLE, 32'h1);
    sink_ready_percent = 100;

    // Reference slot
    run_slot(0);
    wait_llr_drained(50000);

    // Core reset in the middle of ingest, then an access right after
    restart_slot_window(0);
    apb_write(COUNTER_CLEAR, 32'h1);
    load_slot(0);
    apb_write(COMMAND, COMMAND_ARM);
    fork
      send_beats(slot_beat_first[0], slot_field(0, SLOT_BEATS));
      begin
        repeat (slot_field(0, SLOT_BEATS) / 2) @(posedge clk);
        source_stop = 1'b1;
        core_reset_pulse(20);
      end
    join
    source_stop = 1'b0;
    repeat (2) @(posedge clk);
    apb_access(1'b1, SLOT_CONFIG, 32'h0000_0701, read_data, error);
    apb_read(SLOT_CONFIG, data);
    if (error && data !== 32'h0) fail("a refused SLOT_CONFIG write after core reset changed it");
    if (!error && data[15:0] !== 16'h0701) fail("SLOT_CONFIG write after core reset lost");
    apb_write(SLOT_CONFIG, 32'h0);
    check_core_cleared("after core reset in ingest");
    check_descriptor(slot_descriptor_first[0]);
    expect_read(IRQ_ENABLE, 32'h1, 32'h1, "IRQ_ENABLE kept through core reset");

    // Core registers refuse every access while the core is held in reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge pclk);
    expect_refused(1'b0, SLOT_CONFIG, 32'h0, "SLOT_CONFIG read in core reset");
    expect_refused(1'b1, SLOT_CONFIG, 32'h0000_0105, "SLOT_CONFIG write in core reset");
    expect_refused(1'b1, COMMAND, COMMAND_ARM, "ARM in core reset");
    expect_refused(1'b1, descriptor_address(0, 0, 0), 32'hFFFF_FFFF, "descriptor write in core reset");
    expect_refused(1'b1, descriptor_address(0, 0, 1), 32'hFFFF_FFFF, "descriptor write in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge pclk);
    check_core_cleared("after accesses in core reset");
    check_descriptor(slot_descriptor_first[0]);

    // Core reset while LLRs stall at the output
    restart_slot_window(0);
    sink_ready_percent = 0;
    run_slot(0);
    sink_ready_percent = 30;
    waited = 0;
    while (llr_next < slot_llr_first[0] + 2 && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
    core_reset_pulse(7);
    repeat (3) @(posedge clk);
    discard_slot(0);
    sink_ready_percent = 100;
    check_core_cleared("after core reset at the output");
    repeat (100) @(posedge clk);
    if (llr_tvalid !== 1'b0) fail("llr_tvalid high after core reset emptied the soft buffer");

    // APB reset while LLRs flow; the core goes on
    restart_slot_window(0);
    apb_write(COUNTER_CLEAR, 32'h1);
    load_slot(0);
    apb_write(COMMAND, COMMAND_ARM);
    llr_limit = slot_llr_first[0] + slot_field(0, SLOT_LLR_BEATS);
    irq_rises = 0;
    fork
      send_beats(slot_beat_first[0], slot_field(0, SLOT_BEATS));
      begin
        repeat (slot_field(0, SLOT_BEATS) + 20) @(posedge clk);
        apb_reset_pulse(3);
      end
    join
    @(posedge pclk);
    apb_access(1'b0, IRQ_ENABLE, 32'h0, data, error);
    if (error) fail("first access after APB reset refused");
    if (data[0] !== 1'b0) fail("IRQ_ENABLE kept through APB reset");
    wait_llr_drained(50000);
    repeat (100) @(posedge pclk);
    expect_read(IRQ_STATUS, 32'h1, 32'h1, "slot done after an APB reset in processing");
    apb_write(IRQ_STATUS, 32'h1);
    apb_write(IRQ_ENABLE, 32'h1);
    check_slot_outcome(0, 1'b0);

    // APB reset held across slot done: the interrupt is set once the APB side is out of reset
    restart_slot_window(0);
    apb_write(COUNTER_CLEAR, 32'h1);
    load_slot(0);
    apb_write(COMMAND, COMMAND_ARM);
    llr_limit = slot_llr_first[0] + slot_field(0, SLOT_LLR_BEATS);
    send_beats(slot_beat_first[0], slot_field(0, SLOT_BEATS));
    @(negedge pclk);
    presetn = 1'b0;
    wait_llr_drained(50000);
    repeat (20) @(posedge pclk);
    irq_rises = 0;
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    apb_write(IRQ_ENABLE, 32'h1);
    repeat (10) @(posedge pclk);
    if (irq_slot_done !== 1'b1) fail("slot done during APB reset was lost");
    apb_write(IRQ_STATUS, 32'h1);
    repeat (50) @(posedge pclk);
    if (irq_rises != 1) fail($sformatf("%0d interrupts for one slot done across APB reset", irq_rises));

    // Core reset with slot done pending: the APB side is held in reset so it cannot take it
    restart_slot_window(0);
    apb_write(COUNTER_CLEAR, 32'h1);
    load_slot(0);
    apb_write(COMMAND, COMMAND_ARM);
    llr_limit = slot_llr_first[0] + slot_field(0, SLOT_LLR_BEATS);
    send_beats(slot_beat_first[0], slot_field(0, SLOT_BEATS));
    @(negedge pclk);
    presetn = 1'b0;
    wait_llr_drained(50000);
    core_reset_pulse(10);
    repeat (10) @(posedge clk);
    irq_rises = 0;
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    apb_write(IRQ_ENABLE, 32'h1);
    repeat (50) @(posedge pclk);
    expect_read(IRQ_STATUS, 32'h1, 32'h0, "slot done discarded by core reset");
    if (irq_rises != 0) fail("interrupt invented after core reset");

    // Core reset after an ARM, once after an odd and once after an even number of accesses
    for (int reads = 0; reads < 2; reads++) begin
      apb_write(SLOT_CONFIG, {16'h0, 8'(slot_field(0, SLOT_NUMBER)), 8'(slot_field(0, SLOT_USER_COUNT))});
      repeat (reads) apb_read(STATUS, data);
      apb_write(COMMAND, COMMAND_ARM);
      core_reset_pulse(10);
      repeat (10) @(posedge clk);
      check_core_cleared("after core reset following ARM");
      repeat (50) @(posedge pclk);
      expect_read(STATUS, 32'h3, 32'h0, "no ARM replayed");
    end

    // APB reset in the middle of a write: the write happens once, whole, or not at all
    for (int delay = 0; delay < 8; delay++) begin
      logic [31:0] written;

      written = {16'h0, 8'(delay + 1), 8'(delay + 2)};
      apb_write(SLOT_CONFIG, 32'h0);
      @(posedge pclk);
      #(PCLK_SKEW_NS);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = SLOT_CONFIG;
      apb_pwdata = written;
      @(posedge pclk);
      #(PCLK_SKEW_NS);
      apb_penable = 1'b1;
      repeat (delay) @(posedge pclk);
      apb_reset_pulse(2 + delay % 3);
      repeat (2) @(posedge pclk);
      apb_read(SLOT_CONFIG, data);
      if (data !== 32'h0 && data !== written) begin
        fail($sformatf("SLOT_CONFIG %08h after an APB reset in a write of %08h", data, written));
      end
      expect_read(STATUS, 32'h3, 32'h0, "state after an APB reset in a write");
    end

    // Bit-exact slot after every reset
    apb_write(IRQ_ENABLE, 32'h1);
    apb_write(IRQ_STATUS, 32'h1);
    irq_rises = 0;
    restart_slot_window(0);
    run_slot(0);
    wait_llr_drained(50000);
    if (irq_rises != 1) fail("interrupt count after the last slot");

    short_core_resets();
  endtask

  // RUN: STREAM STATE
  task automatic expect_status(input logic [1:0] state, input logic open, input string what);
    expect_read(STATUS, 32'h7, {29'h0, open, state}, what);
  endtask

  task automatic start_slot(input int slot);
    apb_write(COMMAND, COMMAND_ARM);
    llr_limit = slot_llr_first[slot] + slot_field(slot, SLOT_LLR_BEATS);
  endtask

  task automatic run_stream();
    int first;
    int prearm;
    int count;

    apb_write(IRQ_ENABLE, 32'h1);
    sink_ready_percent = 70;

    // Next slot's stream begun while idle: ARM is refused until its re_tlast
    first = slot_beat_first[0];
    prearm = slot_field(0, SLOT_PREARM_BEATS);
    count = slot_field(0, SLOT_BEATS);
    apb_write(COUNTER_CLEAR, 32'h1);
    load_slot(0);
    expect_status(2'd0, 1'b0, "stream closed before the first beat");
    send_beats(first, prearm / 2);
    repeat (10) @(posedge clk);
    expect_status(2'd0, 1'b1, "idle with a stream open");
    expect_read(DROP_UNARMED, 32'hFFFF, 32'(prearm / 2), "DROP_UNARMED in an open stream");
    source_gap_percent = 90;
    fork
      expect_refused(1'b1, COMMAND, COMMAND_ARM, "ARM in an open stream");
      send_beats(first + prearm / 2, prearm - prearm / 2 - 1);
    join
    source_gap_percent = 0;
    expect_status(2'd0, 1'b1, "after a refused ARM");
    expect_read(SLOT_CONFIG, 32'hFFFF, {16'h0, 8'(slot_field(0, SLOT_NUMBER)), 8'(slot_field(0, SLOT_USER_COUNT))},
                "SLOT_CONFIG after a refused ARM");
    expect_refused(1'b1, COMMAND, COMMAND_ARM | COMMAND_CLOSE, "ARM and CLOSE in an open stream");
    expect_status(2'd0, 1'b1, "after a refused ARM and CLOSE");
    send_beats(first + prearm - 1, 1);
    repeat (10) @(posedge clk);
    expect_status(2'd0, 1'b0, "after the dropped stream's re_tlast");
    expect_read(DROP_UNARMED, 32'hFFFF, 32'(prearm), "DROP_UNARMED for the dropped stream");
    expect_read(DROP_USER, 32'hFFFF, 32'h0, "DROP_USER for the dropped stream");

    // Armed after re_tlast; the stream that follows the slot's is left open into processing
    start_slot(0);
    expect_status(2'd1, 1'b0, "ingest before the first beat");
    fork
      send_beats(first + prearm, count - prearm);
      begin
        repeat (40) @(posedge clk);
        expect_status(2'd1, 1'b1, "ingest in the middle of the stream");
      end
    join
    repeat (10) @(posedge clk);
    expect_status(2'd2, 1'b1, "processing with the next stream open");
    expect_refused(1'b1, COMMAND, COMMAND_ARM, "ARM while processing with a stream open");
    apb_write(COMMAND, COMMAND_CLOSE);
    expect_status(2'd2, 1'b0, "CLOSE while processing");
    take_slot_done(100000);
    check_slot_outcome(0);

    // Stream open while idle, ended by CLOSE
    first = slot_beat_first[1];
    prearm = slot_field(1, SLOT_PREARM_BEATS);
    count = slot_field(1, SLOT_BEATS);
    apb_write(COUNTER_CLEAR, 32'h1);
    load_slot(1);
    send_beats(first, prearm);
    repeat (10) @(posedge clk);
    expect_status(2'd0, 1'b1, "idle with a stream open again");
    expect_refused(1'b1, COMMAND, COMMAND_ARM, "ARM in an open stream while idle");
    apb_write(COMMAND, COMMAND_CLOSE);
    expect_status(2'd0, 1'b0, "CLOSE while idle");
    start_slot(1);
    send_beats(first + prearm, count - prearm);
    take_slot_done(100000);
    expect_status(2'd0, 1'b1, "slot done with the next stream open");
    check_slot_outcome(1);

    // Stream still open after slot done, ended by a dropped beat with re_tlast
    first = slot_beat_first[2];
    prearm = slot_field(2, SLOT_PREARM_BEATS);
    count = slot_field(2, SLOT_BEATS);
    apb_write(COUNTER_CLEAR, 32'h1);
    load_slot(2);
    expect_refused(1'b1, COMMAND, COMMAND_ARM, "ARM after slot done with the stream open");
    expect_status(2'd0, 1'b1, "after a refused ARM following slot done");
    send_beats(first, prearm);
    repeat (10) @(posedge clk);
    expect_status(2'd0, 1'b0, "after re_tlast while idle");
    start_slot(2);
    send_beats(first + prearm, count - prearm);
    take_slot_done(100000);
    check_slot_outcome(2);
    wait_llr_drained(200000);
    if (irq_rises != 3) fail($sformatf("%0d interrupts for 3 slots", irq_rises));
  endtask

  // RUN: REVIEW CASES
  task automatic run_review();
    logic [31:0] held;
    logic [31:0] level;
    logic [31:0] later;

    apb_write(IRQ_ENABLE, 32'h1);
    field_check = 1'b1;

    // Coded-bit limits, held in the soft buffer so that the output stage has read ahead of the next slot
    sink_ready_percent = 0;
    expect_fields(0);
    run_slot(0);
    repeat (100) @(posedge clk);
    check_held_level(0, held);

    // Large format 3 user first: every word of the slot is in the ring at slot done
    expect_fields(1);
    apb_write(COUNTER_CLEAR, 32'h1);
    load_slot(1);
    start_slot(1);
    send_beats(slot_beat_first[1], slot_field(1, SLOT_BEATS));
    wait_irq(100000);
    apb_read(SOFT_BUFFER_LEVEL, level);
    if (level[11:0] - held[11:0] != 12'(slot_field(1, SLOT_SOFT_WORDS))) begin
      fail($sformatf("SOFT_BUFFER_LEVEL rose by %0d at slot done for a slot of %0d words", level[11:0] - held[11:0],
                     slot_field(1, SLOT_SOFT_WORDS)));
    end
    repeat (2000) @(posedge clk);
    apb_read(SOFT_BUFFER_LEVEL, later);
    if (later[11:0] != level[11:0]) begin
      fail($sformatf("SOFT_BUFFER_LEVEL went from %0d at slot done to %0d", level[11:0], later[11:0]));
    end
    if (llr_next != 0) fail("LLR beats left while llr_tready was low");
    take_slot_done(100);
    check_slot_outcome(1);
    sink_ready_percent = 50;
    wait_llr_drained(200000);
    repeat (200) @(posedge clk);
    expect_read(SOFT_BUFFER_LEVEL, 32'hFFF, 32'h0, "SOFT_BUFFER_LEVEL after the drain");

    // Both parts over 14 symbols, then a dropped final beat for each reason
    sink_ready_percent = 70;
    for (int slot = 2; slot < slot_total; slot++) begin
      expect_fields(slot);
      run_slot(slot);
    end
    wait_llr_drained(200000);
    if (field_user.size() != 0) fail($sformatf("%0d fields never sent", field_user.size()));
    if (irq_rises != slot_total) fail($sformatf("%0d interrupts for %0d slots", irq_rises, slot_total));
  endtask

  // TEST SELECTION
  real watchdog_us = 2000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    if (!$value$plusargs("vectors=%s", vector_path)) vector_path = "tests/cases/bench";
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 2000.0;
    if (!$value$plusargs("mismatches=%d", mismatch_limit)) mismatch_limit = 1;
    load_vectors();
    reset_both();

    case (test_name)
      "registers": run_registers();
      "workload": run_workload();
      "formats": begin
        sink_ready_percent = 80;
        run_slots();
      end
      "errors": begin
        sink_ready_percent = 90;
        source_gap_percent = 10;
        run_slots();
      end
      "random": begin
        sink_ready_percent = 60;
        source_gap_percent = 20;
        run_slots();
      end
      "backpressure": run_backpressure();
      "back_to_back": run_back_to_back();
      "resets": run_resets();
      "stream": run_stream();
      "review": run_review();
      default: fail({"no test named ", test_name});
    endcase

    repeat (20) @(posedge clk);
    if (llr_next != llr_limit) fail("LLR beats missing at the end");
    if (llr_mismatches > 0) fail($sformatf("%0d LLR beats differ", llr_mismatches));
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us in run %s", watchdog_us, test_name));
  end

endmodule
