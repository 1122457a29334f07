// Turns each RE beat's tags into a grid pair address and writes it, or drops and counts it.
module ingest
  import bluebottle_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,
  input  logic         scan_en,

  // RE INPUT
  input  logic         re_tvalid,
  output logic         re_tready,
  input  logic [255:0] re_tdata,
  input  logic [22:0]  re_tuser,
  input  logic         re_tlast,

  // SLOT CONTROL
  input  logic         slot_ingesting,
  input  logic [7:0]   user_count,
  output logic         ingest_close,
  input  logic         stream_close,
  output logic         stream_open,
  output logic         stream_open_next,
  output logic         drop_unarmed,
  output logic         drop_user,
  output logic         drop_region,

  // DESCRIPTOR LOOKUP
  output logic         descriptor_read_valid,
  output logic [7:0]   descriptor_read_address,
  input  logic [63:0]  descriptor_read_data,

  // GRID WRITE
  output logic         grid_write_valid,
  output logic [9:0]   grid_write_pair,
  output logic [255:0] grid_write_data
);

  logic gated_clk;
  logic clock_enable;
  logic busy;
  logic accept;
  logic closing;                        // re_tlast taken, slot_ingesting not yet low
  logic ingesting_now;
  logic user_below_count;

  // The port must not take a beat while the pipeline is in reset
  assign re_tready = ~port_reset;
  assign accept = re_tvalid && re_tready;

  // CLOCK GATE
  logic capture_valid;
  logic lookup_valid;
  logic locate_valid;
  logic offset_valid;

  assign busy = capture_valid
              | lookup_valid
              | locate_valid
              | offset_valid
              | closing
              | descriptor_read_valid
              | ingest_close
              | grid_write_valid
              | drop_unarmed
              | drop_user
              | drop_region;
  assign clock_enable = reset | busy | re_tvalid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CAPTURE
  logic         capture_ingesting;
  logic         capture_user_ok;
  logic [3:0]   capture_symbol;
  logic [10:0]  capture_pair_index;
  logic         capture_odd;
  logic [255:0] capture_data;

  assign ingesting_now = slot_ingesting && !closing;
  assign user_below_count = {1'b0, re_tuser[6:0]} < user_count;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_ingesting <= 1'b0;
      capture_user_ok <= 1'b0;
      descriptor_read_valid <= 1'b0;
      descriptor_read_address <= '0;
      ingest_close <= 1'b0;
      closing <= 1'b0;
    end else begin
      capture_valid <= accept;
      capture_ingesting <= ingesting_now;
      capture_user_ok <= user_below_count;
      descriptor_read_valid <= accept && ingesting_now && user_below_count;
      descriptor_read_address <= {re_tuser[6:0], 1'b0};
      ingest_close <= accept && re_tlast && ingesting_now;
      if (accept && re_tlast && ingesting_now) begin
        closing <= 1'b1;
      end else if (!slot_ingesting) begin
        closing <= 1'b0;
      end
    end
  end

  // STREAM STATE
  // The flag sits in this stage so that an ARM and a beat of one cycle meet
  // in a known order: the beat is decided against slot_ingesting before the
  // ARM, and the ARM is judged on stream_open_next, which includes the beat.
  assign stream_open_next = accept ? !re_tlast : stream_open;

  // On the free clk, so that CLOSE needs no term in the gate enable, where it
  // would put the RE ports ahead of the gate's setup through the ARM check.
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_open <= 1'b0;
    end else if (stream_close) begin
      stream_open <= 1'b0;
    end else begin
      stream_open <= stream_open_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    capture_symbol <= re_tuser[10:7];
    capture_pair_index <= re_tuser[22:12];
    capture_odd <= re_tuser[11];
    capture_data <= re_tdata;
  end

  // LOOKUP
  logic         lookup_ingesting;
  logic         lookup_user_ok;
  logic [3:0]   lookup_symbol;
  logic [10:0]  lookup_pair_index;
  logic         lookup_odd;
  logic [255:0] lookup_data;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_ingesting <= 1'b0;
      lookup_user_ok <= 1'b0;
    end else begin
      lookup_valid <= capture_valid;
      lookup_ingesting <= capture_ingesting;
      lookup_user_ok <= capture_user_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    lookup_symbol <= capture_symbol;
    lookup_pair_index <= capture_pair_index;
    lookup_odd <= capture_odd;
    lookup_data <= capture_data;
  end

  // LOCATE: symbol and hop from the descriptor
  descriptor_word0_t word0;
  logic [4:0]        relative_symbol;
  logic              in_symbols;
  logic              second_hop;

  assign word0 = descriptor_read_data;
  assign relative_symbol = {1'b0, lookup_symbol} - {1'b0, word0.start_symbol};
  assign in_symbols = !relative_symbol[4] && relative_symbol[3:0] < word0.symbol_count;
  assign second_hop = word0.hopping && relative_symbol[3:0] >= {1'b0, word0.symbol_count[3:1]};

  logic         locate_ingesting;
  logic         locate_user_ok;
  logic         locate_in_symbols;
  logic [3:0]   locate_symbol;
  logic [8:0]   locate_prb_first;
  logic [4:0]   locate_prb_count;
  logic [9:0]   locate_grid_base;
  logic [10:0]  locate_pair_index;
  logic         locate_odd;
  logic [255:0] locate_data;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      locate_valid <= 1'b0;
      locate_ingesting <= 1'b0;
      locate_user_ok <= 1'b0;
    end else begin
      locate_valid <= lookup_valid;
      locate_ingesting <= lookup_ingesting;
      locate_user_ok <= lookup_user_ok && word0.accepted;
    end
  end

  always_ff @(posedge gated_clk) begin
    locate_in_symbols <= in_symbols;
    locate_symbol <= relative_symbol[3:0];
    locate_prb_first <= second_hop ? word0.second_hop_prb : word0.start_prb;
    locate_prb_count <= word0.prb_count;
    locate_grid_base <= word0.grid_base;
    locate_pair_index <= lookup_pair_index;
    locate_odd <= lookup_odd;
    locate_data <= lookup_data;
  end

  // OFFSET: constant multiplies and the symbol product
  logic         offset_ingesting;
  logic         offset_user_ok;
  logic         offset_in_symbols;
  logic [11:0]  offset_prb_pairs;       // 6 times the hop's first PRB
  logic [7:0]   offset_symbol_pairs;    // 6 M, pairs a symbol
  logic [8:0]   offset_symbol_product;  // relative symbol times M
  logic [9:0]   offset_grid_base;
  logic [10:0]  offset_pair_index;
  logic         offset_odd;
  logic [255:0] offset_data;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
      offset_ingesting <= 1'b0;
      offset_user_ok <= 1'b0;
    end else begin
      offset_valid <= locate_valid;
      offset_ingesting <= locate_ingesting;
      offset_user_ok <= locate_user_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    offset_in_symbols <= locate_in_symbols;
    offset_prb_pairs <= {1'b0, locate_prb_first, 2'b0} + {2'b0, locate_prb_first, 1'b0};
    offset_symbol_pairs <= {1'b0, locate_prb_count, 2'b0} + {2'b0, locate_prb_count, 1'b0};
    offset_symbol_product <= locate_symbol * locate_prb_count;
    offset_grid_base <= locate_grid_base;
    offset_pair_index <= locate_pair_index;
    offset_odd <= locate_odd;
    offset_data <= locate_data;
  end

  // PAIR ADDRESS AND CHECKS
  logic [12:0] pair_offset;
  logic        in_prbs;
  logic        region_ok;
  logic [9:0]  pair;

  assign pair_offset = {2'b0, offset_pair_index} - {1'b0, offset_prb_pairs};
  assign in_prbs = !pair_offset[12] && pair_offset[11:0] < {4'b0, offset_symbol_pairs};
  assign region_ok = offset_in_symbols && in_prbs && !offset_odd;
  assign pair = offset_grid_base
              + {offset_symbol_product[7:0], 2'b0}
              + {offset_symbol_product[8:0], 1'b0}
              + pair_offset[9:0];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      grid_write_valid <= 1'b0;
      drop_unarmed <= 1'b0;
      drop_user <= 1'b0;
      drop_region <= 1'b0;
    end else begin
      grid_write_valid <= offset_valid && offset_ingesting && offset_user_ok && region_ok;
      drop_unarmed <= offset_valid && !offset_ingesting;
      drop_user <= offset_valid && offset_ingesting && !offset_user_ok;
      drop_region <= offset_valid && offset_ingesting && offset_user_ok && !region_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    grid_write_pair <= pair;
    grid_write_data <= offset_data;
  end

endmodule
