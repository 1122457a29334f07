// Reference stream of the DMRS generator: phase sequencer and phase-to-I/Q pipeline.
module dmrs_generator_stream (
  input  logic            clk,
  input  logic            reset,

  // CONTEXT
  input  logic            context_valid,
  output logic            context_take,
  input  logic            context_format2,
  input  logic            context_gold,
  input  logic            context_table,
  input  logic            context_two_prb,
  input  logic [8:0]      context_last,
  input  logic [4:0]      context_group,
  input  logic [7:0]      context_prime,
  input  logic [11:0]     context_denominator,
  input  logic [9:0]      context_shift_turns,
  input  logic [11:0]     context_shift_fraction,
  input  logic [9:0]      context_root_turns,
  input  logic [11:0]     context_root_fraction,

  // GOLD SEQUENCES
  input  logic [1:0][1:0] gold_bits,
  output logic [1:0]      gold_advance,
  output logic [1:0]      gold_streaming,

  // REFERENCES
  output logic            reference_valid,
  input  logic            reference_ready,
  output logic [15:0]     reference_i,
  output logic [15:0]     reference_q,
  output logic            reference_last,

  output logic            busy
);

  localparam logic signed [15:0] QPSK_LEVEL = 16'sd11585;

  // A phase is held as whole 1/1024 turns and a fraction in
  // 1/(1024 denominator) turn, which stays below the denominator.
  typedef struct packed {
    logic [9:0]  turns;
    logic [11:0] fraction;
  } phase_t;

  // Both outcomes of the fraction's carry are formed side by side, so the
  // carry only selects.
  function automatic phase_t add_phase(input phase_t left, input phase_t right, input logic [11:0] denominator);
    logic [12:0] sum;
    logic [13:0] reduced;
    phase_t      result;
    sum = {1'b0, left.fraction} + {1'b0, right.fraction};
    reduced = {2'b0, left.fraction} + {2'b0, right.fraction} - {2'b0, denominator};
    result.fraction = reduced[13] ? sum[11:0] : reduced[11:0];
    result.turns = reduced[13] ? (left.turns + right.turns) : (left.turns + right.turns + 10'd1);
    return result;
  endfunction

  // SEQUENCER
  logic        active;
  logic        format2;
  logic        gold_select;
  logic        table_mode;
  logic        two_prb;
  logic [8:0]  last;
  logic [4:0]  group;
  logic [7:0]  root_last;        // N_ZC - 1
  logic [11:0] denominator;
  phase_t      shift_step;
  phase_t      root_step;
  logic [8:0]  index;            // n
  logic [7:0]  root_index;       // n mod N_ZC
  phase_t      shift_phase;      // alpha n
  phase_t      root_phase;       // pi q m (m + 1) / N_ZC
  phase_t      root_increment;
  logic        flow;
  logic        issue;
  logic        issue_last;
  logic        pipeline_busy;
  logic        s1_valid;
  logic        s2_valid;
  logic        s3_valid;
  logic        s4_valid;
  logic        s5_valid;
  logic [4:0]  phi_phase;

  assign flow = !reference_valid || reference_ready;
  assign issue = active && flow;
  assign issue_last = issue && (index == last);

  // Format 2 values skip the phase pipeline and go straight to the output
  // register. To keep the order, a format 2 symbol is taken only once no
  // phase value is left in the pipeline.
  assign pipeline_busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || (issue && !format2);
  assign context_take = context_valid && (!active || issue_last) && !(context_format2 && pipeline_busy);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (context_take) begin
      active <= 1'b1;
    end else if (issue_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_take) begin
      format2 <= context_format2;
      gold_select <= context_gold;
      table_mode <= context_table;
      two_prb <= context_two_prb;
      last <= context_last;
      group <= context_group;
      root_last <= context_prime - 8'd1;
      denominator <= context_denominator;
      shift_step <= {context_shift_turns, context_shift_fraction};
      root_step <= {context_root_turns, context_root_fraction};
      index <= '0;
      root_index <= '0;
      shift_phase <= '0;
      root_phase <= '0;
      root_increment <= {context_root_turns, context_root_fraction};
    end else if (issue) begin
      index <= index + 9'd1;
      shift_phase <= add_phase(shift_phase, shift_step, denominator);
      if (root_index == root_last) begin
        root_index <= '0;
        root_phase <= '0;
        root_increment <= root_step;
      end else begin
        root_index <= root_index + 8'd1;
        root_phase <= add_phase(root_phase, root_increment, denominator);
        root_increment <= add_phase(root_increment, root_step, denominator);
      end
    end
  end

  assign gold_advance = {issue && format2 && gold_select, issue && format2 && !gold_select};
  assign gold_streaming = {active && format2 && gold_select, active && format2 && !gold_select};

  dmrs_generator_phi_table u_phi_table (
    .group      (group),
    .index      (index[4:0]),
    .two_prb    (two_prb),
    .root_phase (phi_phase)
  );

  // PIPELINE
  // Every stage moves when the output register is free or being read.
  logic        s1_last;
  phase_t      s1_shift;
  phase_t      s1_root;
  logic [11:0] s1_denominator;

  logic        s2_last;
  phase_t      s2_phase;
  logic [11:0] s2_denominator;

  logic        s3_last;
  logic [9:0]  s3_address;

  logic        s4_last;
  logic [2:0]  s4_octant;
  logic [7:0]  s4_index;

  logic        s5_last;
  logic [2:0]  s5_octant;
  logic [14:0] s5_cosine;
  logic [14:0] s5_sine;

  logic [12:0] difference;
  logic [12:0] restored;
  logic        borrow;
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] unit_i;
  logic signed [15:0] unit_q;
  logic [9:0]  phi_turns;

  // VALID AND LAST
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      reference_valid <= 1'b0;
      reference_last <= 1'b0;
    end else if (flow) begin
      s1_valid <= issue && !format2;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      reference_valid <= s5_valid || (issue && format2);
      reference_last <= s5_valid ? s5_last : (issue_last && format2);
    end
  end

  // STAGE 1, PHASE TERMS
  // A tabulated phase -3 phi / 24 turn is a whole number of 1/1024 turns.
  always_comb begin
    case (phi_phase)
      5'd3:    phi_turns = 10'd128;
      5'd9:    phi_turns = 10'd384;
      5'd15:   phi_turns = 10'd640;
      default: phi_turns = 10'd896;
    endcase
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      s1_last <= issue_last;
      s1_shift <= shift_phase;
      s1_root <= table_mode ? {phi_turns, 12'd0} : root_phase;
      s1_denominator <= denominator;
    end
  end

  // STAGE 2, PHASE DIFFERENCE
  assign difference = {1'b0, s1_shift.fraction} - {1'b0, s1_root.fraction};
  assign restored = {1'b0, s1_shift.fraction} - {1'b0, s1_root.fraction} + {1'b0, s1_denominator};
  assign borrow = difference[12];

  always_ff @(posedge clk) begin
    if (flow) begin
      s2_last <= s1_last;
      s2_phase.turns <= borrow ? (s1_shift.turns - s1_root.turns - 10'd1) : (s1_shift.turns - s1_root.turns);
      s2_phase.fraction <= borrow ? restored[11:0] : difference[11:0];
      s2_denominator <= s1_denominator;
    end
  end

  // STAGE 3, ROUND TO TABLE ADDRESS
  always_ff @(posedge clk) begin
    if (flow) begin
      s3_last <= s2_last;
      s3_address <= ({s2_phase.fraction, 1'b0} >= {1'b0, s2_denominator}) ? (s2_phase.turns + 10'd1) : s2_phase.turns;
    end
  end

  // STAGE 4, OCTANT FOLD
  always_ff @(posedge clk) begin
    if (flow) begin
      s4_last <= s3_last;
      s4_octant <= s3_address[9:7];
      s4_index <= s3_address[7] ? (8'd128 - {1'b0, s3_address[6:0]}) : {1'b0, s3_address[6:0]};
    end
  end

  // STAGE 5, COSINE AND SINE
  dmrs_generator_unit_table u_unit_table (
    .index  (s4_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    if (flow) begin
      s5_last <= s4_last;
      s5_octant <= s4_octant;
      s5_cosine <= table_cosine;
      s5_sine <= table_sine;
    end
  end

  // STAGE 6, OCTANT AND OUTPUT
  assign cosine = {1'b0, s5_cosine};
  assign sine = {1'b0, s5_sine};

  always_comb begin
    case (s5_octant)
      3'd0:    begin unit_i = cosine;  unit_q = sine;    end
      3'd1:    begin unit_i = sine;    unit_q = cosine;  end
      3'd2:    begin unit_i = -sine;   unit_q = cosine;  end
      3'd3:    begin unit_i = -cosine; unit_q = sine;    end
      3'd4:    begin unit_i = -cosine; unit_q = -sine;   end
      3'd5:    begin unit_i = -sine;   unit_q = -cosine; end
      3'd6:    begin unit_i = sine;    unit_q = -cosine; end
      default: begin unit_i = cosine;  unit_q = -sine;   end
    endcase
  end

  always_ff @(posedge clk) begin
    if (flow) begin
      if (issue && format2) begin
        reference_i <= gold_bits[gold_select][0] ? -QPSK_LEVEL : QPSK_LEVEL;
        reference_q <= gold_bits[gold_select][1] ? -QPSK_LEVEL : QPSK_LEVEL;
      end else begin
        reference_i <= unit_i;
        reference_q <= unit_q;
      end
    end
  end

  assign busy = active || pipeline_busy || reference_valid;

endmodule
