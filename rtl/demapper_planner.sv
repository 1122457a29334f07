// Per-user layout of the demapper: field split, ring reservation and header words.
module demapper_planner
  import bluebottle_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // CONTEXT
  input  logic        context_valid,
  output logic        context_ready,
  input  logic [6:0]  context_user,
  input  descriptor_t context_descriptor,

  // RING
  input  logic [11:0] soft_read_pointer,
  output logic        header_valid,
  input  logic        header_grant,
  output logic [10:0] header_address,
  output logic [38:0] header_data,

  // SCRAMBLING
  output logic        scramble_valid,
  input  logic        scramble_ready,
  output logic [30:0] scramble_c_init,
  output logic [12:0] scramble_bits,

  // PLAN
  output logic        plan_valid,
  input  logic        plan_take,
  output logic        plan_bpsk,
  output logic        plan_format2,
  output logic [7:0]  plan_subcarriers,
  output logic [23:0] plan_sets,
  output logic [1:0]  plan_part1_set,
  output logic [7:0]  plan_part1_base,
  output logic [2:0]  plan_part1_extra,
  output logic [12:0] plan_part1_llrs,
  output logic [12:0] plan_part2_llrs,
  output logic [11:0] plan_part1_address,
  output logic [11:0] plan_part2_address,
  output logic        busy
);

  // DMRS SYMBOLS OF FORMATS 3 AND 4
  function automatic logic [13:0] dmrs_mask(input logic [3:0] symbols, input logic hopping, input logic additional);
    case (symbols)
      4'd4: return hopping ? 14'b00_0000_0000_0101 : 14'b00_0000_0000_0010;
      4'd5: return 14'b00_0000_0000_1001;
      4'd6: return 14'b00_0000_0001_0010;
      4'd7: return 14'b00_0000_0001_0010;
      4'd8: return 14'b00_0000_0010_0010;
      4'd9: return 14'b00_0000_0100_0010;
      4'd10: return additional ? 14'b00_0001_0100_1010 : 14'b00_0000_1000_0100;
      4'd11: return additional ? 14'b00_0010_0100_1010 : 14'b00_0000_1000_0100;
      4'd12: return additional ? 14'b00_0100_1001_0010 : 14'b00_0001_0000_0100;
      4'd13: return additional ? 14'b00_1000_1001_0010 : 14'b00_0010_0000_0100;
      4'd14: return additional ? 14'b01_0001_0010_0010 : 14'b00_0100_0000_1000;
      default: return 14'b0;
    endcase
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    WALK,
    TOTAL,
    CLAMP,
    SPLIT,
    DIVIDE,
    WORDS,
    RESERVE,
    HEADER1,
    HEADER2,
    READY
  } state_t;

  state_t      state;
  logic [2:0]  step;

  // USER
  logic [6:0]  user;
  logic        format2;
  logic        bpsk;
  logic        part1_is_harq;
  logic [12:0] part1_bits;
  logic [7:0]  subcarriers;
  logic [15:0] dmrs;
  logic [15:0] next_to_dmrs;         // one symbol from a DMRS symbol
  logic [15:0] two_from_dmrs;
  logic [30:0] c_init;

  // SYMBOL SETS
  logic [3:0]  walk_symbol;
  logic [1:0]  walk_set;
  logic [23:0] sets;
  logic [10:0] set_capacity [4];     // subcarriers of each set, entry 0 unused
  logic [3:0]  set_symbols [4];

  // SPLIT
  logic [10:0] total;
  logic [10:0] first_two;
  logic [12:0] coded_bits;
  logic [12:0] wanted;
  logic [1:0]  part1_set;
  logic [10:0] remainder;
  logic [10:0] divisor;
  logic [7:0]  quotient;
  logic [12:0] part1_llrs;
  logic [12:0] part2_llrs;

  // WORD COUNTS
  logic [13:0] words_numerator;
  logic [19:0] times_85;
  logic [18:0] times_43;
  logic [26:0] times_10923;
  logic [10:0] part1_words;
  logic [10:0] part2_words;
  logic [11:0] part1_size;
  logic [11:0] ring_need;

  // RING
  logic [11:0] reserve_pointer;
  logic [11:0] ring_used;
  logic [11:0] part1_header;
  logic [11:0] part2_header;
  logic        scramble_pending;
  logic        scramble_done;

  assign context_ready = (state == IDLE) && !reset;
  assign busy = (state != IDLE);

  always_comb begin
    if (dmrs[walk_symbol]) begin
      walk_set = 2'd0;
    end else if (next_to_dmrs[walk_symbol]) begin
      walk_set = 2'd1;
    end else if (two_from_dmrs[walk_symbol]) begin
      walk_set = 2'd2;
    end else begin
      walk_set = 2'd3;
    end
  end

  assign times_10923 = {times_85, 7'b0} + {8'b0, times_43};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      step <= '0;
      reserve_pointer <= '0;
      scramble_pending <= 1'b0;
      scramble_done <= 1'b0;
    end else begin
      if (scramble_valid && scramble_ready) begin
        scramble_pending <= 1'b0;
        scramble_done <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (context_valid) begin
            state <= WALK;
            scramble_done <= 1'b0;
          end
        end

        WALK: begin
          if (walk_symbol == 4'd0) begin
            state <= TOTAL;
          end
        end

        TOTAL: begin
          state <= CLAMP;
        end

        CLAMP: begin
          state <= SPLIT;
        end

        SPLIT: begin
          scramble_pending <= 1'b1;
          step <= '0;
          state <= format2 ? WORDS : DIVIDE;
        end

        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            step <= '0;
            state <= WORDS;
          end
        end

        WORDS: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            state <= RESERVE;
          end
        end

        RESERVE: begin
          if (ring_need <= 12'd2048 - ring_used) begin
            reserve_pointer <= reserve_pointer + ring_need;
            state <= HEADER1;
          end
        end

        HEADER1: begin
          if (part1_llrs == '0 || header_grant) begin
            state <= HEADER2;
          end
        end

        HEADER2: begin
          if (part2_llrs == '0 || header_grant) begin
            state <= READY;
          end
        end

        READY: begin
          if (plan_take) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CONTEXT CAPTURE
  always_ff @(posedge clk) begin
    if (state == IDLE && context_valid) begin
      user <= context_user;
      format2 <= (context_descriptor.word0.format == FORMAT_2);
      bpsk <= context_descriptor.word0.pi2bpsk && (context_descriptor.word0.format != FORMAT_2);
      part1_is_harq <= context_descriptor.word1.part1_is_harq;
      part1_bits <= context_descriptor.word1.part1_bits;
      c_init <= {context_descriptor.word1.rnti, 5'b0, context_descriptor.word1.data_id};
      case (context_descriptor.word0.format)
        FORMAT_2: begin
          subcarriers <= {context_descriptor.word0.prb_count, 3'b000};
          dmrs <= '0;
        end
        FORMAT_3: begin
          subcarriers <= {context_descriptor.word0.prb_count, 3'b000} + {1'b0, context_descriptor.word0.prb_count, 2'b00};
          dmrs <= {2'b00, dmrs_mask(context_descriptor.word0.symbol_count, context_descriptor.word0.hopping,
                                    context_descriptor.word0.additional_dmrs)};
        end
        default: begin
          subcarriers <= context_descriptor.word0.occ_length_4 ? 8'd3 : 8'd6;
          dmrs <= {2'b00, dmrs_mask(context_descriptor.word0.symbol_count, context_descriptor.word0.hopping,
                                    context_descriptor.word0.additional_dmrs)};
        end
      endcase
    end
  end

  assign next_to_dmrs = {dmrs[14:0], 1'b0} | {1'b0, dmrs[15:1]};
  assign two_from_dmrs = {dmrs[13:0], 2'b00} | {2'b00, dmrs[15:2]};

  // SYMBOL WALK
  // Symbols are visited last to first so that the first data symbol ends in sets[1:0].
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      walk_symbol <= context_descriptor.word0.symbol_count - 4'd1;
      sets <= '0;
      for (int j = 0; j < 4; j++) begin
        set_capacity[j] <= '0;
        set_symbols[j] <= '0;
      end
    end else if (state == WALK) begin
      walk_symbol <= walk_symbol - 4'd1;
      if (walk_set != 2'd0) begin
        sets <= {sets[21:0], walk_set};
        set_capacity[walk_set] <= set_capacity[walk_set] + {3'b000, subcarriers};
        set_symbols[walk_set] <= set_symbols[walk_set] + 4'd1;
      end
    end
  end

  // PART 1 AND PART 2 SIZES
  // Formats 3 and 4 count part 1 in whole modulation symbols, so an odd
  // part1_bits with QPSK loses its last bit. Format 2 splits at any bit.
  always_ff @(posedge clk) begin
    case (state)
      TOTAL: begin
        total <= set_capacity[1] + set_capacity[2] + set_capacity[3];
        first_two <= set_capacity[1] + set_capacity[2];
      end

      CLAMP: begin
        coded_bits <= bpsk ? {2'b00, total} : {1'b0, total, 1'b0};
        if (format2) begin
          wanted <= (part1_bits > {1'b0, total, 1'b0}) ? {1'b0, total, 1'b0} : part1_bits;
        end else if (bpsk) begin
          wanted <= (part1_bits > {2'b00, total}) ? {2'b00, total} : part1_bits;
        end else begin
          wanted <= (part1_bits[12:1] > {1'b0, total}) ? {2'b00, total} : {1'b0, part1_bits[12:1]};
        end
      end

      SPLIT: begin
        part1_llrs <= (format2 || bpsk) ? wanted : {wanted[11:0], 1'b0};
        part2_llrs <= coded_bits - ((format2 || bpsk) ? wanted : {wanted[11:0], 1'b0});
        if (wanted[10:0] <= set_capacity[1]) begin
          part1_set <= 2'd1;
          remainder <= wanted[10:0];
          divisor <= {set_symbols[1], 7'b0};
        end else if (wanted[10:0] <= first_two) begin
          part1_set <= 2'd2;
          remainder <= wanted[10:0] - set_capacity[1];
          divisor <= {set_symbols[2], 7'b0};
        end else begin
          part1_set <= 2'd3;
          remainder <= wanted[10:0] - first_two;
          divisor <= {set_symbols[3], 7'b0};
        end
      end

      // Restoring division by the set's symbol count, one quotient bit a cycle
      DIVIDE: begin
        if (remainder >= divisor) begin
          remainder <= remainder - divisor;
          quotient <= {quotient[6:0], 1'b1};
        end else begin
          quotient <= {quotient[6:0], 1'b0};
        end
        divisor <= {1'b0, divisor[10:1]};
      end

      // ceil(n / 6) is floor((n + 5) * 10923 / 2^16), exact below 32768
      WORDS: begin
        case (step)
          3'd0: begin
            words_numerator <= {1'b0, part1_llrs} + 14'd5;
          end
          3'd1: begin
            times_85 <= words_numerator * 7'd85;
            times_43 <= words_numerator * 6'd43;
            words_numerator <= {1'b0, part2_llrs} + 14'd5;
          end
          3'd2: begin
            part1_words <= times_10923[26:16];
            times_85 <= words_numerator * 7'd85;
            times_43 <= words_numerator * 6'd43;
          end
          3'd3: begin
            part2_words <= times_10923[26:16];
            part1_size <= (part1_llrs == '0) ? 12'd0 : {1'b0, part1_words} + 12'd1;
          end
          default: begin
            ring_need <= part1_size + ((part2_llrs == '0) ? 12'd0 : {1'b0, part2_words} + 12'd1);
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // RING SPACE
  // ring_used lags one cycle, which only understates the room.
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_used <= '0;
    end else begin
      ring_used <= reserve_pointer - soft_read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESERVE) begin
      part1_header <= reserve_pointer;
      part2_header <= reserve_pointer + part1_size;
    end
    if (state == HEADER1) begin
      plan_part1_address <= part1_header + 12'd1;
      plan_part2_address <= part2_header + 12'd1;
    end
  end

  // HEADER WORDS
  always_comb begin
    header_valid = 1'b0;
    header_address = part1_header[10:0];
    header_data = {CODE_HEADER, 14'b0, part1_llrs, part1_is_harq ? FIELD_HARQ_SR : FIELD_CSI1, user};
    if (state == HEADER1) begin
      header_valid = (part1_llrs != '0);
    end else if (state == HEADER2) begin
      header_valid = (part2_llrs != '0);
      header_address = part2_header[10:0];
      header_data = {CODE_HEADER, 14'b0, part2_llrs, FIELD_CSI2, user};
    end
  end

  // OUTPUTS
  assign scramble_valid = scramble_pending;
  assign scramble_c_init = c_init;
  assign scramble_bits = coded_bits;

  assign plan_valid = (state == READY) && scramble_done;
  assign plan_bpsk = bpsk;
  assign plan_format2 = format2;
  assign plan_subcarriers = subcarriers;
  assign plan_sets = sets;
  assign plan_part1_set = part1_set;
  assign plan_part1_base = quotient;
  assign plan_part1_extra = remainder[2:0];
  assign plan_part1_llrs = part1_llrs;
  assign plan_part2_llrs = part2_llrs;

endmodule
