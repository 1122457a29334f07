// De-precoder: inverse DFT of formats 3 and 4, cover despreading and the format 2 bypass.
module deprecoder #(
  parameter int ANTENNA_LANES = 1,
  parameter int ENGINE_BANKS = ANTENNA_LANES > 1 ? 3 : 1,  // register-file banks of the engine at two lanes
  parameter int BYPASS_DEPTH = ANTENNA_LANES > 1 ? 16 : 8   // format 2 samples
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic [15:0] sample_gain,
  input  logic        sample_last_symbol,
  input  logic        sample_last_user,
  input  logic [1:0]  sample_format,
  input  logic [4:0]  sample_prb_count,
  input  logic        sample_occ_length_4,
  input  logic [1:0]  sample_occ_index,

  output logic        symbol_valid,
  input  logic        symbol_ready,
  output logic [15:0] symbol_i,
  output logic [15:0] symbol_q,
  output logic [15:0] symbol_gain,
  output logic        symbol_last_symbol,
  output logic        symbol_last_user
);

  // CLOCK GATE
  logic gated_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || reset || sample_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT
  logic [1:0]  write_request;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        job_valid;
  logic        job_ready;
  logic [6:0]  job_base;
  logic [4:0]  job_prb_count;
  logic        record_valid;
  logic [6:0]  record_base;
  logic [4:0]  record_prb_count;
  logic        record_format_4;
  logic        record_occ_length_4;
  logic [1:0]  record_occ_index;
  logic        record_last_user;
  logic [15:0] record_gain;
  logic        record_release;
  logic [49:0] bypass_head;
  logic        bypass_empty;
  logic        bypass_pop;
  logic        order_head;
  logic        order_empty;
  logic        order_pop;
  logic        input_busy;

  deprecoder_input #(.BYPASS_DEPTH(BYPASS_DEPTH)) u_input (
    .clk                 (gated_clk),
    .reset               (reset),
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
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_base            (job_base),
    .job_prb_count       (job_prb_count),
    .record_valid        (record_valid),
    .record_base         (record_base),
    .record_prb_count    (record_prb_count),
    .record_format_4     (record_format_4),
    .record_occ_length_4 (record_occ_length_4),
    .record_occ_index    (record_occ_index),
    .record_last_user    (record_last_user),
    .record_gain         (record_gain),
    .record_release      (record_release),
    .bypass_head         (bypass_head),
    .bypass_empty        (bypass_empty),
    .bypass_pop          (bypass_pop),
    .order_head          (order_head),
    .order_empty         (order_empty),
    .order_pop           (order_pop),
    .busy                (input_busy)
  );

  // READ-OUT
  logic [3:0]       transformed;       // symbols stored back and not yet read out
  logic             symbol_done;
  logic             engine_busy;
  logic [1:0]       read_request;
  logic [6:0]       read_address;
  logic             read_grant;
  logic [1:0][63:0] ram_read_data;
  logic [49:0]      output_head;
  logic             output_empty;
  logic             output_pop;
  logic             readout_busy;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      transformed <= '0;
    end else begin
      transformed <= transformed + (symbol_done ? 4'd1 : 4'd0) - (record_release ? 4'd1 : 4'd0);
    end
  end

  deprecoder_readout #(.SWEEP_MAP(ANTENNA_LANES == 1)) u_readout (
    .clk                 (gated_clk),
    .reset               (reset),
    .symbol_ready        (transformed != '0),
    .record_valid        (record_valid),
    .record_base         (record_base),
    .record_prb_count    (record_prb_count),
    .record_format_4     (record_format_4),
    .record_occ_length_4 (record_occ_length_4),
    .record_occ_index    (record_occ_index),
    .record_last_user    (record_last_user),
    .record_gain         (record_gain),
    .record_release      (record_release),
    .read_request        (read_request),
    .read_address        (read_address),
    .read_grant          (read_grant),
    .ram_read_data       (ram_read_data),
    .output_head         (output_head),
    .output_empty        (output_empty),
    .output_pop          (output_pop),
    .busy                (readout_busy)
  );

  // ENGINE AND PORT ARBITRATION
  logic [1:0]       readout_access;
  logic [1:0]       chip_enable;
  logic [1:0]       write_enable;
  logic [1:0][6:0]  ram_address;
  logic [1:0][63:0] ram_write_data;

  assign read_grant = |readout_access;

  if (ANTENNA_LANES == 1) begin : g_sweep
    // Intake writes first, then engine writes, read-out reads and engine reads, macro by macro
    logic [1:0]       engine_read_request;
    logic [1:0]       engine_read_grant;
    logic [1:0]       engine_read_access;
    logic [6:0]       engine_read_address;
    logic [1:0]       engine_write;
    logic [1:0][6:0]  engine_write_address;
    logic [1:0][63:0] engine_write_data;

    deprecoder_sweep_engine u_engine (
      .clk           (gated_clk),
      .reset         (reset),
      .job_valid     (job_valid),
      .job_ready     (job_ready),
      .job_base      (job_base),
      .job_prb_count (job_prb_count),
      .symbol_done   (symbol_done),
      .read_request  (engine_read_request),
      .read_address  (engine_read_address),
      .read_grant    (engine_read_grant),
      .ram_read_data (ram_read_data),
      .write_blocked (write_request),
      .write_request (engine_write),
      .write_address (engine_write_address),
      .write_data    (engine_write_data),
      .busy          (engine_busy)
    );

    assign readout_access = read_request & ~write_request & ~engine_write;
    assign engine_read_grant = ~(write_request | engine_write | readout_access);
    assign engine_read_access = engine_read_request & engine_read_grant;

    always_comb begin
      for (int macro = 0; macro < 2; macro++) begin
        chip_enable[macro] = write_request[macro] || engine_write[macro] || readout_access[macro]
                          || engine_read_access[macro];
        write_enable[macro] = write_request[macro] || engine_write[macro];
        ram_write_data[macro] = write_request[macro] ? write_data : engine_write_data[macro];
        if (write_request[macro]) begin
          ram_address[macro] = write_address;
        end else if (engine_write[macro]) begin
          ram_address[macro] = engine_write_address[macro];
        end else if (readout_access[macro]) begin
          ram_address[macro] = read_address;
        end else begin
          ram_address[macro] = engine_read_address;
        end
      end
    end
  end else begin : g_banks
    // Input writes first, then the read-out, then the engine, macro by macro
    logic [1:0]       engine_request;
    logic             engine_write;
    logic [6:0]       engine_address;
    logic [1:0][63:0] engine_write_data;
    logic [1:0]       engine_grant;
    logic [1:0]       engine_access;

    deprecoder_engine #(.BANKS(ENGINE_BANKS)) u_engine (
      .clk            (gated_clk),
      .reset          (reset),
      .job_valid      (job_valid),
      .job_ready      (job_ready),
      .job_base       (job_base),
      .job_prb_count  (job_prb_count),
      .symbol_done    (symbol_done),
      .ram_request    (engine_request),
      .ram_write      (engine_write),
      .ram_address    (engine_address),
      .ram_write_data (engine_write_data),
      .ram_grant      (engine_grant),
      .ram_read_data  (ram_read_data),
      .busy           (engine_busy)
    );

    assign readout_access = read_request & ~write_request;
    assign engine_grant = ~(write_request | readout_access);
    assign engine_access = engine_request & engine_grant;

    always_comb begin
      for (int macro = 0; macro < 2; macro++) begin
        chip_enable[macro] = write_request[macro] || readout_access[macro] || engine_access[macro];
        write_enable[macro] = write_request[macro] || engine_access[macro] && engine_write;
        ram_write_data[macro] = write_request[macro] ? write_data : engine_write_data[macro];
        if (write_request[macro]) begin
          ram_address[macro] = write_address;
        end else if (readout_access[macro]) begin
          ram_address[macro] = read_address;
        end else begin
          ram_address[macro] = engine_address;
        end
      end
    end
  end

  sram_128x64 u_deprecoder_ram0 (
    .clk          (gated_clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (ram_address[0]),
    .write_data   (ram_write_data[0]),
    .read_data    (ram_read_data[0])
  );

  sram_128x64 u_deprecoder_ram1 (
    .clk          (gated_clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (ram_address[1]),
    .write_data   (ram_write_data[1]),
    .read_data    (ram_read_data[1])
  );

  // OUTPUT MERGE
  // The order FIFO names the path of the oldest open user
  logic [49:0] selected;
  logic        selected_valid;

  assign selected = order_head ? bypass_head : output_head;
  assign selected_valid = !order_empty && (order_head ? !bypass_empty : !output_empty);

  assign symbol_valid = selected_valid;
  assign symbol_i = selected[15:0];
  assign symbol_q = selected[31:16];
  assign symbol_gain = selected[47:32];
  assign symbol_last_symbol = selected[48];
  assign symbol_last_user = selected[49];

  assign bypass_pop = symbol_valid && symbol_ready && order_head;
  assign output_pop = symbol_valid && symbol_ready && !order_head;
  assign order_pop = symbol_valid && symbol_ready && symbol_last_user;

  // BUSY
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= input_busy || engine_busy || readout_busy || transformed != '0
           || sample_valid;
    end
  end

endmodule
