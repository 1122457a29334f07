// Holds both resets from an unknown start, releases them and traces the control outputs.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_PCLK_CYCLES = 30;
  localparam int RUN_PCLK_CYCLES = 100;
  localparam int ACCESS_TIMEOUT = 200;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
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

  bluebottle_pucch dut (.*);

  // CLOCKS
  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  // TRACE
  // Each line gives the outputs after the numbered rising edge of their own
  // clock, counted from the start with both reset pins low.
  int core_edge = 0;
  int apb_edge = 0;

  always @(posedge clk) begin
    core_edge <= core_edge + 1;
  end

  always @(posedge pclk) begin
    apb_edge <= apb_edge + 1;
  end

  always @(negedge clk) begin
    $display("CORE %0d %b %b %b %b %b", core_edge, re_tready, llr_tvalid, llr_tlast, llr_tuser, scan_out[14:0]);
  end

  always @(negedge pclk) begin
    $display("APB %0d %b %b %b %b", apb_edge, apb_pready, apb_pslverr, irq_slot_done, scan_out[15]);
  end

  // RESET AND FIRST ACCESS
  // The pins rise between edges of both clocks, and a read of HW_CONFIG
  // starts on the first pclk edge after release.
  initial begin
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #3.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("RELEASE %0d %0d", core_edge, apb_edge);

    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    if (apb_pready === 1'b1) begin
      $display("ACCESS done %0d", apb_edge);
    end else begin
      $display("ACCESS timeout %0d", apb_edge);
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (RUN_PCLK_CYCLES) @(posedge pclk);
    $display("RESETX done");
    $finish;
  end

endmodule
