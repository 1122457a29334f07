// Shifts a random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bluebottle_pucch dut (.*);

  // SHIFT CLOCKS
  // Both domains shift at 100 MHz in phase. Their chains never meet, so the
  // phase between them does not matter.
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // PATTERN
  // Each line gives the scan inputs applied before a rising edge and the scan
  // outputs after it.
  int cycles;
  int seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no cycle count");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    scan_in = 16'($urandom(seed));

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      scan_in = 16'($urandom);
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
