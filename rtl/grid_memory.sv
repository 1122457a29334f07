// Four grid banks with the ingest write port and two arbitrated read ports.
module grid_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // INGEST WRITE
  input  logic         grid_write_valid,
  input  logic [9:0]   grid_write_pair,
  input  logic [255:0] grid_write_data,

  // COMBINER READ
  input  logic         combiner_grid_read_valid,
  output logic         combiner_grid_read_ready,
  input  logic [9:0]   combiner_grid_read_pair,
  output logic         combiner_grid_data_valid,
  output logic [255:0] combiner_grid_data,

  // ESTIMATOR READ
  input  logic         estimator_grid_read_valid,
  output logic         estimator_grid_read_ready,
  input  logic [9:0]   estimator_grid_read_pair,
  output logic         estimator_grid_data_valid,
  output logic [255:0] estimator_grid_data
);

  logic gated_clk;
  logic clock_enable;
  logic combiner_transfer;
  logic estimator_transfer;
  logic combiner_pending;
  logic estimator_pending;
  logic [3:0] combiner_select;          // one-hot bank of the read in flight
  logic [3:0] estimator_select;
  logic [255:0] combiner_word;
  logic [255:0] estimator_word;

  // CLOCK GATE
  assign clock_enable = reset
                      | combiner_pending
                      | estimator_pending
                      | combiner_grid_data_valid
                      | estimator_grid_data_valid
                      | grid_write_valid
                      | combiner_grid_read_valid
                      | estimator_grid_read_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ARBITRATION
  // The write wins its bank, then the combiner, then the estimator
  logic write_blocks_combiner;
  logic write_blocks_estimator;
  logic combiner_blocks_estimator;

  assign write_blocks_combiner = grid_write_valid && grid_write_pair[1:0] == combiner_grid_read_pair[1:0];
  assign write_blocks_estimator = grid_write_valid && grid_write_pair[1:0] == estimator_grid_read_pair[1:0];
  assign combiner_blocks_estimator = combiner_grid_read_valid
                                  && combiner_grid_read_pair[1:0] == estimator_grid_read_pair[1:0];

  assign combiner_grid_read_ready = !write_blocks_combiner;
  assign estimator_grid_read_ready = !write_blocks_estimator && !combiner_blocks_estimator;
  assign combiner_transfer = combiner_grid_read_valid && combiner_grid_read_ready;
  assign estimator_transfer = estimator_grid_read_valid && estimator_grid_read_ready;

  // BANKS
  logic [3:0][255:0] bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       write_hit;
    logic       combiner_hit;
    logic       estimator_hit;
    logic [7:0] address;

    assign write_hit = grid_write_valid && grid_write_pair[1:0] == 2'(bank);
    assign combiner_hit = combiner_transfer && combiner_grid_read_pair[1:0] == 2'(bank);
    assign estimator_hit = estimator_transfer && estimator_grid_read_pair[1:0] == 2'(bank);

    always_comb begin
      if (write_hit) begin
        address = grid_write_pair[9:2];
      end else if (combiner_hit) begin
        address = combiner_grid_read_pair[9:2];
      end else begin
        address = estimator_grid_read_pair[9:2];
      end
    end

    sram_256x256 u_grid_bank (
      .clk          (gated_clk),
      .chip_enable  (write_hit || combiner_hit || estimator_hit),
      .write_enable (write_hit),
      .address      (address),
      .write_data   (grid_write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // READ RETURN
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      combiner_pending <= 1'b0;
      estimator_pending <= 1'b0;
      combiner_grid_data_valid <= 1'b0;
      estimator_grid_data_valid <= 1'b0;
    end else begin
      combiner_pending <= combiner_transfer;
      estimator_pending <= estimator_transfer;
      combiner_grid_data_valid <= combiner_pending;
      estimator_grid_data_valid <= estimator_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (combiner_transfer) begin
      combiner_select <= 4'b0001 << combiner_grid_read_pair[1:0];
    end
    if (estimator_transfer) begin
      estimator_select <= 4'b0001 << estimator_grid_read_pair[1:0];
    end
  end

  // One-hot AND-OR selection maps to complex gates more cheaply than a
  // binary four-way multiplexer on 256 bits.
  always_comb begin
    combiner_word = '0;
    estimator_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      combiner_word = combiner_word | (bank_read_data[bank] & {256{combiner_select[bank]}});
      estimator_word = estimator_word | (bank_read_data[bank] & {256{estimator_select[bank]}});
    end
  end

  // The data registers load on every enabled cycle, without a hold mux,
  // and are only meaningful with their valid bit.
  always_ff @(posedge gated_clk) begin
    combiner_grid_data <= combiner_word;
    estimator_grid_data <= estimator_word;
  end

endmodule
