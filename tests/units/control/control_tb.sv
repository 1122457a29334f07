// Testbench of the APB crossing, the core register file and the slot state machine.

module control_tb;
  import bluebottle_pkg::*;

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
  localparam int APB_TIMEOUT = 400;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_reset;
  logic core_port_reset;
  logic apb_reset;
  logic apb_port_reset;

  always #0.5 clk = ~clk;
  always #4.85 pclk = ~pclk;

  reset_synchronizer u_core_reset_synchronizer (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (1'b0),
    .reset       (core_reset),
    .port_reset  (core_port_reset)
  );

  reset_synchronizer u_apb_reset_synchronizer (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (1'b0),
    .reset       (apb_reset),
    .port_reset  (apb_port_reset)
  );

  // APB BUS
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq_slot_done;

  // CROSSING
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;
  logic        slot_done_request;
  logic        slot_done_acknowledge;

  // CORE SIDE
  logic        slot_ingesting;
  logic        processing_start;
  logic        slot_done = 1'b0;
  logic [7:0]  user_count;
  logic [7:0]  slot_number;
  logic        ingest_close = 1'b0;
  logic        stream_open;
  logic        stream_open_next;
  logic        stream_close;
  logic        drop_unarmed = 1'b0;
  logic        drop_user = 1'b0;
  logic        drop_region = 1'b0;
  logic [7:0]  users_fetched = '0;
  logic [7:0]  users_done = '0;
  logic        rejected_valid = 1'b0;
  logic [6:0]  rejected_user = '0;
  logic [11:0] soft_buffer_level = 12'h123;
  logic        ingest_read_valid = 1'b0;
  logic [7:0]  ingest_read_address = '0;
  logic        sequencer_read_valid = 1'b0;
  logic [7:0]  sequencer_read_address = '0;
  logic [63:0] descriptor_read_data;

  apb_interface u_apb_interface (
    .pclk                  (pclk),
    .apb_reset             (apb_reset),
    .apb_port_reset        (apb_port_reset),
    .core_reset            (core_port_reset),
    .scan_en               (1'b0),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .irq_slot_done         (irq_slot_done),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .response_read_data    (response_read_data),
    .response_error        (response_error),
    .slot_done_request     (slot_done_request),
    .slot_done_acknowledge (slot_done_acknowledge)
  );

  control_registers #(
    .ANTENNA_LANES (2)
  ) u_control_registers (
    .clk                               (clk),
    .reset                             (core_reset),
    .apb_reset                         (apb_port_reset),
    .scan_en                           (1'b0),
    .request                           (request),
    .request_write                     (request_write),
    .request_address                   (request_address),
    .request_write_data                (request_write_data),
    .acknowledge                       (acknowledge),
    .response_read_data                (response_read_data),
    .response_error                    (response_error),
    .slot_done_request                 (slot_done_request),
    .slot_done_acknowledge             (slot_done_acknowledge),
    .slot_ingesting                    (slot_ingesting),
    .processing_start                  (processing_start),
    .slot_done                         (slot_done),
    .user_count                        (user_count),
    .slot_number                       (slot_number),
    .ingest_close                      (ingest_close),
    .stream_open                       (stream_open),
    .stream_open_next                  (stream_open_next),
    .stream_close                      (stream_close),
    .drop_unarmed                      (drop_unarmed),
    .drop_user                         (drop_user),
    .drop_region                       (drop_region),
    .users_fetched                     (users_fetched),
    .users_done                        (users_done),
    .rejected_valid                    (rejected_valid),
    .rejected_user                     (rejected_user),
    .soft_buffer_level                 (soft_buffer_level),
    .ingest_descriptor_read_valid      (ingest_read_valid),
    .ingest_descriptor_read_address    (ingest_read_address),
    .sequencer_descriptor_read_valid   (sequencer_read_valid),
    .sequencer_descriptor_read_address (sequencer_read_address),
    .descriptor_read_data              (descriptor_read_data)
  );

  // INGEST STAND-IN
  // The stream flag as ingest keeps it, fed by bench beats
  logic beat_valid = 1'b0;
  logic beat_last = 1'b0;

  assign stream_open_next = beat_valid ? !beat_last : stream_open;

  always @(posedge clk) begin
    if (core_reset || stream_close) begin
      stream_open <= 1'b0;
    end else begin
      stream_open <= stream_open_next;
    end
  end

  // CHECKING
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  // RESET MIRRORS
  // The pin synchronizers again, so that the APB ports are judged from the pin.
  // They start as out of reset, so no check is made before the power-up
  // reset has passed both stages.
  logic apb_mirror_first = 1'b1;
  logic apb_mirror_second = 1'b1;

  always @(posedge pclk) begin
    apb_mirror_first <= presetn;
    apb_mirror_second <= apb_mirror_first;
  end

  always @(negedge pclk) begin
    if (!apb_mirror_second) begin
      check(!apb_pready, "apb_pready high with the APB side in reset");
      check(!irq_slot_done, "irq_slot_done high with the APB side in reset");
    end
  end

  // EXECUTION MONITOR
  // Every access that the core executes must be the one the bus issued.
  logic        issued_write;
  logic [11:0] issued_address;
  logic [31:0] issued_data;
  int          issued_id = 0;
  int          executed_id = -1;
  int          executions = 0;
  int          duplicate_executions = 0;
  int          changed_executions = 0;

  always @(negedge clk) begin
    if (!core_reset && u_control_registers.access_state == 3'd2) begin
      executions++;
      if (u_control_registers.access_write != issued_write
          || u_control_registers.access_address != issued_address
          || (issued_write && u_control_registers.access_write_data != issued_data)) begin
        changed_executions++;
      end
      if (executed_id == issued_id) begin
        duplicate_executions++;
      end
      executed_id = issued_id;
    end
  end

  // Crossing cases reached
  int stale_answers = 0;
  int abandoned_accesses = 0;
  int aborted_requests = 0;

  always @(negedge clk) begin
    if (!core_reset && u_control_registers.access_state == 3'd0 && u_control_registers.settled
        && u_control_registers.apb_ready && u_control_registers.request_synced) begin
      stale_answers++;
    end
    if (!core_reset && u_control_registers.access_state > 3'd1 && u_control_registers.access_state < 3'd7
        && !u_control_registers.request_synced && !u_control_registers.abandoned) begin
      abandoned_accesses++;
    end
  end

  always @(negedge pclk) begin
    if (!apb_reset && u_apb_interface.access_state == 2'd2 && !u_apb_interface.core_ready) begin
      aborted_requests++;
    end
  end

  int processing_starts = 0;
  int irq_rises = 0;
  logic irq_status_seen = 1'b0;

  always @(negedge clk) begin
    if (processing_start) begin
      processing_starts++;
    end
  end

  always @(negedge pclk) begin
    if (u_apb_interface.irq_status && !irq_status_seen) begin
      irq_rises++;
    end
    irq_status_seen = u_apb_interface.irq_status;
  end

  // APB MASTER
  logic [31:0] read_value;
  logic        read_error;
  logic        access_aborted;
  int          access_cycles;

  // Drives the setup phase from the next falling pclk edge; a low presetn
  // abandons the access as a reset master would.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    issued_id++;
    issued_write = write;
    issued_address = address;
    issued_data = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    access_aborted = 1'b0;
    access_cycles = 0;
    forever begin
      if (!presetn) begin
        access_aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      if (access_cycles > APB_TIMEOUT) begin
        check(0, $sformatf("APB access to %03x timed out", address));
        break;
      end
      @(negedge pclk);
      access_cycles++;
    end
    read_value = apb_prdata;
    read_error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    apb_access(1'b1, address, data);
    check(read_error == expect_error, $sformatf("write %03x = %08x: pslverr %0d, expected %0d", address, data, read_error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    apb_access(1'b0, address, 32'b0);
    check(read_error == expect_error, $sformatf("read %03x: pslverr %0d, expected %0d", address, read_error, expect_error));
    check(read_value == expected, $sformatf("read %03x = %08x, expected %08x", address, read_value, expected));
  endtask

  task automatic apb_read_value(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, 32'b0);
    check(!read_error, $sformatf("read %03x refused", address));
    value = read_value;
  endtask

  // CORE STIMULUS
  task automatic pulse(ref logic signal_to_pulse);
    @(negedge clk);
    signal_to_pulse = 1'b1;
    @(negedge clk);
    signal_to_pulse = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_slot_idle();
    int waited = 0;
    while (u_control_registers.slot_state != 2'd0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // DESCRIPTOR TABLE
  logic [63:0] written_word0 [128];
  logic [63:0] written_word1 [128];
  logic [63:0] expected_word0 [128];
  logic [63:0] shadow [256];

  task automatic load_vectors(input string path);
    int file;
    int user;
    string header;
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] committed;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    void'($fgets(header, file));
    while ($fscanf(file, "%h %h %h %h", user, word0, word1, committed) == 4) begin
      written_word0[user] = word0;
      written_word1[user] = word1;
      expected_word0[user] = committed;
    end
    $fclose(file);
  endtask

  task automatic write_descriptor_word(input int word, input logic [63:0] value, input bit expect_error);
    apb_write(12'h800 | 12'(word << 3), value[31:0], expect_error);
    apb_write(12'h804 | 12'(word << 3), value[63:32], expect_error);
  endtask

  task automatic read_descriptor_word(input int word, input logic [63:0] expected);
    apb_read(12'h800 | 12'(word << 3), expected[31:0], 1'b0);
    apb_read(12'h804 | 12'(word << 3), expected[63:32], 1'b0);
  endtask

  // TESTS
  logic [6:0] rejected_user_list [4] = '{7'd0, 7'd31, 7'd34, 7'd127};

  task automatic test_reset_values();
    int local_cycles;
    apb_read(IRQ_STATUS, 32'h0, 1'b0);
    local_cycles = access_cycles;
    apb_read(HW_CONFIG, 32'h0000_0102, 1'b0);
    $display("access phase: %0d pclk cycles for IRQ_STATUS, %0d for HW_CONFIG", local_cycles + 1, access_cycles + 1);
    apb_read(SLOT_CONFIG, 32'h0, 1'b0);
    apb_read(STATUS, 32'h0, 1'b0);
    apb_read(IRQ_STATUS, 32'h0, 1'b0);
    apb_read(IRQ_ENABLE, 32'h0, 1'b0);
    apb_read(DROP_UNARMED, 32'h0, 1'b0);
    apb_read(PROCESSING_CYCLES, 32'h0, 1'b0);
    apb_read(SOFT_BUFFER_LEVEL, 32'h123, 1'b0);
    apb_read(COMMAND, 32'h0, 1'b0);
    apb_read(12'h040, 32'h0, 1'b1);
    apb_read(12'h7FC, 32'h0, 1'b1);
    apb_read(12'h005, 32'h0, 1'b1);
    apb_write(HW_CONFIG, 32'h1, 1'b1);
    apb_write(STATUS, 32'h1, 1'b1);
    apb_write(12'h100, 32'h1, 1'b1);
  endtask

  task automatic test_descriptors();
    for (int user = 0; user < 128; user++) begin
      write_descriptor_word(2 * user, written_word0[user], 1'b0);
      write_descriptor_word(2 * user + 1, written_word1[user], 1'b0);
    end
    for (int user = 0; user < 128; user++) begin
      read_descriptor_word(2 * user, expected_word0[user]);
      read_descriptor_word(2 * user + 1, written_word1[user]);
      check(u_control_registers.u_descriptor_ram.u_macro.memory[2 * user] == expected_word0[user],
            $sformatf("descriptor word 0 of user %0d", user));
    end
  endtask

  task automatic test_slot_flow();
    logic [31:0] value;
    int start_count;

    apb_write(SLOT_CONFIG, 32'h0000_3A81, 1'b1);
    apb_write(SLOT_CONFIG, 32'h0000_3A80, 1'b0);
    apb_read(SLOT_CONFIG, 32'h0000_3A80, 1'b0);
    apb_write(COMMAND, 32'h0, 1'b0);
    apb_write(COMMAND, 32'h2, 1'b0);
    apb_read(STATUS, 32'h0, 1'b0);

    // Arm
    apb_write(IRQ_ENABLE, 32'h1, 1'b0);
    apb_write(COMMAND, 32'h1, 1'b0);
    apb_read(STATUS, 32'h1, 1'b0);
    check(user_count == 8'h80 && slot_number == 8'h3A, "count and slot number latched at arm");
    check(slot_ingesting, "ingesting after arm");

    // Ingest: the access table
    apb_write(SLOT_CONFIG, 32'h0000_0101, 1'b1);
    apb_read(SLOT_CONFIG, 32'h0000_3A80, 1'b0);
    apb_write(COMMAND, 32'h1, 1'b1);
    apb_write(COMMAND, 32'h3, 1'b1);
    apb_read(STATUS, 32'h1, 1'b0);
    apb_write(12'h800, 32'h1234, 1'b1);
    apb_write(12'h804, 32'h1234, 1'b1);
    apb_read(12'h800, 32'h0, 1'b1);
    apb_write(COUNTER_CLEAR, 32'h1, 1'b0);
    apb_write(IRQ_STATUS, 32'h1, 1'b0);

    // Close by the ingest unit
    start_count = processing_starts;
    pulse(ingest_close);
    core_cycles(2);
    check(processing_starts == start_count + 1, "one processing start at ingest close");
    apb_read(STATUS, 32'h2, 1'b0);

    // Processing: descriptor writes only below users fetched
    users_fetched = 8'd3;
    users_done = 8'd1;
    apb_read(STATUS, 32'h0001_0302, 1'b0);
    write_descriptor_word(4, 64'h0000_0000_0000_2000, 1'b0);
    write_descriptor_word(6, 64'h0000_0000_0000_2000, 1'b1);
    apb_read(12'h800, 32'h0, 1'b1);
    apb_write(COMMAND, 32'h1, 1'b1);
    apb_write(COMMAND, 32'h2, 1'b0);
    apb_write(SLOT_CONFIG, 32'h0, 1'b1);
    check(u_control_registers.u_descriptor_ram.u_macro.memory[4] == 64'h0000_0000_0000_2000,
          "descriptor committed during processing");
    check(u_control_registers.u_descriptor_ram.u_macro.memory[6] == expected_word0[3],
          "refused descriptor write changed nothing");

    // Slot done
    pulse(slot_done);
    begin
      realtime raised;
      raised = $realtime;
      while (!irq_slot_done && $realtime - raised < 200.0) @(negedge clk);
      $display("slot done to irq_slot_done: %0.1f ns", $realtime - raised);
    end
    check(u_control_registers.slot_state == 2'd0, "idle after slot done");
    apb_read_value(PROCESSING_CYCLES, value);
    check(value > 32'd10 && value < 32'd2000, $sformatf("processing cycles %0d", value));
    apb_read(IRQ_STATUS, 32'h1, 1'b0);
    check(irq_slot_done, "interrupt raised");
    apb_write(IRQ_STATUS, 32'h0, 1'b0);
    apb_read(IRQ_STATUS, 32'h1, 1'b0);
    apb_write(IRQ_STATUS, 32'h1, 1'b0);
    apb_read(IRQ_STATUS, 32'h0, 1'b0);
    repeat (2) @(negedge pclk);
    check(!irq_slot_done, "interrupt cleared");
    users_fetched = 8'd0;
    users_done = 8'd0;
    write_descriptor_word(4, written_word0[2], 1'b0);

    // Arm and close in one write, then close by command
    apb_write(COMMAND, 32'h3, 1'b0);
    apb_read(STATUS, 32'h2, 1'b0);
    pulse(slot_done);
    apb_write(COMMAND, 32'h1, 1'b0);
    apb_write(COMMAND, 32'h2, 1'b0);
    apb_read(STATUS, 32'h2, 1'b0);
    pulse(ingest_close);
    core_cycles(3);
    apb_read(STATUS, 32'h2, 1'b0);
    pulse(slot_done);
    apb_read(STATUS, 32'h0, 1'b0);
    apb_read(IRQ_STATUS, 32'h1, 1'b0);
    apb_write(IRQ_STATUS, 32'h1, 1'b0);
    apb_write(IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  task automatic test_processing_cycles();
    logic [31:0] value;
    apb_write(COMMAND, 32'h1, 1'b0);
    @(negedge clk);
    ingest_close = 1'b1;
    @(negedge clk);
    ingest_close = 1'b0;
    core_cycles(99);
    slot_done = 1'b1;
    @(negedge clk);
    slot_done = 1'b0;
    apb_read_value(PROCESSING_CYCLES, value);
    check(value == 32'd100, $sformatf("processing cycles %0d, expected 100", value));
    apb_write(IRQ_STATUS, 32'h1, 1'b0);
  endtask

  task automatic test_drop_counters();
    for (int i = 0; i < 5; i++) pulse(drop_unarmed);
    for (int i = 0; i < 3; i++) pulse(drop_user);
    @(negedge clk);
    drop_region = 1'b1;
    core_cycles(70000);
    drop_region = 1'b0;
    apb_read(DROP_UNARMED, 32'd5, 1'b0);
    apb_read(DROP_USER, 32'd3, 1'b0);
    apb_read(DROP_REGION, 32'hFFFF, 1'b0);
    apb_write(COUNTER_CLEAR, 32'h0, 1'b0);
    apb_read(DROP_USER, 32'd3, 1'b0);
    apb_write(COUNTER_CLEAR, 32'h1, 1'b0);
    apb_read(DROP_UNARMED, 32'd0, 1'b0);
    apb_read(DROP_USER, 32'd0, 1'b0);
    apb_read(DROP_REGION, 32'd0, 1'b0);
  endtask

  task automatic test_rejected_users();
    apb_write(COMMAND, 32'h3, 1'b0);
    foreach (rejected_user_list[i]) begin
      @(negedge clk);
      rejected_valid = 1'b1;
      rejected_user = rejected_user_list[i];
    end
    @(negedge clk);
    rejected_valid = 1'b0;
    apb_read(REJECTED_USERS0, 32'h8000_0001, 1'b0);
    apb_read(REJECTED_USERS0 + 4, 32'h0000_0004, 1'b0);
    apb_read(REJECTED_USERS0 + 8, 32'h0, 1'b0);
    apb_read(REJECTED_USERS0 + 12, 32'h8000_0000, 1'b0);
    pulse(slot_done);
    apb_read(REJECTED_USERS0, 32'h8000_0001, 1'b0);
    apb_write(COMMAND, 32'h1, 1'b0);
    apb_read(REJECTED_USERS0, 32'h0, 1'b0);
    apb_read(REJECTED_USERS0 + 12, 32'h0, 1'b0);
    apb_write(COMMAND, 32'h2, 1'b0);
    finish_slot();
  endtask

  // The sequencer takes three cycles in four; APB writes use the fourth
  bit sequencer_running;
  int sequencer_reads;

  task automatic sequencer_reader();
    int phase = 0;
    bit current_valid = 1'b0;
    bit previous_valid;
    logic [7:0] current_address = '0;
    logic [7:0] previous_address;
    sequencer_reads = 0;
    while (sequencer_running) begin
      @(negedge clk);
      previous_valid = current_valid;
      previous_address = current_address;
      if (previous_valid) begin
        check(descriptor_read_data == u_control_registers.u_descriptor_ram.u_macro.memory[previous_address],
              "sequencer read data");
        sequencer_reads++;
      end
      current_valid = phase != 3;
      current_address = 8'(phase * 7 + 20);
      sequencer_read_valid = current_valid;
      sequencer_read_address = current_address;
      phase = (phase + 1) % 4;
    end
    @(negedge clk);
    sequencer_read_valid = 1'b0;
  endtask

  task automatic descriptor_writer();
    write_descriptor_word(10, 64'h0123_4567_89AB_CDEF, 1'b0);
    write_descriptor_word(11, 64'hFEDC_BA98_7654_3210, 1'b0);
    sequencer_running = 1'b0;
  endtask

  task automatic test_sequencer_priority();
    apb_write(COMMAND, 32'h3, 1'b0);
    users_fetched = 8'd128;
    sequencer_running = 1'b1;
    fork
      descriptor_writer();
      sequencer_reader();
    join
    check(u_control_registers.u_descriptor_ram.u_macro.memory[10] == 64'h0123_4567_89AB_CDEF, "word 10 written");
    check(u_control_registers.u_descriptor_ram.u_macro.memory[11] == 64'hFEDC_BA98_7654_3210, "word 11 written");
    check(sequencer_reads > 100, "sequencer kept reading");
    users_fetched = 8'd0;
    finish_slot();
    write_descriptor_word(10, expected_word0[5], 1'b0);
    write_descriptor_word(11, written_word1[5], 1'b0);
  endtask

  // CORE RESET ALONE
  task automatic core_reset_pulse(input int delay, input int length);
    core_cycles(delay);
    rst_n = 1'b0;
    core_cycles(length);
    rst_n = 1'b1;
    core_cycles(2);
  endtask

  // The APB side sees the end of a core reset up to three pclk cycles late
  task automatic wait_core_seen();
    repeat (4) @(negedge pclk);
  endtask

  task automatic finish_slot();
    pulse(slot_done);
    repeat (8) @(negedge pclk);
    apb_write(IRQ_STATUS, 32'h1, 1'b0);
  endtask

  task automatic test_core_reset_mid_access();
    int earlier;
    logic [31:0] value;
    for (int delay = 0; delay < 90; delay += 3) begin
      earlier = duplicate_executions + changed_executions;
      fork
        apb_access(1'b1, SLOT_CONFIG, {16'b0, 8'(delay), 8'd7});
        core_reset_pulse(delay, 1 + (delay % 23));
      join
      wait_core_seen();
      apb_read_value(SLOT_CONFIG, value);
      check(value == {16'b0, 8'(delay), 8'd7} || value == 32'h0, $sformatf("slot config after core reset: %08x", value));
      check(duplicate_executions + changed_executions == earlier, "core reset replayed or changed an access");
      apb_write(SLOT_CONFIG, 32'h0000_5505, 1'b0);
      apb_read(SLOT_CONFIG, 32'h0000_5505, 1'b0);
    end

    // Arm, then a core reset right after the access: never armed again
    for (int delay = 0; delay < 30; delay += 2) begin
      apb_write(COMMAND, 32'h1, 1'b0);
      earlier = processing_starts;
      core_reset_pulse(delay, 2);
      wait_core_seen();
      apb_read(STATUS, 32'h0, 1'b0);
      check(processing_starts == earlier, "core reset started processing");
    end

    // Accesses while the core is in reset
    rst_n = 1'b0;
    core_cycles(3);
    apb_write(IRQ_ENABLE, 32'h1, 1'b0);
    apb_read(SLOT_CONFIG, 32'h0, 1'b1);
    apb_write(SLOT_CONFIG, 32'h1, 1'b1);
    apb_read(IRQ_ENABLE, 32'h1, 1'b0);
    apb_read(IRQ_STATUS, 32'h0, 1'b0);
    rst_n = 1'b1;
    core_cycles(3);
    apb_access(1'b0, HW_CONFIG, 32'b0);
    check(read_value == (read_error ? 32'h0 : 32'h102), "first access after core reset");
    apb_read(HW_CONFIG, 32'h102, 1'b0);
    apb_read(IRQ_ENABLE, 32'h1, 1'b0);
    apb_write(IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  // APB RESET ALONE
  task automatic apb_reset_pulse(input int delay, input int length);
    core_cycles(delay);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    repeat (2) @(negedge pclk);
  endtask

  task automatic test_apb_reset_mid_access();
    int earlier;
    logic [31:0] value;
    for (int delay = 0; delay < 110; delay += 3) begin
      apb_write(SLOT_CONFIG, 32'h0000_0101, 1'b0);
      earlier = duplicate_executions + changed_executions;
      fork
        apb_access(1'b1, SLOT_CONFIG, {16'b0, 8'(delay + 2), 8'd9});
        apb_reset_pulse(delay, 1 + delay % 3);
      join
      repeat (2) @(negedge pclk);
      apb_read_value(SLOT_CONFIG, value);
      check(value == {16'b0, 8'(delay + 2), 8'd9} || value == 32'h0000_0101,
            $sformatf("slot config after APB reset: %08x", value));
      check(duplicate_executions + changed_executions == earlier, "APB reset replayed or changed an access");
      check(!apb_pready, "pready low outside an access");
    end

    // A commit held off by the sequencer is finished after the APB reset
    apb_write(COMMAND, 32'h3, 1'b0);
    users_fetched = 8'd128;
    apb_write(12'h8F0, 32'h0000_2222, 1'b0);
    @(negedge clk);
    sequencer_read_valid = 1'b1;
    sequencer_read_address = 8'd3;
    fork
      apb_access(1'b1, 12'h8F4, 32'h0000_0077);
      apb_reset_pulse(200, 2);
    join
    check(access_aborted, "commit ended before the APB reset");
    core_cycles(20);
    sequencer_read_valid = 1'b0;
    core_cycles(20);
    check(u_control_registers.u_descriptor_ram.u_macro.memory[8'h1E] == 64'h0000_0077_0000_2222,
          "commit that reached the core was completed");
    apb_read(STATUS, 32'h0000_8002, 1'b0);
    users_fetched = 8'd0;
    finish_slot();
    write_descriptor_word(8'h1E, expected_word0[15], 1'b0);

    // State is kept and the interrupt registers are cleared
    apb_write(IRQ_ENABLE, 32'h1, 1'b0);
    apb_write(COMMAND, 32'h1, 1'b0);
    fork
      apb_reset_pulse(0, 4);
      begin
        repeat (3) @(negedge pclk);
        check(!apb_pready, "pready low during APB reset");
      end
    join
    apb_read(STATUS, 32'h1, 1'b0);
    apb_read(IRQ_ENABLE, 32'h0, 1'b0);
    apb_write(COMMAND, 32'h2, 1'b0);

    // Slot done raised during the APB reset is kept
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    pulse(slot_done);
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    // Access in the first cycle after the reset ends
    @(negedge pclk);
    apb_access(1'b0, STATUS, 32'b0);
    check(!read_error && read_value == 32'h0, "first access after APB reset");
    repeat (4) @(negedge pclk);
    apb_read(IRQ_STATUS, 32'h1, 1'b0);
    apb_write(IRQ_STATUS, 32'h1, 1'b0);
  endtask

  // Slot done with either reset close behind it: raised once at most
  task automatic test_slot_done_with_resets();
    int rises;
    for (int delay = 0; delay < 40; delay += 2) begin
      apb_write(COMMAND, 32'h3, 1'b0);
      rises = irq_rises;
      fork
        pulse(slot_done);
        core_reset_pulse(delay, 3);
      join
      repeat (12) @(negedge pclk);
      check(irq_rises <= rises + 1, "slot done raised twice across core reset");
      apb_write(IRQ_STATUS, 32'h1, 1'b0);
      repeat (12) @(negedge pclk);
      apb_read(IRQ_STATUS, 32'h0, 1'b0);
    end
    for (int delay = 0; delay < 60; delay += 3) begin
      apb_write(COMMAND, 32'h3, 1'b0);
      rises = irq_rises;
      fork
        pulse(slot_done);
        apb_reset_pulse(delay, 1);
      join
      repeat (12) @(negedge pclk);
      check(irq_rises <= rises + 1, "slot done raised twice across APB reset");
      apb_write(IRQ_STATUS, 32'h1, 1'b0);
      repeat (12) @(negedge pclk);
      apb_read(IRQ_STATUS, 32'h0, 1'b0);
    end
    // No interrupt without a slot done
    rises = irq_rises;
    core_reset_pulse(0, 5);
    repeat (20) @(negedge pclk);
    check(irq_rises == rises, "core reset invented an interrupt");
  endtask

  // STREAM STATE
  task automatic beat(input bit last);
    @(negedge clk);
    beat_valid = 1'b1;
    beat_last = last;
    @(negedge clk);
    beat_valid = 1'b0;
    beat_last = 1'b0;
  endtask

  task automatic test_stream_rules();
    int starts;
    apb_write(SLOT_CONFIG, 32'h0000_0705, 1'b0);

    // Idle: ARM refused while open, alone or with CLOSE
    beat(1'b0);
    apb_read(STATUS, 32'h4, 1'b0);
    starts = processing_starts;
    apb_write(COMMAND, 32'h1, 1'b1);
    apb_write(COMMAND, 32'h3, 1'b1);
    apb_read(STATUS, 32'h4, 1'b0);
    check(processing_starts == starts, "refused ARM and CLOSE started processing");
    check(u_control_registers.slot_state == 2'd0, "refused ARM left idle");

    // The last beat closes the stream and the ARM is taken
    beat(1'b1);
    apb_read(STATUS, 32'h0, 1'b0);
    apb_write(COMMAND, 32'h1, 1'b0);
    apb_read(STATUS, 32'h1, 1'b0);
    check(user_count == 8'd5 && slot_number == 8'd7, "count and slot number latched at arm");

    // Ingest: CLOSE ends the stream and the slot
    beat(1'b0);
    apb_read(STATUS, 32'h5, 1'b0);
    apb_write(COMMAND, 32'h2, 1'b0);
    apb_read(STATUS, 32'h2, 1'b0);

    // Processing: CLOSE ends the stream and nothing else
    beat(1'b0);
    apb_read(STATUS, 32'h6, 1'b0);
    apb_write(COMMAND, 32'h2, 1'b0);
    apb_read(STATUS, 32'h2, 1'b0);
    @(negedge clk);
    rejected_valid = 1'b1;
    rejected_user = 7'd9;
    @(negedge clk);
    rejected_valid = 1'b0;
    beat(1'b0);
    finish_slot();

    // Idle: a refused ARM keeps the rejected users, CLOSE ends the stream
    apb_read(STATUS, 32'h4, 1'b0);
    apb_write(COMMAND, 32'h1, 1'b1);
    apb_read(REJECTED_USERS0, 32'h0000_0200, 1'b0);
    apb_write(COMMAND, 32'h2, 1'b0);
    apb_read(STATUS, 32'h0, 1'b0);
    apb_write(COMMAND, 32'h1, 1'b0);
    apb_read(REJECTED_USERS0, 32'h0, 1'b0);
    apb_write(COMMAND, 32'h2, 1'b0);
    finish_slot();

    // A core reset ends the stream
    beat(1'b0);
    apb_read(STATUS, 32'h4, 1'b0);
    core_reset_pulse(0, 3);
    wait_core_seen();
    apb_read(STATUS, 32'h0, 1'b0);
  endtask

  // ARM AGAINST A BEAT
  // One beat in the cycle before the ARM executes, in its cycle or in the
  // cycle after. The ARM sees the stream as the beats up to its own cycle
  // left it, and only a beat after it finds the slot ingesting.
  int  race_cases = 0;
  bit  beat_saw_ingesting;

  task automatic place_beat(input int offset, input bit last);
    if (offset < 0) begin
      while (!(u_control_registers.access_state == 3'd1 && u_control_registers.request_synced
               && u_control_registers.apb_ready)) @(negedge clk);
    end else begin
      while (!u_control_registers.executing) @(negedge clk);
      repeat (offset) @(negedge clk);
    end
    beat_valid = 1'b1;
    beat_last = last;
    beat_saw_ingesting = slot_ingesting;
    @(negedge clk);
    beat_valid = 1'b0;
    beat_last = 1'b0;
  endtask

  task automatic test_arm_race(input bit open_before, input bit last, input int offset);
    bit expect_refused;
    beat(!open_before);
    expect_refused = offset <= 0 ? !last : open_before;
    fork
      apb_access(1'b1, COMMAND, 32'h1);
      place_beat(offset, last);
    join
    check(read_error == expect_refused,
          $sformatf("open %0d, last %0d, beat at %0d: pslverr %0d", open_before, last, offset, read_error));
    check(beat_saw_ingesting == (offset > 0 && !expect_refused),
          $sformatf("open %0d, last %0d, beat at %0d: beat found ingesting %0d", open_before, last, offset, beat_saw_ingesting));
    check(stream_open == !last, $sformatf("open %0d, last %0d, beat at %0d: stream flag", open_before, last, offset));
    apb_read(STATUS, {29'b0, !last, expect_refused ? 2'd0 : 2'd1}, 1'b0);
    apb_write(COMMAND, 32'h2, 1'b0);
    if (!expect_refused) begin
      finish_slot();
    end
    apb_read(STATUS, 32'h0, 1'b0);
    race_cases++;
  endtask

  // MAIN SEQUENCE
  initial begin
    string vectors;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/control/descriptors.txt";
    end
    load_vectors(vectors);

    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    $display("%0t test_reset_values", $time);
    test_reset_values();
    $display("%0t test_descriptors", $time);
    test_descriptors();
    $display("%0t test_slot_flow", $time);
    test_slot_flow();
    $display("%0t test_processing_cycles", $time);
    test_processing_cycles();
    $display("%0t test_drop_counters", $time);
    test_drop_counters();
    $display("%0t test_rejected_users", $time);
    test_rejected_users();
    $display("%0t test_sequencer_priority", $time);
    test_sequencer_priority();
    $display("%0t test_core_reset_mid_access", $time);
    test_core_reset_mid_access();
    $display("%0t test_apb_reset_mid_access", $time);
    test_apb_reset_mid_access();
    $display("%0t test_slot_done_with_resets", $time);
    test_slot_done_with_resets();
    $display("%0t test_stream_rules", $time);
    test_stream_rules();
    $display("%0t test_arm_race", $time);
    for (int offset = -1; offset <= 1; offset++) begin
      for (int open_before = 0; open_before < 2; open_before++) begin
        for (int last = 0; last < 2; last++) begin
          test_arm_race(open_before[0], last[0], offset);
        end
      end
    end
    $display("%0d ARM and beat cases", race_cases);

    check(duplicate_executions == 0, $sformatf("%0d accesses executed twice", duplicate_executions));
    check(changed_executions == 0, $sformatf("%0d accesses executed changed", changed_executions));
    $display("%0d accesses executed, %0d stale requests answered, %0d abandoned, %0d aborted by core reset",
             executions, stale_answers, abandoned_accesses, aborted_requests);
    if (errors == 0) begin
      $display("PASS control");
    end else begin
      $display("FAIL control: %0d errors", errors);
    end
    $finish;
  end

endmodule
