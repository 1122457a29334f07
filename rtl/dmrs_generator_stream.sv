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
  input  logic [11:0]     context_shift_step,
  input  logic [11:0]     context_root_step,
  input  logic [15:0]     context_reciprocal,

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

  function automatic logic [11:0] add_modulo(input logic [11:0] left, input logic [11:0] right, input logic [11:0] modulus);
    logic [12:0] sum;
    sum = {1'b0, left} + {1'b0, right};
    return (sum >= {1'b0, modulus}) ? 12'(sum - {1'b0, modulus}) : sum[11:0];
  endfunction

  // Round half up of p * 1024 / 24 for the phase p of a tabulated base sequence
  function automatic logic [9:0] table_address(input logic [4:0] phase);
    case (phase)
      5'd0:    return 10'd0;
      5'd1:    return 10'd43;
      5'd2:    return 10'd85;
      5'd3:    return 10'd128;
      5'd4:    return 10'd171;
      5'd5:    return 10'd213;
      5'd6:    return 10'd256;
      5'd7:    return 10'd299;
      5'd8:    return 10'd341;
      5'd9:    return 10'd384;
      5'd10:   return 10'd427;
      5'd11:   return 10'd469;
      5'd12:   return 10'd512;
      5'd13:   return 10'd555;
      5'd14:   return 10'd597;
      5'd15:   return 10'd640;
      5'd16:   return 10'd683;
      5'd17:   return 10'd725;
      5'd18:   return 10'd768;
      5'd19:   return 10'd811;
      5'd20:   return 10'd853;
      5'd21:   return 10'd896;
      5'd22:   return 10'd939;
      default: return 10'd981;
    endcase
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
  logic [11:0] shift_step;
  logic [11:0] root_step;
  logic [15:0] reciprocal;
  logic [8:0]  index;            // n
  logic [7:0]  root_index;       // n mod N_ZC
  logic [11:0] shift_phase;      // alpha n, in 1 / denominator turn
  logic [11:0] root_phase;       // q m (m + 1) / 2 N_ZC, same unit
  logic [11:0] root_increment;
  logic        flow;
  logic        issue;
  logic        issue_last;
  logic [4:0]  phi_phase;

  assign flow = !reference_valid || reference_ready;
  assign issue = active && flow;
  assign issue_last = issue && (index == last);
  assign context_take = context_valid && (!active || issue_last);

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
      shift_step <= context_shift_step;
      root_step <= context_root_step;
      reciprocal <= context_reciprocal;
      index <= '0;
      root_index <= '0;
      shift_phase <= '0;
      root_phase <= '0;
      root_increment <= context_root_step;
    end else if (issue) begin
      index <= index + 9'd1;
      shift_phase <= add_modulo(shift_phase, shift_step, denominator);
      if (root_index == root_last) begin
        root_index <= '0;
        root_phase <= '0;
        root_increment <= root_step;
      end else begin
        root_index <= root_index + 8'd1;
        root_phase <= add_modulo(root_phase, root_increment, denominator);
        root_increment <= add_modulo(root_increment, root_step, denominator);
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
  logic        s1_valid;
  logic        s1_last;
  logic        s1_format2;
  logic [1:0]  s1_bits;
  logic        s1_table;
  logic [11:0] s1_shift;
  logic [11:0] s1_root;
  logic [11:0] s1_denominator;
  logic [15:0] s1_reciprocal;

  logic        s2_valid;
  logic        s2_last;
  logic        s2_format2;
  logic [1:0]  s2_bits;
  logic        s2_table;
  logic [11:0] s2_phase;
  logic [15:0] s2_reciprocal;

  logic        s3_valid;
  logic        s3_last;
  logic        s3_format2;
  logic [1:0]  s3_bits;
  logic        s3_table;
  logic [19:0] s3_low;
  logic [19:0] s3_high;
  logic [9:0]  s3_table_address;

  logic        s4_valid;
  logic        s4_last;
  logic        s4_format2;
  logic [1:0]  s4_bits;
  logic [9:0]  s4_address;

  logic        s5_valid;
  logic        s5_last;
  logic        s5_format2;
  logic [1:0]  s5_bits;
  logic [2:0]  s5_octant;
  logic [7:0]  s5_index;

  logic        s6_valid;
  logic        s6_last;
  logic        s6_format2;
  logic [1:0]  s6_bits;
  logic [2:0]  s6_octant;
  logic [14:0] s6_cosine;
  logic [14:0] s6_sine;

  logic [12:0] difference;
  logic [27:0] scaled;
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] unit_i;
  logic signed [15:0] unit_q;

  // VALID AND LAST
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      reference_valid <= 1'b0;
      reference_last <= 1'b0;
    end else if (flow) begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      reference_valid <= s6_valid;
      reference_last <= s6_valid && s6_last;
    end
  end

  // STAGE 1: PHASE TERMS
  always_ff @(posedge clk) begin
    if (flow) begin
      s1_last <= issue_last;
      s1_format2 <= format2;
      s1_bits <= gold_bits[gold_select];
      s1_table <= table_mode;
      s1_shift <= shift_phase;
      s1_root <= table_mode ? {7'b0, phi_phase} : root_phase;
      s1_denominator <= denominator;
      s1_reciprocal <= reciprocal;
    end
  end

  // STAGE 2: PHASE
  assign difference = {1'b0, s1_shift} - {1'b0, s1_root};

  always_ff @(posedge clk) begin
    if (flow) begin
      s2_last <= s1_last;
      s2_format2 <= s1_format2;
      s2_bits <= s1_bits;
      s2_table <= s1_table;
      s2_phase <= difference[12] ? (difference[11:0] + s1_denominator) : difference[11:0];
      s2_reciprocal <= s1_reciprocal;
    end
  end

  // STAGE 3: SCALE PRODUCTS
  always_ff @(posedge clk) begin
    if (flow) begin
      s3_last <= s2_last;
      s3_format2 <= s2_format2;
      s3_bits <= s2_bits;
      s3_table <= s2_table;
      s3_low <= s2_phase * s2_reciprocal[7:0];
      s3_high <= s2_phase * s2_reciprocal[15:8];
      s3_table_address <= table_address(s2_phase[4:0]);
    end
  end

  // STAGE 4: TABLE ADDRESS
  assign scaled = {8'b0, s3_low} + {s3_high, 8'b0} + 28'd8192;

  always_ff @(posedge clk) begin
    if (flow) begin
      s4_last <= s3_last;
      s4_format2 <= s3_format2;
      s4_bits <= s3_bits;
      s4_address <= s3_table ? s3_table_address : scaled[23:14];
    end
  end

  // STAGE 5: OCTANT FOLD
  always_ff @(posedge clk) begin
    if (flow) begin
      s5_last <= s4_last;
      s5_format2 <= s4_format2;
      s5_bits <= s4_bits;
      s5_octant <= s4_address[9:7];
      s5_index <= s4_address[7] ? (8'd128 - {1'b0, s4_address[6:0]}) : {1'b0, s4_address[6:0]};
    end
  end

  // STAGE 6: COSINE AND SINE
  dmrs_generator_unit_table u_unit_table (
    .index  (s5_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    if (flow) begin
      s6_last <= s5_last;
      s6_format2 <= s5_format2;
      s6_bits <= s5_bits;
      s6_octant <= s5_octant;
      s6_cosine <= table_cosine;
      s6_sine <= table_sine;
    end
  end

  // STAGE 7: QUADRANT AND OUTPUT
  assign cosine = {1'b0, s6_cosine};
  assign sine = {1'b0, s6_sine};

  always_comb begin
    case (s6_octant)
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
      if (s6_format2) begin
        reference_i <= s6_bits[0] ? -QPSK_LEVEL : QPSK_LEVEL;
        reference_q <= s6_bits[1] ? -QPSK_LEVEL : QPSK_LEVEL;
      end else begin
        reference_i <= unit_i;
        reference_q <= unit_q;
      end
    end
  end

  assign busy = active || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || reference_valid;

endmodule
