// Testbench of the grid banks' read arbitration against the model's cycle script.
module grid_memory_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic         grid_write_valid = 1'b0;
  logic [9:0]   grid_write_pair = '0;
  logic [255:0] grid_write_data = '0;
  logic         combiner_grid_read_valid = 1'b0;
  logic         combiner_grid_read_ready;
  logic [9:0]   combiner_grid_read_pair = '0;
  logic         combiner_grid_data_valid;
  logic [255:0] combiner_grid_data;
  logic         estimator_grid_read_valid = 1'b0;
  logic         estimator_grid_read_ready;
  logic [9:0]   estimator_grid_read_pair = '0;
  logic         estimator_grid_data_valid;
  logic [255:0] estimator_grid_data;

  grid_memory u_grid_memory (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (1'b0),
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

  int errors = 0;
  int combiner_reads = 0;
  int estimator_reads = 0;
  int held_off = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  // Same widening as the generator
  function automatic logic [255:0] widen(input logic [63:0] seed);
    return {seed ^ 64'hFFFF_FFFF_FFFF_FFFF, seed ^ 64'hAAAA_AAAA_AAAA_AAAA, seed ^ 64'h5555_5555_5555_5555, seed};
  endfunction

  task automatic replay(input string path);
    int file;
    string line;
    int write_valid;
    logic [9:0] write_pair;
    logic [63:0] write_seed;
    int combiner_valid;
    logic [9:0] combiner_pair;
    int estimator_valid;
    logic [9:0] estimator_pair;
    int combiner_ready;
    int estimator_ready;
    int combiner_data_valid;
    logic [63:0] combiner_seed;
    int estimator_data_valid;
    logic [63:0] estimator_seed;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      void'($sscanf(line, "S %d %h %h %d %h %d %h %d %d %d %h %d %h",
                    write_valid, write_pair, write_seed, combiner_valid, combiner_pair,
                    estimator_valid, estimator_pair, combiner_ready, estimator_ready,
                    combiner_data_valid, combiner_seed, estimator_data_valid, estimator_seed));
      grid_write_valid = write_valid[0];
      grid_write_pair = write_pair;
      grid_write_data = widen(write_seed);
      combiner_grid_read_valid = combiner_valid[0];
      combiner_grid_read_pair = combiner_pair;
      estimator_grid_read_valid = estimator_valid[0];
      estimator_grid_read_pair = estimator_pair;
      #0.1;
      // Ready is only defined while the port requests
      check(combiner_valid == 0 || combiner_grid_read_ready == combiner_ready[0], "combiner ready");
      check(estimator_valid == 0 || estimator_grid_read_ready == estimator_ready[0], "estimator ready");
      check(combiner_grid_data_valid == combiner_data_valid[0], "combiner data valid");
      check(estimator_grid_data_valid == estimator_data_valid[0], "estimator data valid");
      if (combiner_data_valid != 0) begin
        check(combiner_grid_data == widen(combiner_seed), "combiner data");
        combiner_reads++;
      end
      if (estimator_data_valid != 0) begin
        check(estimator_grid_data == widen(estimator_seed), "estimator data");
        estimator_reads++;
      end
      if (combiner_ready == 0 || estimator_ready == 0) begin
        held_off++;
      end
      @(negedge clk);
    end
    $fclose(file);
  endtask

  // Reset with a read in flight: no data valid from it afterwards
  task automatic test_reset_mid_read();
    grid_write_valid = 1'b0;
    combiner_grid_read_valid = 1'b1;
    estimator_grid_read_valid = 1'b1;
    estimator_grid_read_pair = 10'd1;
    @(negedge clk);
    combiner_grid_read_valid = 1'b0;
    estimator_grid_read_valid = 1'b0;
    reset = 1'b1;
    @(negedge clk);
    check(!combiner_grid_data_valid && !estimator_grid_data_valid, "data valid in reset");
    reset = 1'b0;
    repeat (3) begin
      @(negedge clk);
      check(!combiner_grid_data_valid && !estimator_grid_data_valid, "data valid from a read before reset");
    end
  endtask

  initial begin
    string vectors;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/grid_memory/requests.txt";
    end
    repeat (3) @(negedge clk);
    reset = 1'b0;
    replay(vectors);
    test_reset_mid_read();
    $display("%0d combiner reads, %0d estimator reads, %0d cycles with a port held off",
             combiner_reads, estimator_reads, held_off);
    if (errors == 0) begin
      $display("PASS grid_memory");
    end else begin
      $display("FAIL grid_memory: %0d errors", errors);
    end
    $finish;
  end

endmodule
