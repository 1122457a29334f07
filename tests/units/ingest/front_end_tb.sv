// Testbench of the front end as connected at the top: APB, control, ingest, grid and sequencer.
module front_end_tb;
  import bluebottle_pkg::*;

  localparam logic [11:0] SLOT_CONFIG = 12'h004;
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] DROP_UNARMED = 12'h018;
  localparam logic [11:0] DROP_USER = 12'h01C;
  localparam logic [11:0] DROP_REGION = 12'h020;
  localparam logic [11:0] PROCESSING_CYCLES = 12'h028;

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

  // PORTS AND NETS
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq_slot_done;
  logic         re_tvalid = 1'b0;
  logic         re_tready;
  logic [255:0] re_tdata = '0;
  logic [22:0]  re_tuser = '0;
  logic         re_tlast = 1'b0;

  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;
  logic        slot_done_request;
  logic        slot_done_acknowledge;
  logic        slot_ingesting;
  logic        processing_start;
  logic        slot_done;
  logic [7:0]  user_count;
  logic [7:0]  slot_number;
  logic        ingest_close;
  logic        stream_open;
  logic        stream_open_next;
  logic        stream_close;
  logic        drop_unarmed;
  logic        drop_user;
  logic        drop_region;
  logic [7:0]  users_fetched;
  logic [7:0]  users_done;
  logic        rejected_valid;
  logic [6:0]  rejected_user;
  logic        ingest_descriptor_read_valid;
  logic [7:0]  ingest_descriptor_read_address;
  logic        sequencer_descriptor_read_valid;
  logic [7:0]  sequencer_descriptor_read_address;
  logic [63:0] descriptor_read_data;
  logic         grid_write_valid;
  logic [9:0]   grid_write_pair;
  logic [255:0] grid_write_data;
  logic         combiner_grid_read_ready;
  logic         combiner_grid_data_valid;
  logic [255:0] combiner_grid_data;
  logic         estimator_grid_read_ready;
  logic         estimator_grid_data_valid;
  logic [255:0] estimator_grid_data;
  logic        job_valid;
  logic        job_ready = 1'b0;
  logic [6:0]  job_user;
  descriptor_t job_descriptor;
  logic        user_done = 1'b0;

  // UNITS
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
    .soft_buffer_level                 (12'h0),
    .ingest_descriptor_read_valid      (ingest_descriptor_read_valid),
    .ingest_descriptor_read_address    (ingest_descriptor_read_address),
    .sequencer_descriptor_read_valid   (sequencer_descriptor_read_valid),
    .sequencer_descriptor_read_address (sequencer_descriptor_read_address),
    .descriptor_read_data              (descriptor_read_data)
  );

  ingest u_ingest (
    .clk                     (clk),
    .reset                   (core_reset),
    .port_reset                  (core_port_reset),
    .scan_en                 (1'b0),
    .re_tvalid               (re_tvalid),
    .re_tready               (re_tready),
    .re_tdata                (re_tdata),
    .re_tuser                (re_tuser),
    .re_tlast                (re_tlast),
    .slot_ingesting          (slot_ingesting),
    .user_count              (user_count),
    .ingest_close            (ingest_close),
    .stream_close            (stream_close),
    .stream_open             (stream_open),
    .stream_open_next        (stream_open_next),
    .drop_unarmed            (drop_unarmed),
    .drop_user               (drop_user),
    .drop_region             (drop_region),
    .descriptor_read_valid   (ingest_descriptor_read_valid),
    .descriptor_read_address (ingest_descriptor_read_address),
    .descriptor_read_data    (descriptor_read_data),
    .grid_write_valid        (grid_write_valid),
    .grid_write_pair         (grid_write_pair),
    .grid_write_data         (grid_write_data)
  );

  grid_memory u_grid_memory (
    .clk                       (clk),
    .reset                     (core_reset),
    .scan_en                   (1'b0),
    .grid_write_valid          (grid_write_valid),
    .grid_write_pair           (grid_write_pair),
    .grid_write_data           (grid_write_data),
    .combiner_grid_read_valid  (1'b0),
    .combiner_grid_read_ready  (combiner_grid_read_ready),
    .combiner_grid_read_pair   (10'b0),
    .combiner_grid_data_valid  (combiner_grid_data_valid),
    .combiner_grid_data        (combiner_grid_data),
    .estimator_grid_read_valid (1'b0),
    .estimator_grid_read_ready (estimator_grid_read_ready),
    .estimator_grid_read_pair  (10'b0),
    .estimator_grid_data_valid (estimator_grid_data_valid),
    .estimator_grid_data       (estimator_grid_data)
  );

  slot_sequencer u_slot_sequencer (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (1'b0),
    .processing_start        (processing_start),
    .user_count              (user_count),
    .descriptor_read_valid   (sequencer_descriptor_read_valid),
    .descriptor_read_address (sequencer_descriptor_read_address),
    .descriptor_read_data    (descriptor_read_data),
    .job_valid               (job_valid),
    .job_ready               (job_ready),
    .job_user                (job_user),
    .job_descriptor          (job_descriptor),
    .user_done               (user_done),
    .users_fetched           (users_fetched),
    .users_done              (users_done),
    .rejected_valid          (rejected_valid),
    .rejected_user           (rejected_user),
    .slot_done               (slot_done)
  );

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

  int accepted_beats = 0;
  int unarmed_outcomes = 0;
  int ingested_outcomes = 0;

  always @(negedge clk) begin
    if (re_tvalid && re_tready) begin
      accepted_beats++;
    end
    if (drop_unarmed) begin
      unarmed_outcomes++;
    end
    if (grid_write_valid || drop_user || drop_region) begin
      ingested_outcomes++;
    end
  end

  // Both SRAM clients must never meet on the port
  always @(negedge clk) begin
    check(!(ingest_descriptor_read_valid && sequencer_descriptor_read_valid), "ingest and sequencer read together");
  end

  // The rest of the pipeline: takes each job and finishes the user soon after
  int jobs = 0;
  int pending_done = 0;

  always @(negedge clk) begin
    job_ready = 1'b1;
    user_done = 1'b0;
    if (job_valid) begin
      jobs++;
      pending_done++;
    end else if (pending_done > 0) begin
      pending_done--;
      user_done = 1'b1;
    end
  end

  // APB MASTER
  logic [31:0] read_value;
  logic        read_error;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready && waited < 400) begin
      @(negedge pclk);
      waited++;
    end
    check(apb_pready, $sformatf("APB access to %03x timed out", address));
    read_value = apb_prdata;
    read_error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
    check(!read_error, $sformatf("write %03x refused", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_access(1'b0, address, 32'b0);
    check(!read_error, $sformatf("read %03x refused", address));
    value = read_value;
  endtask

  // A new slot may only be armed once the previous one is done
  task automatic wait_idle();
    logic [31:0] status;
    int tries = 0;
    do begin
      apb_read(STATUS, status);
      tries++;
    end while (status[1:0] != 2'd0 && tries < 100);
    check(status[1:0] == 2'd0, "slot never returned to idle");
    if (irq_slot_done || u_apb_interface.irq_status) begin
      apb_write(IRQ_STATUS, 32'h1);
    end
  endtask

  // SCRIPT REPLAY
  int expected_counts [4] = '{0, 0, 0, 0};
  logic [255:0] expected_grid [1024];
  bit expected_written [1024];
  int slots = 0;

  task automatic replay(input string path);
    int file;
    string line;
    string kind;
    int user;
    logic [63:0] word;
    int count;
    logic [22:0] tuser;
    int last;
    logic [255:0] data;
    int outcome;
    logic [9:0] pair;
    int stream;
    logic [31:0] status;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      void'($sscanf(line, "%s", kind));
      if (kind != "B") begin
        re_tvalid = 1'b0;
        re_tlast = 1'b0;
      end
      // APB accesses end on pclk, so beats are realigned to clk afterwards
      case (kind)
        "D": begin
          void'($sscanf(line, "D %h %h", user, word));
          apb_write(12'h800 | 12'(user << 4), word[31:0]);
          apb_write(12'h804 | 12'(user << 4), word[63:32]);
          apb_write(12'h808 | 12'(user << 4), 32'h0);
          apb_write(12'h80C | 12'(user << 4), 32'h0);
          @(negedge clk);
        end
        "A": begin
          void'($sscanf(line, "A %h", count));
          wait_idle();
          apb_write(SLOT_CONFIG, {16'b0, 8'(slots), 8'(count)});
          apb_write(COMMAND, 32'h1);
          slots++;
          @(negedge clk);
        end
        "R": begin
          apb_access(1'b1, COMMAND, 32'h1);
          check(read_error, "ARM accepted with the stream open");
          apb_read(STATUS, status);
          check(status[2:0] == 3'b100, $sformatf("STATUS %08x after a refused ARM", status));
          refused_arms++;
          @(negedge clk);
        end
        "C": begin
          apb_write(COMMAND, 32'h2);
          @(negedge clk);
        end
        "G": begin
          void'($sscanf(line, "G %h", count));
          repeat (count) @(negedge clk);
        end
        "B": begin
          void'($sscanf(line, "B %h %d %h %d %h %d", tuser, last, data, outcome, pair, stream));
          re_tvalid = 1'b1;
          re_tuser = tuser;
          re_tlast = last[0];
          re_tdata = data;
          expected_counts[outcome]++;
          if (outcome == 0) begin
            expected_grid[pair] = data;
            expected_written[pair] = 1'b1;
          end
          @(negedge clk);
        end
        default: begin
        end
      endcase
    end
    $fclose(file);
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
  endtask

  // ARM AGAINST A BEAT
  // One beat is placed in the cycle before the ARM executes, in its cycle or
  // in the cycle after. The ARM must see every beat up to its own cycle and
  // none after, and each beat must be handled wholly before or after it.
  int refused_arms = 0;
  int race_cases = 0;

  task automatic place_beat(input int offset, input bit last);
    if (offset < 0) begin
      while (!(u_control_registers.access_state == 3'd1 && u_control_registers.request_synced
               && u_control_registers.apb_ready)) @(negedge clk);
    end else begin
      while (!u_control_registers.executing) @(negedge clk);
      repeat (offset) @(negedge clk);
    end
    re_tvalid = 1'b1;
    re_tuser = '0;
    re_tlast = last;
    @(negedge clk);
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
  endtask

  task automatic set_stream(input bit open);
    @(negedge clk);
    re_tvalid = 1'b1;
    re_tuser = 23'h7f;
    re_tlast = !open;
    @(negedge clk);
    re_tvalid = 1'b0;
    re_tlast = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  task automatic test_arm_race(input bit open_before, input bit last, input int offset);
    bit expect_open;
    bit expect_refused;
    int unarmed_before;
    int ingested_before;
    logic [31:0] status;

    wait_idle();
    apb_write(SLOT_CONFIG, 32'h0000_0001);
    set_stream(open_before);
    apb_read(STATUS, status);
    check(status[2] == open_before, $sformatf("STATUS %08x before the ARM", status));
    unarmed_before = unarmed_outcomes;
    ingested_before = ingested_outcomes;

    expect_open = offset <= 0 ? !last : open_before;
    expect_refused = expect_open;
    fork
      apb_access(1'b1, COMMAND, 32'h1);
      place_beat(offset, last);
    join
    repeat (10) @(negedge clk);
    check(read_error == expect_refused,
          $sformatf("open %0d, last %0d, beat at %0d: pslverr %0d", open_before, last, offset, read_error));
    if (offset > 0 && !expect_refused) begin
      check(ingested_outcomes == ingested_before + 1 && unarmed_outcomes == unarmed_before,
            $sformatf("open %0d, last %0d, beat at %0d: beat after the ARM not ingested", open_before, last, offset));
    end else begin
      check(unarmed_outcomes == unarmed_before + 1 && ingested_outcomes == ingested_before,
            $sformatf("open %0d, last %0d, beat at %0d: beat before the ARM not dropped as unarmed", open_before, last, offset));
    end
    apb_read(STATUS, status);
    check(status[2] == !last, $sformatf("open %0d, last %0d, beat at %0d: STATUS %08x", open_before, last, offset, status));
    // A last beat after the ARM closes the one-user slot, which soon ends
    if (!expect_refused && !(offset > 0 && last)) begin
      check(status[1:0] == 2'd1, $sformatf("STATUS %08x: ARM accepted but the slot is not ingesting", status));
    end

    // CLOSE ends the stream in every state, and the slot if one is ingesting
    apb_write(COMMAND, 32'h2);
    apb_read(STATUS, status);
    check(status[2] == 1'b0, $sformatf("STATUS %08x after CLOSE", status));
    race_cases++;
  endtask

  // ARM and CLOSE in one write are refused whole while the stream is open
  task automatic test_arm_close_refused();
    logic [31:0] status;
    wait_idle();
    set_stream(1'b1);
    apb_access(1'b1, COMMAND, 32'h3);
    check(read_error, "ARM and CLOSE accepted with the stream open");
    apb_read(STATUS, status);
    check(status[2:0] == 3'b100, $sformatf("STATUS %08x after a refused ARM and CLOSE", status));
    apb_write(COMMAND, 32'h2);
    apb_write(COMMAND, 32'h3);
    wait_idle();
    apb_read(STATUS, status);
    check(status[2:0] == 3'b000, $sformatf("STATUS %08x after ARM and CLOSE", status));
  endtask

  initial begin
    string vectors;
    logic [31:0] value;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/ingest/beats.txt";
    end
    repeat (4) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    replay(vectors);
    repeat (20) @(negedge clk);
    wait_idle();

    apb_read(DROP_UNARMED, value);
    check(value == 32'(expected_counts[1]), $sformatf("DROP_UNARMED %0d, expected %0d", value, expected_counts[1]));
    apb_read(DROP_USER, value);
    check(value == 32'(expected_counts[2]), $sformatf("DROP_USER %0d, expected %0d", value, expected_counts[2]));
    apb_read(DROP_REGION, value);
    check(value == 32'(expected_counts[3]), $sformatf("DROP_REGION %0d, expected %0d", value, expected_counts[3]));
    apb_read(PROCESSING_CYCLES, value);
    $display("last slot: %0d processing cycles", value);

    for (int pair = 0; pair < 1024; pair++) begin
      if (expected_written[pair]) begin
        case (pair % 4)
          0: check(u_grid_memory.g_bank[0].u_grid_bank.u_macro.memory[pair / 4] == expected_grid[pair], $sformatf("pair %0d", pair));
          1: check(u_grid_memory.g_bank[1].u_grid_bank.u_macro.memory[pair / 4] == expected_grid[pair], $sformatf("pair %0d", pair));
          2: check(u_grid_memory.g_bank[2].u_grid_bank.u_macro.memory[pair / 4] == expected_grid[pair], $sformatf("pair %0d", pair));
          default: check(u_grid_memory.g_bank[3].u_grid_bank.u_macro.memory[pair / 4] == expected_grid[pair], $sformatf("pair %0d", pair));
        endcase
      end
    end
    check(accepted_beats == expected_counts[0] + expected_counts[1] + expected_counts[2] + expected_counts[3],
          $sformatf("%0d beats accepted", accepted_beats));
    $display("%0d slots, %0d jobs, drops %0d unarmed, %0d user, %0d region, %0d refused arms",
             slots, jobs, expected_counts[1], expected_counts[2], expected_counts[3], refused_arms);

    for (int offset = -1; offset <= 1; offset++) begin
      for (int open_before = 0; open_before < 2; open_before++) begin
        for (int last = 0; last < 2; last++) begin
          test_arm_race(open_before[0], last[0], offset);
        end
      end
    end
    test_arm_close_refused();
    $display("%0d ARM and beat cases", race_cases);
    if (errors == 0) begin
      $display("PASS front_end");
    end else begin
      $display("FAIL front_end: %0d errors", errors);
    end
    $finish;
  end

endmodule
