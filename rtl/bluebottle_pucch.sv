// PUCCH format 2/3/4 demodulator and UCI extractor.
module bluebottle_pucch
  import bluebottle_pkg::*;
#(
  parameter int ANTENNA_LANES = 1
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // RE INPUT
  input  logic         re_tvalid,
  output logic         re_tready,
  input  logic [255:0] re_tdata,
  input  logic [22:0]  re_tuser,
  input  logic         re_tlast,

  // LLR OUTPUT
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic [35:0]  llr_tdata,
  output logic [11:0]  llr_tuser,
  output logic         llr_tlast,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq_slot_done,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic core_port_reset;
  logic apb_reset;
  logic apb_port_reset;

  reset_synchronizer u_core_reset_synchronizer (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset),
    .port_reset  (core_port_reset)
  );

  reset_synchronizer u_apb_reset_synchronizer (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .test_mode   (test_mode),
    .reset       (apb_reset),
    .port_reset  (apb_port_reset)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // APB CROSSING
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;
  logic        slot_done_request;
  logic        slot_done_acknowledge;

  apb_interface u_apb_interface (
    .pclk                  (pclk),
    .apb_reset             (apb_reset),
    .apb_port_reset        (apb_port_reset),
    .core_reset            (core_port_reset),
    .scan_en               (scan_en),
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

  // CONTROL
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
  logic [11:0] soft_buffer_level;
  logic        ingest_descriptor_read_valid;
  logic [7:0]  ingest_descriptor_read_address;
  logic        sequencer_descriptor_read_valid;
  logic [7:0]  sequencer_descriptor_read_address;
  logic [63:0] descriptor_read_data;

  control_registers #(
    .ANTENNA_LANES (ANTENNA_LANES)
  ) u_control_registers (
    .clk                               (clk),
    .reset                             (core_reset),
    .apb_reset                         (apb_port_reset),
    .scan_en                           (scan_en),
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
    .ingest_descriptor_read_valid      (ingest_descriptor_read_valid),
    .ingest_descriptor_read_address    (ingest_descriptor_read_address),
    .sequencer_descriptor_read_valid   (sequencer_descriptor_read_valid),
    .sequencer_descriptor_read_address (sequencer_descriptor_read_address),
    .descriptor_read_data              (descriptor_read_data)
  );

  // INGEST
  logic         grid_write_valid;
  logic [9:0]   grid_write_pair;
  logic [255:0] grid_write_data;

  ingest u_ingest (
    .clk                         (clk),
    .reset                       (core_reset),
    .port_reset                  (core_port_reset),
    .scan_en                     (scan_en),
    .re_tvalid                   (re_tvalid),
    .re_tready                   (re_tready),
    .re_tdata                    (re_tdata),
    .re_tuser                    (re_tuser),
    .re_tlast                    (re_tlast),
    .slot_ingesting              (slot_ingesting),
    .user_count                  (user_count),
    .ingest_close                (ingest_close),
    .stream_close                (stream_close),
    .stream_open                 (stream_open),
    .stream_open_next            (stream_open_next),
    .drop_unarmed                (drop_unarmed),
    .drop_user                   (drop_user),
    .drop_region                 (drop_region),
    .descriptor_read_valid       (ingest_descriptor_read_valid),
    .descriptor_read_address     (ingest_descriptor_read_address),
    .descriptor_read_data        (descriptor_read_data),
    .grid_write_valid            (grid_write_valid),
    .grid_write_pair             (grid_write_pair),
    .grid_write_data             (grid_write_data)
  );

  // GRID
  logic         combiner_grid_read_valid;
  logic         combiner_grid_read_ready;
  logic [9:0]   combiner_grid_read_pair;
  logic         combiner_grid_data_valid;
  logic [255:0] combiner_grid_data;
  logic         estimator_grid_read_valid;
  logic         estimator_grid_read_ready;
  logic [9:0]   estimator_grid_read_pair;
  logic         estimator_grid_data_valid;
  logic [255:0] estimator_grid_data;

  grid_memory u_grid_memory (
    .clk                       (clk),
    .reset                     (core_reset),
    .scan_en                   (scan_en),
    .grid_write_valid          (grid_write_valid),
    .grid_write_pair           (grid_write_pair),
    .grid_write_data           (grid_write_data),
    .combiner_grid_read_valid  (combiner_grid_read_valid),
    .combiner_grid_read_ready  (combiner_grid_read_ready),
    .combiner_grid_read_pair   (combiner_grid_read_pair),
    .combiner_grid_data_valid  (combiner_grid_data_valid),
    .combiner_grid_data        (combiner_grid_data),
    .estimator_grid_read_valid (estimator_grid_read_valid),
    .estimator_grid_read_ready (estimator_grid_read_ready),
    .estimator_grid_read_pair  (estimator_grid_read_pair),
    .estimator_grid_data_valid (estimator_grid_data_valid),
    .estimator_grid_data       (estimator_grid_data)
  );

  // SEQUENCER
  logic        job_valid;
  logic        job_ready;
  logic [6:0]  job_user;
  descriptor_t job_descriptor;
  logic        user_done;

  slot_sequencer u_slot_sequencer (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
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

  // DMRS REFERENCES
  logic        dmrs_start_valid;
  logic        dmrs_start_ready;
  descriptor_t dmrs_start_descriptor;
  logic [3:0]  dmrs_start_symbol;
  logic        reference_valid;
  logic        reference_ready;
  logic [15:0] reference_i;
  logic [15:0] reference_q;
  logic        reference_last;

  dmrs_generator u_dmrs_generator (
    .clk                   (clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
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

  // CHANNEL ESTIMATION
  logic              handoff_valid;
  logic              handoff_ready;
  logic [6:0]        handoff_user;
  descriptor_t       handoff_descriptor;
  logic [6:0]        handoff_estimate_base;
  logic [3:0][31:0]  handoff_noise;
  logic              estimate_read_valid;
  logic [6:0]        estimate_read_address;
  logic [63:0]       estimate_read_data;
  logic              estimate_release;
  logic [6:0]        estimate_release_words;

  channel_estimator #(
    .ANTENNA_LANES (ANTENNA_LANES)
  ) u_channel_estimator (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .job_valid              (job_valid),
    .job_ready              (job_ready),
    .job_user               (job_user),
    .job_descriptor         (job_descriptor),
    .grid_read_valid        (estimator_grid_read_valid),
    .grid_read_ready        (estimator_grid_read_ready),
    .grid_read_pair         (estimator_grid_read_pair),
    .grid_data_valid        (estimator_grid_data_valid),
    .grid_data              (estimator_grid_data),
    .dmrs_start_valid       (dmrs_start_valid),
    .dmrs_start_ready       (dmrs_start_ready),
    .dmrs_start_descriptor  (dmrs_start_descriptor),
    .dmrs_start_symbol      (dmrs_start_symbol),
    .reference_valid        (reference_valid),
    .reference_ready        (reference_ready),
    .reference_i            (reference_i),
    .reference_q            (reference_q),
    .reference_last         (reference_last),
    .handoff_valid          (handoff_valid),
    .handoff_ready          (handoff_ready),
    .handoff_user           (handoff_user),
    .handoff_descriptor     (handoff_descriptor),
    .handoff_estimate_base  (handoff_estimate_base),
    .handoff_noise          (handoff_noise),
    .estimate_read_valid    (estimate_read_valid),
    .estimate_read_address  (estimate_read_address),
    .estimate_read_data     (estimate_read_data),
    .estimate_release       (estimate_release),
    .estimate_release_words (estimate_release_words)
  );

  // COMBINING
  logic        sample_valid;
  logic        sample_ready;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [15:0] sample_gain;
  logic        sample_last_symbol;
  logic        sample_last_user;
  logic [1:0]  sample_format;
  logic [4:0]  sample_prb_count;
  logic        sample_occ_length_4;
  logic [1:0]  sample_occ_index;
  logic        context_valid;
  logic        context_ready;
  logic [6:0]  context_user;
  descriptor_t context_descriptor;
  logic [7:0]  context_slot_number;

  combiner #(
    .ANTENNA_LANES (ANTENNA_LANES)
  ) u_combiner (
    .clk                    (clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .slot_number            (slot_number),
    .handoff_valid          (handoff_valid),
    .handoff_ready          (handoff_ready),
    .handoff_user           (handoff_user),
    .handoff_descriptor     (handoff_descriptor),
    .handoff_estimate_base  (handoff_estimate_base),
    .handoff_noise          (handoff_noise),
    .estimate_read_valid    (estimate_read_valid),
    .estimate_read_address  (estimate_read_address),
    .estimate_read_data     (estimate_read_data),
    .estimate_release       (estimate_release),
    .estimate_release_words (estimate_release_words),
    .grid_read_valid        (combiner_grid_read_valid),
    .grid_read_ready        (combiner_grid_read_ready),
    .grid_read_pair         (combiner_grid_read_pair),
    .grid_data_valid        (combiner_grid_data_valid),
    .grid_data              (combiner_grid_data),
    .sample_valid           (sample_valid),
    .sample_ready           (sample_ready),
    .sample_i               (sample_i),
    .sample_q               (sample_q),
    .sample_gain            (sample_gain),
    .sample_last_symbol     (sample_last_symbol),
    .sample_last_user       (sample_last_user),
    .sample_format          (sample_format),
    .sample_prb_count       (sample_prb_count),
    .sample_occ_length_4    (sample_occ_length_4),
    .sample_occ_index       (sample_occ_index),
    .context_valid          (context_valid),
    .context_ready          (context_ready),
    .context_user           (context_user),
    .context_descriptor     (context_descriptor),
    .context_slot_number    (context_slot_number)
  );

  // DE-PRECODING
  logic        symbol_valid;
  logic        symbol_ready;
  logic [15:0] symbol_i;
  logic [15:0] symbol_q;
  logic [15:0] symbol_gain;
  logic        symbol_last_symbol;
  logic        symbol_last_user;

  deprecoder #(.ANTENNA_LANES (ANTENNA_LANES)) u_deprecoder (
    .clk                 (clk),
    .reset               (core_reset),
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

  // DEMAPPING
  logic        soft_write_valid;
  logic [10:0] soft_write_address;
  logic [38:0] soft_write_data;
  logic [11:0] soft_commit_pointer;
  logic [11:0] soft_read_pointer;

  demapper u_demapper (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .context_valid       (context_valid),
    .context_ready       (context_ready),
    .context_user        (context_user),
    .context_descriptor  (context_descriptor),
    .context_slot_number (context_slot_number),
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

  // LLR OUTPUT
  llr_output u_llr_output (
    .clk                 (clk),
    .reset               (core_reset),
    .port_reset          (core_port_reset),
    .scan_en             (scan_en),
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

endmodule
