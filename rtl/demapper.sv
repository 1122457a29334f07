// Demapper: descrambled 6-bit LLRs split into UCI fields and written to the soft-buffer ring.
module demapper
  import bluebottle_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // CONTEXT
  input  logic        context_valid,
  output logic        context_ready,
  input  logic [6:0]  context_user,
  input  descriptor_t context_descriptor,
  input  logic [7:0]  context_slot_number,

  // SYMBOLS
  input  logic        symbol_valid,
  output logic        symbol_ready,
  input  logic [15:0] symbol_i,
  input  logic [15:0] symbol_q,
  input  logic [15:0] symbol_gain,
  input  logic        symbol_last_symbol,
  input  logic        symbol_last_user,

  // SOFT BUFFER
  output logic        soft_write_valid,
  output logic [10:0] soft_write_address,
  output logic [38:0] soft_write_data,
  output logic [11:0] soft_commit_pointer,
  input  logic [11:0] soft_read_pointer,
  output logic        user_done
);

  // Part 1 subcarriers of a format 3 or 4 data symbol in set symbol_set
  function automatic logic [7:0] part1_count(input logic [1:0] symbol_set, input logic [1:0] part1_set,
                                             input logic [7:0] base, input logic extra,
                                             input logic [7:0] subcarriers);
    if (symbol_set < part1_set) begin
      return subcarriers;
    end else if (symbol_set == part1_set) begin
      return base + {7'b0, extra};
    end else begin
      return 8'd0;
    end
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic busy;
  logic planner_busy;
  logic scrambler_busy;
  logic llr_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || reset || context_valid || symbol_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PLANNER
  logic        header_valid;
  logic        header_grant;
  logic [10:0] header_address;
  logic [38:0] header_data;
  logic        scramble_valid;
  logic        scramble_ready;
  logic [30:0] scramble_c_init;
  logic [12:0] scramble_bits;
  logic        plan_valid;
  logic        plan_take;
  logic        plan_bpsk;
  logic        plan_format2;
  logic [7:0]  plan_subcarriers;
  logic [23:0] plan_sets;
  logic [1:0]  plan_part1_set;
  logic [7:0]  plan_part1_base;
  logic [2:0]  plan_part1_extra;
  logic [12:0] plan_part1_llrs;
  logic [12:0] plan_part2_llrs;
  logic [11:0] plan_part1_address;
  logic [11:0] plan_part2_address;

  demapper_planner u_planner (
    .clk                (gated_clk),
    .reset              (reset),
    .context_valid      (context_valid),
    .context_ready      (context_ready),
    .context_user       (context_user),
    .context_descriptor (context_descriptor),
    .soft_read_pointer  (soft_read_pointer),
    .header_valid       (header_valid),
    .header_grant       (header_grant),
    .header_address     (header_address),
    .header_data        (header_data),
    .scramble_valid     (scramble_valid),
    .scramble_ready     (scramble_ready),
    .scramble_c_init    (scramble_c_init),
    .scramble_bits      (scramble_bits),
    .plan_valid         (plan_valid),
    .plan_take          (plan_take),
    .plan_bpsk          (plan_bpsk),
    .plan_format2       (plan_format2),
    .plan_subcarriers   (plan_subcarriers),
    .plan_sets          (plan_sets),
    .plan_part1_set     (plan_part1_set),
    .plan_part1_base    (plan_part1_base),
    .plan_part1_extra   (plan_part1_extra),
    .plan_part1_llrs    (plan_part1_llrs),
    .plan_part2_llrs    (plan_part2_llrs),
    .plan_part1_address (plan_part1_address),
    .plan_part2_address (plan_part2_address),
    .busy               (planner_busy)
  );

  // SCRAMBLING BITS
  logic scramble_bit_valid;
  logic scramble_bit;
  logic issue;

  demapper_scrambler u_scrambler (
    .clk             (gated_clk),
    .reset           (reset),
    .scramble_valid  (scramble_valid),
    .scramble_ready  (scramble_ready),
    .scramble_c_init (scramble_c_init),
    .scramble_bits   (scramble_bits),
    .bit_valid       (scramble_bit_valid),
    .bit_value       (scramble_bit),
    .bit_take        (issue),
    .busy            (scrambler_busy)
  );

  // HELD SYMBOL
  logic               held_valid;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic [15:0]        held_gain;
  logic               held_last_user;
  logic               held_phase;           // QPSK: 0 for the I bit, 1 for the Q bit

  // CURRENT USER
  logic        user_active;
  logic        user_bpsk;
  logic        user_format2;
  logic        user_part2_last;             // part 2 ends the user's ring space
  logic [7:0]  user_subcarriers;
  logic [23:0] user_sets;
  logic [1:0]  user_part1_set;
  logic [7:0]  user_part1_base;
  logic [2:0]  user_extra_left;
  logic [7:0]  symbol_part1;
  logic [7:0]  subcarrier;
  logic        llr_parity;
  logic        part1_exhausted;
  logic [11:0] field_address [2];
  logic [2:0]  field_slot [2];
  logic [12:0] field_left [2];

  // OP SELECTION
  logic               final_op;
  logic               user_finishing;
  logic               promote;
  logic               field;
  logic               field_final;
  logic               word_final;
  logic               symbol_end;
  logic signed [16:0] component;
  logic [1:0]         next_set;

  assign issue = held_valid && scramble_bit_valid;
  assign final_op = issue && (user_bpsk || held_phase);
  assign user_finishing = final_op && held_last_user;
  assign promote = plan_valid && (!user_active || user_finishing);
  assign plan_take = promote;
  assign symbol_ready = (!held_valid || final_op) && (promote || (user_active && !(held_valid && held_last_user)))
                     && !reset;

  assign field = user_format2 ? part1_exhausted : (subcarrier >= symbol_part1);
  assign field_final = (field_left[field] == 13'd1);
  assign word_final = (field_slot[field] == 3'd5) || field_final;
  assign symbol_end = (subcarrier == user_subcarriers - 8'd1);
  assign next_set = user_sets[3:2];

  always_comb begin
    if (!user_bpsk) begin
      component = held_phase ? 17'(held_q) : 17'(held_i);
    end else if (llr_parity) begin
      component = 17'(held_q) - 17'(held_i);
    end else begin
      component = 17'(held_q) + 17'(held_i);
    end
  end

  // SYMBOL INPUT
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      held_phase <= 1'b0;
    end else begin
      if (symbol_valid && symbol_ready) begin
        held_valid <= 1'b1;
      end else if (final_op) begin
        held_valid <= 1'b0;
      end
      if (final_op) begin
        held_phase <= 1'b0;
      end else if (issue) begin
        held_phase <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (symbol_valid && symbol_ready) begin
      held_i <= symbol_i;
      held_q <= symbol_q;
      held_gain <= symbol_gain;
      held_last_user <= symbol_last_user;
    end
  end

  // USER STATE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      user_active <= 1'b0;
    end else if (promote) begin
      user_active <= 1'b1;
    end else if (user_finishing) begin
      user_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (promote) begin
      user_bpsk <= plan_bpsk;
      user_format2 <= plan_format2;
      user_part2_last <= (plan_part2_llrs != '0);
      user_subcarriers <= plan_subcarriers;
      user_sets <= plan_sets;
      user_part1_set <= plan_part1_set;
      user_part1_base <= plan_part1_base;
      symbol_part1 <= part1_count(plan_sets[1:0], plan_part1_set, plan_part1_base, plan_part1_extra != '0,
                                  plan_subcarriers);
      user_extra_left <= plan_part1_extra - 3'((plan_sets[1:0] == plan_part1_set) && (plan_part1_extra != '0));
      subcarrier <= '0;
      llr_parity <= 1'b0;
      part1_exhausted <= (plan_part1_llrs == '0);
      field_address[0] <= plan_part1_address;
      field_address[1] <= plan_part2_address;
      field_slot[0] <= '0;
      field_slot[1] <= '0;
      field_left[0] <= plan_part1_llrs;
      field_left[1] <= plan_part2_llrs;
    end else if (issue) begin
      llr_parity <= !llr_parity;
      field_left[field] <= field_left[field] - 13'd1;
      if (field_slot[field] == 3'd5) begin
        field_slot[field] <= '0;
        field_address[field] <= field_address[field] + 12'd1;
      end else begin
        field_slot[field] <= field_slot[field] + 3'd1;
      end
      if (!field && field_final) begin
        part1_exhausted <= 1'b1;
      end

      // Data symbol boundary, formats 3 and 4
      if (final_op) begin
        if (symbol_end) begin
          subcarrier <= '0;
          user_sets <= {2'b00, user_sets[23:2]};
          symbol_part1 <= part1_count(next_set, user_part1_set, user_part1_base, user_extra_left != '0,
                                      user_subcarriers);
          if (next_set == user_part1_set && user_extra_left != '0) begin
            user_extra_left <= user_extra_left - 3'd1;
          end
        end else begin
          subcarrier <= subcarrier + 8'd1;
        end
      end
    end
  end

  // OP REGISTER
  localparam int SIDEBAND_WIDTH = 19;

  logic                      op_valid;
  logic signed [16:0]        op_component;
  logic [15:0]               op_gain;
  logic                      op_bpsk;
  logic                      op_negate;
  logic [SIDEBAND_WIDTH-1:0] op_sideband;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    op_component <= component;
    op_gain <= held_gain;
    op_bpsk <= user_bpsk;
    op_negate <= scramble_bit;
    op_sideband <= {field, field_slot[field], field_address[field], word_final,
                    field_final && (field || !user_part2_last), user_finishing};
  end

  // LLR ARITHMETIC
  logic                      llr_valid;
  logic [5:0]                llr_value;
  logic [SIDEBAND_WIDTH-1:0] llr_sideband;

  demapper_llr #(
    .SIDEBAND_WIDTH (SIDEBAND_WIDTH)
  ) u_llr (
    .clk          (gated_clk),
    .reset        (reset),
    .op_valid     (op_valid),
    .op_component (op_component),
    .op_gain      (op_gain),
    .op_bpsk      (op_bpsk),
    .op_negate    (op_negate),
    .op_sideband  (op_sideband),
    .llr_valid    (llr_valid),
    .llr_value    (llr_value),
    .llr_sideband (llr_sideband),
    .busy         (llr_busy)
  );

  // WORD PACKING
  logic        pack_field;
  logic [2:0]  pack_slot;
  logic [11:0] pack_address;
  logic        pack_word_final;
  logic        pack_commit_mark;
  logic        pack_user_end;
  logic [35:0] accumulator [2];
  logic [35:0] word;
  logic [11:0] pending_commit;

  assign {pack_field, pack_slot, pack_address, pack_word_final, pack_commit_mark, pack_user_end} = llr_sideband;

  // Slot 0 clears the word, so a field's last word has zeros above its last LLR
  // Each slot has its own compare. Yosys read the variable part-select that
  // stood here as a write of slot 0 alone, and mutants are drawn from that
  // reading.
  always_comb begin
    word = (pack_slot == 3'd0) ? 36'd0 : accumulator[pack_field];
    for (int slot = 0; slot < 6; slot++) begin
      if (pack_slot == 3'(slot)) begin
        word[6*slot +: 6] = llr_value;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (llr_valid) begin
      accumulator[pack_field] <= word;
    end
  end

  // WRITE PORT
  // Data words win over header words. A header waits at most a cycle or two.
  assign header_grant = header_valid && !(llr_valid && pack_word_final);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      soft_write_valid <= 1'b0;
    end else begin
      soft_write_valid <= (llr_valid && pack_word_final) || header_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (llr_valid && pack_word_final) begin
      soft_write_address <= pack_address[10:0];
      soft_write_data <= {CODE_DATA, word};
    end else begin
      soft_write_address <= header_address;
      soft_write_data <= header_data;
    end
  end

  // COMMIT
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      soft_commit_pointer <= '0;
      pending_commit <= '0;
      user_done <= 1'b0;
    end else begin
      user_done <= llr_valid && pack_user_end;
      if (llr_valid && pack_commit_mark) begin
        pending_commit <= pack_address + 12'd1;
      end
      if (llr_valid && pack_user_end) begin
        soft_commit_pointer <= pack_commit_mark ? pack_address + 12'd1 : pending_commit;
      end
    end
  end

  assign busy = planner_busy || scrambler_busy || user_active || held_valid || op_valid || llr_busy
             || soft_write_valid || user_done;

endmodule
