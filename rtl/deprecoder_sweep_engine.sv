// Inverse DFT engine for one antenna lane, sweeping each butterfly stage in place through the symbol ring.
module deprecoder_sweep_engine #(
  parameter int CREDITS = 16                // write buffer words, counted from the read
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             job_valid,
  output logic             job_ready,
  input  logic [6:0]       job_base,
  input  logic [4:0]       job_prb_count,
  output logic             symbol_done,

  output logic [1:0]       read_request,
  output logic [6:0]       read_address,
  input  logic [1:0]       read_grant,
  input  logic [1:0][63:0] ram_read_data,

  input  logic [1:0]       write_blocked,   // intake writes
  output logic [1:0]       write_request,
  output logic [1:0][6:0]  write_address,
  output logic [1:0][63:0] write_data,

  output logic             busy
);

  localparam int ENTRY_BITS = $clog2(CREDITS);
  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  localparam logic [1:0] STAGE_A1 = 2'd0;   // radix P on the columns
  localparam logic [1:0] STAGE_B1 = 2'd1;   // column twiddle, radix Q
  localparam logic [1:0] STAGE_A2 = 2'd2;   // row twiddle, radix 3
  localparam logic [1:0] STAGE_B2 = 2'd3;   // twiddle, radix 4 on row pairs

  // FACTOR TABLES
  function automatic logic [2:0] radix_first(input logic [4:0] prb_count);
    case (prb_count)
      5'd2, 5'd6, 5'd8: return 3'd2;
      5'd3, 5'd9, 5'd12: return 3'd3;
      5'd4, 5'd16: return 3'd4;
      5'd5, 5'd10, 5'd15: return 3'd5;
      default: return 3'd1;
    endcase
  endfunction

  function automatic logic [2:0] radix_second(input logic [4:0] prb_count);
    case (prb_count)
      5'd10: return 3'd2;
      5'd6, 5'd9, 5'd15: return 3'd3;
      5'd8, 5'd12, 5'd16: return 3'd4;
      default: return 3'd1;
    endcase
  endfunction

  // Row of output k1 of pass one: Q (k1 mod P) + k1 div P
  function automatic logic [3:0] row_position(input logic [2:0] first, input logic [2:0] second,
                                              input logic [3:0] k1);
    case (first)
      3'd2: return 4'(second) * (k1 % 4'd2) + k1 / 4'd2;
      3'd3: return 4'(second) * (k1 % 4'd3) + k1 / 4'd3;
      3'd4: return 4'(second) * (k1 % 4'd4) + k1 / 4'd4;
      3'd5: return 4'(second) * (k1 % 4'd5) + k1 / 4'd5;
      default: return k1;
    endcase
  endfunction

  // JOB
  logic       job_loaded;
  logic [6:0] base;
  logic [4:0] prb_count;
  logic [2:0] first;          // P
  logic [2:0] second;         // Q
  logic [3:0] row_pairs;

  assign job_ready = !job_loaded;
  assign row_pairs = 4'((prb_count + 5'd1) >> 1);

  // SLOT COUNTERS
  // The counters run one slot ahead of the slot on offer, whose address and
  // twiddle exponents are registered, so the address pins see a register.
  // A1: word, q, p. B1: word, kA, q. A2: k1, word group, p. B2: row pair, kA, slot.
  logic [1:0] stage;
  logic [3:0] outer;
  logic [2:0] middle;
  logic [2:0] slot;
  logic [3:0] outer_last;
  logic [2:0] middle_last;
  logic [2:0] slot_last;
  logic [2:0] radix;

  always_comb begin
    case (stage)
      STAGE_A1: begin
        outer_last = 4'd5;
        middle_last = second - 3'd1;
        slot_last = first - 3'd1;
        radix = first;
      end
      STAGE_B1: begin
        outer_last = 4'd5;
        middle_last = first - 3'd1;
        slot_last = second - 3'd1;
        radix = second;
      end
      STAGE_A2: begin
        outer_last = 4'(prb_count - 5'd1);
        middle_last = 3'd1;
        slot_last = 3'd2;
        radix = 3'd3;
      end
      default: begin
        outer_last = row_pairs - 4'd1;
        middle_last = 3'd2;
        slot_last = 3'd3;
        radix = 3'd4;
      end
    endcase
  end

  logic [1:0] next_stage;
  logic [3:0] next_outer;
  logic [2:0] next_middle;
  logic [2:0] next_slot;
  logic       group_end;
  logic       symbol_end;

  always_comb begin
    next_stage = stage;
    next_outer = outer;
    next_middle = middle;
    next_slot = slot + 3'd1;
    group_end = slot == slot_last;
    symbol_end = 1'b0;
    if (group_end) begin
      next_slot = '0;
      next_middle = middle + 3'd1;
      if (middle == middle_last) begin
        next_middle = '0;
        next_outer = outer + 4'd1;
        if (outer == outer_last) begin
          next_outer = '0;
          case (stage)
            STAGE_A1: next_stage = second > 3'd1 ? STAGE_B1 : STAGE_A2;
            STAGE_B1: next_stage = STAGE_A2;
            STAGE_A2: next_stage = STAGE_B2;
            default: symbol_end = 1'b1;
          endcase
        end
      end
    end
  end

  // Ring position of the counted slot. The row of a B2 slot past the last row
  // of odd M is the spare row M, which is written but never read.
  logic [3:0] row;
  logic [2:0] word;
  logic       spare;
  logic [3:0] pair_row;

  assign pair_row = {outer[2:0], slot[1]};

  always_comb begin
    spare = 1'b0;
    case (stage)
      STAGE_A1: begin
        row = 4'(second) * 4'(slot) + 4'(middle);
        word = 3'(outer);
      end
      STAGE_B1: begin
        row = 4'(second) * 4'(middle) + 4'(slot);
        word = 3'(outer);
      end
      STAGE_A2: begin
        row = row_position(first, second, outer);
        word = middle + {slot[1:0], 1'b0};
      end
      default: begin
        spare = 5'(pair_row) == prb_count;
        row = spare ? pair_row : row_position(first, second, pair_row);
        word = {middle[1:0], slot[0]};
      end
    endcase
  end

  // Twiddle exponents of the two halves of the counted slot
  logic [7:0] index_a;
  logic [7:0] index_b;
  logic [7:0] a2_index;
  logic [7:0] b2_step;

  assign a2_index = 8'(word) * 8'({outer, 1'b0});
  assign b2_step = 8'(prb_count) * 8'(middle);

  always_comb begin
    case (stage)
      STAGE_A1: begin
        index_a = '0;
        index_b = '0;
      end
      STAGE_B1: begin
        index_a = 8'd12 * 8'(slot) * 8'(middle);
        index_b = index_a;
      end
      STAGE_A2: begin
        index_a = a2_index;
        index_b = a2_index + 8'(outer);
      end
      default: begin
        index_a = slot[0] ? {b2_step[6:0], 1'b0} : 8'd0;
        index_b = slot[0] ? {b2_step[6:0], 1'b0} + b2_step : b2_step;
      end
    endcase
  end

  // SLOT ON OFFER
  logic       offer_spare;
  logic       offer_macro;
  logic [2:0] offer_slot;
  logic       offer_group_end;
  logic [2:0] offer_radix;
  logic       offer_rows;
  logic       offer_symbol_end;
  logic       offer_stage_first;   // first slot of a stage after the first
  logic [7:0] offer_index_a;
  logic [7:0] offer_index_b;

  // ISSUE
  // A slot takes a credit for its write. Every stage but the first of a symbol
  // waits until the stage before it is written back.
  logic [COUNT_BITS-1:0] reserved;          // words read and not yet written
  logic                  slot_ready;
  logic                  issue;
  logic [1:0]            written;

  assign slot_ready = job_loaded && reserved != COUNT_BITS'(CREDITS)
                   && !(offer_stage_first && reserved != '0);
  assign read_request = slot_ready && !offer_spare ? (offer_macro ? 2'b10 : 2'b01) : 2'b00;
  assign issue = slot_ready && (offer_spare || |(read_request & read_grant));

  always_ff @(posedge clk) begin
    if (reset) begin
      job_loaded <= 1'b0;
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(written);
      if (job_valid && job_ready) begin
        job_loaded <= 1'b1;
      end else if (issue && offer_symbol_end) begin
        job_loaded <= 1'b0;
      end
    end
  end

  // A job offers its first slot (row 0, word 0, no twiddle) and counts the second
  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      base <= job_base;
      prb_count <= job_prb_count;
      first <= radix_first(job_prb_count);
      second <= radix_second(job_prb_count);
      stage <= job_prb_count == 5'd1 ? STAGE_A2 : STAGE_A1;
      outer <= '0;
      middle <= '0;
      slot <= 3'd1;
      read_address <= job_base;
      offer_macro <= 1'b0;
      offer_spare <= 1'b0;
      offer_slot <= '0;
      offer_group_end <= 1'b0;
      offer_radix <= job_prb_count == 5'd1 ? 3'd3 : radix_first(job_prb_count);
      offer_rows <= 1'b0;
      offer_symbol_end <= 1'b0;
      offer_stage_first <= 1'b0;
      offer_index_a <= '0;
      offer_index_b <= '0;
    end else if (issue) begin
      stage <= next_stage;
      outer <= next_outer;
      middle <= next_middle;
      slot <= next_slot;
      read_address <= base + 7'({row[3:1], 2'b00}) + 7'({row[3:1], 1'b0}) + 7'(word);
      offer_macro <= row[0];
      offer_spare <= spare;
      offer_slot <= slot;
      offer_group_end <= group_end;
      offer_radix <= radix;
      offer_rows <= stage == STAGE_B2;
      offer_symbol_end <= symbol_end;
      offer_stage_first <= outer == '0 && middle == '0 && slot == '0;
      offer_index_a <= index_a;
      offer_index_b <= index_b;
    end
  end

  // READ PIPELINE
  // Stage 1 holds the issued slot, stage 2 the read word, stages 3 to 5 the
  // twiddle products. The twiddled word lands in the collector after stage 5.
  typedef struct packed {
    logic       rows;         // B2: each word holds two points of one butterfly
    logic [2:0] slot;
    logic       group_end;
    logic [2:0] radix;
    logic       symbol_end;
    logic [6:0] address;
    logic       macro;
  } slot_info_t;

  logic [5:1]     stage_valid;
  slot_info_t     stage_info [1:5];
  logic           issued_spare;
  logic [4:0]     issued_prb_count;
  logic [7:0]     issued_index_a;
  logic [7:0]     issued_index_b;
  logic [63:0]    read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_info[1].rows <= offer_rows;
    stage_info[1].slot <= offer_slot;
    stage_info[1].group_end <= offer_group_end;
    stage_info[1].radix <= offer_radix;
    stage_info[1].symbol_end <= offer_symbol_end;
    stage_info[1].address <= read_address;
    stage_info[1].macro <= offer_macro;
    for (int index = 2; index <= 5; index++) begin
      stage_info[index] <= stage_info[index - 1];
    end
    issued_spare <= offer_spare;
    issued_prb_count <= prb_count;
    issued_index_a <= offer_index_a;
    issued_index_b <= offer_index_b;
  end

  // The macro holds its read data only until its next access, so it is taken at once
  always_ff @(posedge clk) begin
    read_word <= issued_spare ? 64'd0 : ram_read_data[stage_info[1].macro];
  end

  logic [31:0] twiddled_a;
  logic [31:0] twiddled_b;

  deprecoder_twiddle_lane u_lane_a (
    .clk       (clk),
    .prb_count (issued_prb_count),
    .index     (issued_index_a),
    .sample    (read_word[31:0]),
    .result    (twiddled_a)
  );

  deprecoder_twiddle_lane u_lane_b (
    .clk       (clk),
    .prb_count (issued_prb_count),
    .index     (issued_index_b),
    .sample    (read_word[63:32]),
    .result    (twiddled_b)
  );

  // COLLECTOR
  // Halves a of the slots feed the first butterfly and halves b the second. In
  // B2 the two words of a row go to one butterfly, slots 0 and 1 to the first.
  logic [4:0][31:0] collect_a;
  logic [4:0][31:0] collect_b;
  logic [4:0][6:0]  collect_address;
  logic [4:0]       collect_macro;
  logic [2:0]       collect_radix;
  logic             collect_symbol_end;
  logic             fire;
  slot_info_t       arriving;

  assign arriving = stage_info[5];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      if (stage_valid[5] && !arriving.rows && arriving.slot == 3'(index)) begin
        collect_a[index] <= twiddled_a;
        collect_b[index] <= twiddled_b;
      end
      if (stage_valid[5] && arriving.rows && index < 4 && arriving.slot[0] == index[1]) begin
        if (!arriving.slot[1]) begin
          collect_a[index] <= index[0] ? twiddled_b : twiddled_a;
        end else begin
          collect_b[index] <= index[0] ? twiddled_b : twiddled_a;
        end
      end
      if (stage_valid[5] && arriving.slot == 3'(index)) begin
        collect_address[index] <= arriving.address;
        collect_macro[index] <= arriving.macro;
      end
    end
    if (stage_valid[5] && arriving.group_end) begin
      collect_radix <= arriving.radix;
      collect_symbol_end <= arriving.symbol_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fire <= 1'b0;
    end else begin
      fire <= stage_valid[5] && arriving.group_end;
    end
  end

  // BUTTERFLY
  // The second butterfly takes the halves b a cycle later from the hold
  // register, so the next group fills the collector at once. The group's
  // addresses follow the butterfly pipeline to the write buffer.
  typedef struct packed {
    logic [4:0][6:0] address;
    logic [4:0]      macro;
    logic [2:0]      radix;
    logic            symbol_end;
  } group_info_t;

  logic [4:0][31:0] hold;
  group_info_t      group_info [4];
  logic [3:0]       fired;             // fire, delayed
  logic [4:0]       second_fire;       // fired[0], one copy for each sample
  logic [4:0][31:0] butterfly_data;
  logic [2:0]       butterfly_radix;
  logic [4:0][31:0] butterfly_result;

  always_ff @(posedge clk) begin
    hold <= collect_b;
    group_info[0].address <= collect_address;
    group_info[0].macro <= collect_macro;
    group_info[0].radix <= collect_radix;
    group_info[0].symbol_end <= collect_symbol_end;
    for (int index = 1; index < 4; index++) begin
      group_info[index] <= group_info[index - 1];
    end
  end

  // The select of the butterfly inputs is copied for each sample, because one
  // register would drive 160 multiplexers on the butterfly's deepest path.
  always_ff @(posedge clk) begin
    if (reset) begin
      fired <= '0;
      second_fire <= '0;
    end else begin
      fired <= {fired[2:0], fire};
      second_fire <= {5{fire}};
    end
  end

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      butterfly_data[index] = second_fire[index] ? hold[index] : collect_a[index];
    end
  end

  assign butterfly_radix = fired[0] ? group_info[0].radix : collect_radix;

  deprecoder_sweep_butterfly u_butterfly (
    .clk    (clk),
    .radix  (butterfly_radix),
    .data   (butterfly_data),
    .result (butterfly_result)
  );

  // RESULTS
  // Only the group's own outputs are written, because the next group's first
  // butterfly lands here while this group is still entering the buffer.
  logic [4:0][31:0] result_a;
  logic [4:0][31:0] result_b;
  group_info_t      push_info;
  logic [1:0]       push_pair;
  logic [2:0]       push_left;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      if (fired[2] && 3'(index) < group_info[2].radix) begin
        result_a[index] <= butterfly_result[index];
      end
      if (fired[3] && 3'(index) < group_info[3].radix) begin
        result_b[index] <= butterfly_result[index];
      end
    end
    if (fired[3]) begin
      push_info <= group_info[3];
    end
  end

  // Two words a cycle enter the write buffer
  logic [1:0] push_count;

  assign push_count = push_left > 3'd1 ? 2'd2 : 2'(push_left);

  always_ff @(posedge clk) begin
    if (reset) begin
      push_left <= '0;
      push_pair <= '0;
    end else if (fired[3]) begin
      push_left <= group_info[3].radix;
      push_pair <= '0;
    end else begin
      push_left <= push_left - 3'(push_count);
      push_pair <= push_pair + 2'(push_left != '0);
    end
  end

  // WRITE BUFFER
  // Entry e sits in bank e mod 2, so the two oldest words are in different banks.
  typedef struct packed {
    logic [63:0] data;
    logic [6:0]  address;
    logic        macro;
    logic        symbol_end;
  } entry_t;

  entry_t                  bank [2][CREDITS/2];
  entry_t                  push_word [2];
  logic [2:0]              push_index [2];
  logic [ENTRY_BITS-1:0]   push_entry [2];
  logic [ENTRY_BITS-1:0]   write_pointer;
  logic [ENTRY_BITS-1:0]   read_pointer;
  logic [ENTRY_BITS-1:0]   second_pointer;
  logic [COUNT_BITS-1:0]   count;

  always_comb begin
    case (push_pair)
      2'd0: push_index = '{3'd0, 3'd1};
      2'd1: push_index = '{3'd2, 3'd3};
      default: push_index = '{3'd4, 3'd4};
    endcase
  end

  always_comb begin
    for (int pushed = 0; pushed < 2; pushed++) begin
      push_word[pushed].data = {result_b[push_index[pushed]], result_a[push_index[pushed]]};
      push_word[pushed].address = push_info.address[push_index[pushed]];
      push_word[pushed].macro = push_info.macro[push_index[pushed]];
      push_word[pushed].symbol_end = push_info.symbol_end && push_index[pushed] == push_info.radix - 3'd1;
      push_entry[pushed] = write_pointer + ENTRY_BITS'(pushed);
    end
  end

  // Each bank takes one of the two words, so an entry needs only a load enable
  entry_t bank_input [2];
  logic   bank_load [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      bank_input[index] = push_word[index ^ int'(write_pointer[0])];
      bank_load[index] = write_pointer[0] == 1'(index) ? push_count != 2'd0 : push_count == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      for (int entry = 0; entry < CREDITS / 2; entry++) begin
        if (bank_load[index] && push_entry[index ^ int'(write_pointer[0])][ENTRY_BITS-1:1] == (ENTRY_BITS-1)'(entry)) begin
          bank[index][entry] <= bank_input[index];
        end
      end
    end
  end

  // Drain in order: the oldest word, then the next if it goes to the other macro
  entry_t bank_head [2];
  logic   oldest_macro;
  logic   next_macro;
  logic   write_oldest;
  logic   write_next;
  logic   bank_written [2];

  assign second_pointer = read_pointer + 1'b1;
  assign bank_head[0] = bank[0][second_pointer[ENTRY_BITS-1:1]];
  assign bank_head[1] = bank[1][read_pointer[ENTRY_BITS-1:1]];
  assign oldest_macro = bank_head[read_pointer[0]].macro;
  assign next_macro = bank_head[second_pointer[0]].macro;
  assign write_oldest = count != '0 && !write_blocked[oldest_macro];
  assign write_next = write_oldest && count > COUNT_BITS'(1) && next_macro != oldest_macro
                   && !write_blocked[next_macro];
  assign written = {1'b0, write_oldest} + {1'b0, write_next};
  assign bank_written[0] = read_pointer[0] ? write_next : write_oldest;
  assign bank_written[1] = read_pointer[0] ? write_oldest : write_next;

  // A macro takes bank 0's word when that word is written to it, else bank 1's
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      write_request[macro] = bank_written[0] && bank_head[0].macro == 1'(macro)
                          || bank_written[1] && bank_head[1].macro == 1'(macro);
      if (bank_written[0] && bank_head[0].macro == 1'(macro)) begin
        write_address[macro] = bank_head[0].address;
        write_data[macro] = bank_head[0].data;
      end else begin
        write_address[macro] = bank_head[1].address;
        write_data[macro] = bank_head[1].data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      symbol_done <= 1'b0;
    end else begin
      write_pointer <= write_pointer + ENTRY_BITS'(push_count);
      read_pointer <= read_pointer + ENTRY_BITS'(written);
      count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(written);
      symbol_done <= bank_written[0] && bank_head[0].symbol_end || bank_written[1] && bank_head[1].symbol_end;
    end
  end

  assign busy = job_loaded || reserved != '0 || symbol_done;

endmodule
