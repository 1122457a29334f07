// Per-symbol set-up of the DMRS generator: Gold positioning and sequence parameters.
module dmrs_generator_setup
  import bluebottle_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       slot_number,

  // START
  input  logic             start_valid,
  output logic             start_ready,
  input  descriptor_t      start_descriptor,
  input  logic [3:0]       start_symbol,

  // GOLD SEQUENCES
  output logic             gold_start,
  output logic             gold_target,
  output logic [30:0]      gold_c_init,
  output logic [14:0]      gold_offset,
  input  logic [1:0]       gold_ready,
  input  logic [1:0][1:0]  gold_bits,
  output logic [1:0]       gold_advance,
  input  logic [1:0]       gold_streaming,        // held by a format 2 stream

  // CONTEXT
  output logic             context_valid,
  input  logic             context_take,
  output logic             context_format2,
  output logic             context_gold,
  output logic             context_table,
  output logic             context_two_prb,
  output logic [8:0]       context_last,
  output logic [4:0]       context_group,
  output logic [7:0]       context_prime,
  output logic [11:0]      context_denominator,
  output logic [9:0]       context_shift_turns,
  output logic [11:0]      context_shift_fraction,
  output logic [9:0]       context_root_turns,
  output logic [11:0]      context_root_fraction,

  output logic             busy
);

  localparam int DERIVE_CYCLES = 1;
  localparam int PRODUCT_STEPS = 7;
  localparam int READ_CYCLES = 4;
  localparam int PARAMETER_CYCLES = 8;
  localparam int DIVIDE_CYCLES = 10;

  typedef enum logic [3:0] {
    IDLE,
    DERIVE,
    LAUNCH,
    POSITION,
    HOP,
    SHIFT,
    READ,
    PARAMETERS,
    DIVIDE,
    DONE
  } state_t;

  state_t     state;
  logic [3:0] countdown;
  logic [2:0] hop_reads;
  logic       launch;
  logic       start_format2;
  logic       start_hop;
  logic       start_shift;
  logic       need_hop;
  logic       gold_select;
  logic       table_mode;           // M of 1 or 2, tabulated base sequence

  // CAPTURED REQUEST
  logic [1:0]  format;
  logic [8:0]  start_prb;
  logic [4:0]  prb_count;
  logic [3:0]  first_symbol;
  logic [3:0]  symbol_count;
  logic        hopping;
  logic [8:0]  second_hop_prb;
  logic        occ_length_4;
  logic [1:0]  occ_index;
  logic [1:0]  group_hopping;
  logic [15:0] dmrs_id;
  logic [3:0]  symbol;
  logic [7:0]  slot;

  always_ff @(posedge clk) begin
    if (start_valid && start_ready) begin
      format <= start_descriptor.word0.format;
      start_prb <= start_descriptor.word0.start_prb;
      prb_count <= start_descriptor.word0.prb_count;
      first_symbol <= start_descriptor.word0.start_symbol;
      symbol_count <= start_descriptor.word0.symbol_count;
      hopping <= start_descriptor.word0.hopping;
      second_hop_prb <= start_descriptor.word0.second_hop_prb;
      occ_length_4 <= start_descriptor.word0.occ_length_4;
      occ_index <= start_descriptor.word0.occ_index;
      group_hopping <= start_descriptor.word0.group_hopping;
      dmrs_id <= start_descriptor.word1.dmrs_id;
      symbol <= start_symbol;
      slot <= slot_number;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      countdown <= '0;
      hop_reads <= '0;
      gold_select <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_valid) begin
            state <= DERIVE;
            countdown <= 4'(DERIVE_CYCLES - 1);
          end
        end
        DERIVE: begin
          countdown <= countdown - 4'd1;
          if (countdown == '0) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (start_format2) begin
            state <= POSITION;
            gold_select <= gold_target;
          end else if (start_hop) begin
            state <= HOP;
          end else if (start_shift) begin
            state <= SHIFT;
            hop_reads <= '0;
          end
        end
        POSITION: begin
          if (gold_ready[gold_select]) begin
            state <= context_take ? IDLE : DONE;
          end
        end
        HOP: begin
          if (start_shift) begin
            state <= SHIFT;
            hop_reads <= '0;
          end
        end
        SHIFT: begin
          if (hop_reads != 3'(READ_CYCLES)) begin
            hop_reads <= hop_reads + 3'd1;
          end
          if (gold_ready[1]) begin
            state <= READ;
            countdown <= 4'(READ_CYCLES - 1);
          end
        end
        READ: begin
          countdown <= countdown - 4'd1;
          if (countdown == '0) begin
            state <= PARAMETERS;
            countdown <= 4'(PARAMETER_CYCLES - 1);
          end
        end
        PARAMETERS: begin
          countdown <= countdown - 4'd1;
          if (countdown == '0) begin
            state <= table_mode ? DONE : DIVIDE;
            countdown <= 4'(DIVIDE_CYCLES - 1);
          end
        end
        DIVIDE: begin
          countdown <= countdown - 4'd1;
          if (countdown == '0) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (context_take) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign start_ready = (state == IDLE) && !reset;
  assign context_valid = (state == DONE) || (state == POSITION && gold_ready[gold_select]);
  assign busy = (state != IDLE);

  // ENGINE STARTS
  // Format 2 loads the position that the stream does not hold. Formats 3 and
  // 4 load the hopping value into position 0 and then the cyclic shift into
  // position 1, so they wait for a format 2 stream to finish.
  assign need_hop = (group_hopping == HOPPING_GROUP) || (group_hopping == HOPPING_SEQUENCE && prb_count >= 5'd6);
  assign launch = (state == LAUNCH) && ((format == FORMAT_2) ? !(gold_streaming[0] && gold_streaming[1]) : (gold_streaming == 2'b00));
  assign start_format2 = launch && (format == FORMAT_2);
  assign start_hop = launch && (format != FORMAT_2) && need_hop;
  assign start_shift = (launch && (format != FORMAT_2) && !need_hop) || (state == HOP && gold_ready[0]);
  assign gold_start = start_format2 || start_hop || start_shift;
  assign gold_target = start_format2 ? gold_streaming[0] : start_shift;
  assign gold_advance = {state == READ, state == SHIFT && hop_reads != 3'(READ_CYCLES)};

  // DERIVED QUANTITIES
  logic [3:0]  relative_symbol;
  logic        n_hop;
  logic [8:0]  prb_first;
  logic [9:0]  identity;             // n_ID
  logic [5:0]  identity_quotient;    // floor(n_ID / 30)
  logic [4:0]  identity_remainder;
  logic [14:0] shift_offset;         // 8 * 14 n_s + 8 l
  logic [8:0]  last_index;
  logic [20:0] identity_scaled;
  logic [13:0] scrambling_product;   // (14 n_s + l + 1) (2 N_ID + 1) mod 2^14
  logic [13:0] multiplicand;
  logic [13:0] multiplier;
  logic [2:0]  product_steps;

  assign relative_symbol = symbol - first_symbol;
  assign identity = dmrs_id[9:0];
  assign identity_scaled = {1'b0, identity, 10'b0} + {5'b0, identity, 6'b0} + {9'b0, identity, 2'b0} + {11'b0, identity};

  always_ff @(posedge clk) begin
    n_hop <= hopping && (relative_symbol >= {1'b0, symbol_count[3:1]});
    prb_first <= (hopping && (relative_symbol >= {1'b0, symbol_count[3:1]})) ? second_hop_prb : start_prb;
    identity_quotient <= identity_scaled[20:15];
    shift_offset <= {slot, 7'b0} - {3'b0, slot, 4'b0} + {8'b0, symbol, 3'b0};
    last_index <= ((format == FORMAT_2) ? {2'b0, prb_count, 2'b0} : ({1'b0, prb_count, 3'b0} + {2'b0, prb_count, 2'b0})) - 9'd1;

    identity_remainder <= 5'({1'b0, identity} - ({identity_quotient, 5'b0} - {4'b0, identity_quotient, 1'b0}));
  end

  // FORMAT 2 PRODUCT
  // Two multiplier bits a cycle from the cycle after DERIVE. The engine takes
  // c_init only on its eighth step, so the product is ready in time.
  always_ff @(posedge clk) begin
    if (reset) begin
      product_steps <= 3'(PRODUCT_STEPS);
    end else if (state == DERIVE) begin
      multiplicand <= {2'b0, slot, 4'b0} - {5'b0, slot, 1'b0} + {10'b0, symbol} + 14'd1;
      multiplier <= {dmrs_id[12:0], 1'b1};
      scrambling_product <= '0;
      product_steps <= '0;
    end else if (product_steps != 3'(PRODUCT_STEPS)) begin
      scrambling_product <= scrambling_product + (multiplicand & {14{multiplier[0]}}) + ({multiplicand[12:0], 1'b0} & {14{multiplier[1]}});
      multiplicand <= {multiplicand[11:0], 2'b00};
      multiplier <= {2'b00, multiplier[13:2]};
      product_steps <= product_steps + 3'd1;
    end
  end

  // GOLD START VALUES
  // The engine takes the offset with the start and c_init eight cycles later,
  // so c_init follows the load in progress. Group hopping reads 8 bits of
  // c_init = floor(n_ID / 30) from 8 (2 n_s + n_hop), sequence hopping 1 bit of
  // 32 floor(n_ID / 30) + n_ID mod 30 from 2 n_s + n_hop.
  always_comb begin
    if (format == FORMAT_2) begin
      gold_offset = {3'b0, prb_first, 3'b0};
      gold_c_init = {scrambling_product, dmrs_id, 1'b0};
    end else begin
      if (start_shift) begin
        gold_offset = shift_offset;
      end else if (group_hopping == HOPPING_SEQUENCE) begin
        gold_offset = {6'b0, slot, n_hop};
      end else begin
        gold_offset = {3'b0, slot, n_hop, 3'b0};
      end
      if (state != HOP) begin
        gold_c_init = {21'b0, identity};
      end else if (group_hopping == HOPPING_SEQUENCE) begin
        gold_c_init = {20'b0, identity_quotient, identity_remainder};
      end else begin
        gold_c_init = {25'b0, identity_quotient};
      end
    end
  end

  // GOLD READ
  logic [7:0] hop_value;
  logic [7:0] shift_value;

  always_ff @(posedge clk) begin
    if (gold_advance[0]) begin
      hop_value <= {gold_bits[0], hop_value[7:2]};
    end
    if (gold_advance[1]) begin
      shift_value <= {gold_bits[1], shift_value[7:2]};
    end
  end

  // SEQUENCE PARAMETERS
  // A chain of registers recomputed every cycle, settled after PARAMETER_CYCLES.
  // Phase steps are whole 1/1024 turns (turns) plus a remainder in
  // 1/(1024 denominator) turn (fraction), so that the stream rounds to the
  // table address exactly and needs no multiplier.
  logic [3:0]  hop_quotient;
  logic [4:0]  shift_quotient;
  logic [3:0]  m0;
  logic [7:0]  prime;              // N_ZC, 2 for the tabulated sequences
  logic [11:0] denominator;        // 12 N_ZC, or 24
  logic [4:0]  f_gh;
  logic [3:0]  shift_remainder;
  logic        base_v;
  logic [4:0]  group;
  logic [3:0]  cyclic_shift;
  logic [12:0] root_product;
  logic [9:0]  shift_turns;
  logic [11:0] shift_fraction;
  logic [8:0]  root_quotient;
  logic [7:0]  root_half;
  logic        root_odd;
  logic [7:0]  root;
  logic [16:0] hop_scaled;
  logic [16:0] shift_scaled;
  logic [5:0]  group_sum;
  logic [4:0]  shift_sum;
  logic [27:0] root_scaled;
  logic [13:0] root_double;
  logic [7:0]  root_signed;

  assign hop_scaled = {1'b0, hop_value, 8'b0} + {5'b0, hop_value, 4'b0} + {8'b0, hop_value, 1'b0};
  assign shift_scaled = {1'b0, shift_value, 8'b0} + {3'b0, shift_value, 6'b0} + {5'b0, shift_value, 4'b0}
                      + {7'b0, shift_value, 2'b0} + {8'b0, shift_value, 1'b0};
  assign group_sum = {1'b0, f_gh} + {1'b0, identity_remainder};
  assign shift_sum = {1'b0, m0} + {1'b0, shift_remainder};
  assign root_double = {root_product, 1'b0};
  assign root_scaled = {root_double, 14'b0} + {5'b0, root_double, 9'b0} + {10'b0, root_double, 4'b0} + {14'b0, root_double};
  assign root_signed = root_odd ? (root_half - {7'b0, base_v}) : (root_half + {7'b0, base_v});

  // 38.211 Table 6.4.1.3.3.1-1
  always_comb begin
    m0 = 4'd0;
    if (format == FORMAT_4) begin
      case ({occ_length_4, occ_index})
        3'b001: m0 = 4'd6;
        3'b101: m0 = 4'd6;
        3'b110: m0 = 4'd3;
        3'b111: m0 = 4'd9;
        default: m0 = 4'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    hop_quotient <= hop_scaled[16:13];
    shift_quotient <= shift_scaled[16:12];
    table_mode <= (prb_count <= 5'd2);
    case (prb_count)
      5'd3:    begin prime <= 8'd31;  denominator <= 12'd372;  end
      5'd4:    begin prime <= 8'd47;  denominator <= 12'd564;  end
      5'd5:    begin prime <= 8'd59;  denominator <= 12'd708;  end
      5'd6:    begin prime <= 8'd71;  denominator <= 12'd852;  end
      5'd7:    begin prime <= 8'd83;  denominator <= 12'd996;  end
      5'd8:    begin prime <= 8'd89;  denominator <= 12'd1068; end
      5'd9:    begin prime <= 8'd107; denominator <= 12'd1284; end
      5'd10:   begin prime <= 8'd113; denominator <= 12'd1356; end
      5'd11:   begin prime <= 8'd131; denominator <= 12'd1572; end
      5'd12:   begin prime <= 8'd139; denominator <= 12'd1668; end
      5'd13:   begin prime <= 8'd151; denominator <= 12'd1812; end
      5'd14:   begin prime <= 8'd167; denominator <= 12'd2004; end
      5'd15:   begin prime <= 8'd179; denominator <= 12'd2148; end
      5'd16:   begin prime <= 8'd191; denominator <= 12'd2292; end
      default: begin prime <= 8'd2;   denominator <= 12'd24;   end
    endcase

    f_gh <= (group_hopping == HOPPING_GROUP) ? 5'(hop_value - ({hop_quotient, 5'b0} - {3'b0, hop_quotient, 1'b0})) : 5'd0;
    shift_remainder <= 4'(shift_value - ({shift_quotient, 3'b0} + {shift_quotient, 2'b0}));
    base_v <= (group_hopping == HOPPING_SEQUENCE) && (prb_count >= 5'd6) && hop_value[0];

    group <= (group_sum >= 6'd30) ? 5'(group_sum - 6'd30) : group_sum[4:0];
    cyclic_shift <= (shift_sum >= 5'd12) ? 4'(shift_sum - 5'd12) : shift_sum[3:0];

    // alpha n advances N k / 12 N turn a value, which is floor(256 k / 3)
    // turns and a fraction of 4 N (k mod 3)
    root_product <= {5'b0, prime} * ({8'b0, group} + 13'd1);
    case (cyclic_shift)
      4'd0:    begin shift_turns <= 10'd0;   shift_fraction <= 12'd0;               end
      4'd1:    begin shift_turns <= 10'd85;  shift_fraction <= {2'b0, prime, 2'b0}; end
      4'd2:    begin shift_turns <= 10'd170; shift_fraction <= {1'b0, prime, 3'b0}; end
      4'd3:    begin shift_turns <= 10'd256; shift_fraction <= 12'd0;               end
      4'd4:    begin shift_turns <= 10'd341; shift_fraction <= {2'b0, prime, 2'b0}; end
      4'd5:    begin shift_turns <= 10'd426; shift_fraction <= {1'b0, prime, 3'b0}; end
      4'd6:    begin shift_turns <= 10'd512; shift_fraction <= 12'd0;               end
      4'd7:    begin shift_turns <= 10'd597; shift_fraction <= {2'b0, prime, 2'b0}; end
      4'd8:    begin shift_turns <= 10'd682; shift_fraction <= {1'b0, prime, 3'b0}; end
      4'd9:    begin shift_turns <= 10'd768; shift_fraction <= 12'd0;               end
      4'd10:   begin shift_turns <= 10'd853; shift_fraction <= {2'b0, prime, 2'b0}; end
      default: begin shift_turns <= 10'd938; shift_fraction <= {1'b0, prime, 3'b0}; end
    endcase

    root_quotient <= root_scaled[27:19];

    root_half <= 8'((root_quotient + 9'd1) >> 1);
    root_odd <= root_quotient[0];

    root <= (root_signed == prime) ? 8'd0 : root_signed;
  end

  // ROOT STEP
  // The root term steps by 12 q / 12 N turn, which is 1024 q / N in 1/1024
  // turn. Restoring division, one quotient bit a cycle.
  logic [9:0] root_turns;
  logic [7:0] division_remainder;
  logic [8:0] division_trial;

  assign division_trial = {division_remainder, 1'b0} - {1'b0, prime};

  always_ff @(posedge clk) begin
    if (state == PARAMETERS) begin
      division_remainder <= root;
      root_turns <= '0;
    end else if (state == DIVIDE) begin
      if (division_trial[8]) begin
        division_remainder <= {division_remainder[6:0], 1'b0};
        root_turns <= {root_turns[8:0], 1'b0};
      end else begin
        division_remainder <= division_trial[7:0];
        root_turns <= {root_turns[8:0], 1'b1};
      end
    end
  end

  // CONTEXT
  assign context_format2 = (format == FORMAT_2);
  assign context_gold = gold_select;
  assign context_table = table_mode;
  assign context_two_prb = (prb_count == 5'd2);
  assign context_last = last_index;
  assign context_group = group;
  assign context_prime = prime;
  assign context_denominator = denominator;
  assign context_shift_turns = shift_turns;
  assign context_shift_fraction = shift_fraction;
  assign context_root_turns = root_turns;
  assign context_root_fraction = {1'b0, division_remainder, 3'b0} + {2'b0, division_remainder, 2'b0};

endmodule
