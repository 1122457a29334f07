// One antenna lane of the channel estimator: conjugate products, PRB sums and noise terms.
module channel_estimator_lane #(
  parameter int STEPS = 2                   // antennas served by this lane, one a cycle
) (
  input  logic                   clk,
  input  logic                   reset,

  // ISSUE
  input  logic                   issue_valid,
  input  logic [1:0]             issue_step,
  input  logic                   issue_first,     // first RE of a PRB-symbol group
  input  logic                   issue_last,      // last RE of a PRB-symbol group
  input  logic                   issue_end,       // last RE of the user
  input  logic                   issue_start,     // first RE of the user
  input  logic [1:0]             issue_exponent,  // log2 of DMRS symbols a hop
  input  logic                   issue_odd,       // group size has a factor of 3
  input  logic                   issue_parity,    // alternates from user to user
  input  logic [15:0]            received_i,
  input  logic [15:0]            received_q,
  input  logic [15:0]            reference_i,     // registered with received_i
  input  logic [16:0]            reference_sum,   // reference_i + reference_q
  input  logic [16:0]            reference_difference,  // reference_i - reference_q

  // GROUP SUMS
  output logic                   sum_valid,       // rounded PRB sum of one antenna
  output logic [1:0]             sum_step,
  output logic                   sum_odd,
  output logic [17:0]            sum_i,
  output logic [17:0]            sum_q,
  output logic                   group_valid,     // the same sum in received units, a cycle later
  output logic [1:0]             group_step,
  output logic                   group_end,
  output logic                   group_parity,
  output logic [21:0]            group_i,
  output logic [21:0]            group_q,

  // RESIDUAL
  input  logic                   term_valid,      // |group sum|^2 to take off
  input  logic [1:0]             term_step,
  input  logic                   term_parity,
  input  logic [41:0]            term,
  input  logic [1:0][12:0]       residual_bias,   // floor(D / 2), one a user parity
  output logic [1:0][STEPS-1:0][49:0] residual
);

  typedef struct packed {
    logic       valid;
    logic [1:0] step;
    logic       first;
    logic       last;
    logic       user_end;
    logic       user_start;
    logic [1:0] exponent;
    logic       odd;
    logic       parity;
  } tag_t;

  localparam int STEP_BITS = $clog2(STEPS);

  // OPERANDS
  tag_t               tag1;
  logic signed [15:0] yi1;
  logic signed [15:0] yq1;
  logic signed [16:0] received_sum1;

  // Only the valid bits are reset, the other tag fields follow them as data
  always_ff @(posedge clk) begin
    tag1.valid <= issue_valid;
    tag1.step <= issue_step;
    tag1.first <= issue_first;
    tag1.last <= issue_last;
    tag1.user_end <= issue_end;
    tag1.user_start <= issue_start;
    tag1.exponent <= issue_exponent;
    tag1.odd <= issue_odd;
    tag1.parity <= issue_parity;
    if (reset) begin
      tag1.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    yi1 <= received_i;
    yq1 <= received_q;
    received_sum1 <= 17'(signed'(received_i)) + 17'(signed'(received_q));
  end

  // PARTIAL PRODUCTS
  // Three real products give the complex one: k1 = ri (yi + yq),
  // k2 = yi (ri + rq), k3 = yq (ri - rq), zi = k1 - k3, zq = k1 - k2.
  // Each is split on one operand's low byte across two stages.
  tag_t               tag2;
  logic signed [24:0] k1_high;
  logic signed [25:0] k1_low;
  logic signed [24:0] k2_high;
  logic signed [24:0] k2_low;
  logic signed [24:0] k3_high;
  logic signed [24:0] k3_low;

  always_ff @(posedge clk) begin
    tag2 <= tag1;
    if (reset) begin
      tag2.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    k1_high <= received_sum1 * $signed(reference_i[15:8]);
    k1_low <= received_sum1 * $signed({1'b0, reference_i[7:0]});
    k2_high <= yi1 * $signed(reference_sum[16:8]);
    k2_low <= yi1 * $signed({1'b0, reference_sum[7:0]});
    k3_high <= yq1 * $signed(reference_difference[16:8]);
    k3_low <= yq1 * $signed({1'b0, reference_difference[7:0]});
  end

  // CONJUGATE PRODUCT
  tag_t               tag3;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  always_ff @(posedge clk) begin
    tag3 <= tag2;
    if (reset) begin
      tag3.valid <= 1'b0;
    end
  end

  // Both products carry the 2^13 that rounds the scaled product, so that
  // needs no adder of its own. The sum bias below takes it back out.
  always_ff @(posedge clk) begin
    product_i <= (33'(k1_high) <<< 8) + 33'(k1_low) - (33'(k3_high) <<< 8) - 33'(k3_low) + 33'sd8192;
    product_q <= (33'(k1_high) <<< 8) + 33'(k1_low) - (33'(k2_high) <<< 8) - 33'(k2_low) + 33'sd8192;
  end

  // PRB SUMS AND SCALED PRODUCT
  // The first RE of a group starts the sum from the rounding bias of its
  // share, d 2^(15 + e), less the n_s 2^13 that the products bring, so the
  // finished sum only needs a shift. The sums of the lane's antennas rotate
  // by one place with every RE step, so the step's own sum is always in
  // place 0 and the one just written in the last place.
  logic signed [35:0] prb_sum_i [STEPS];
  logic signed [35:0] prb_sum_q [STEPS];
  logic signed [35:0] sum_start_i;
  logic signed [35:0] sum_start_q;
  logic signed [35:0] bias;
  logic signed [19:0] shifted_i;
  logic signed [19:0] shifted_q;
  tag_t               tag4;
  logic signed [17:0] scaled_i4;
  logic signed [17:0] scaled_q4;

  always_comb begin
    case (tag3.exponent)
      2'd1: bias = tag3.odd ? 36'sd98304 : 36'sd32768;
      2'd2: bias = tag3.odd ? 36'sd294912 : 36'sd98304;
      default: bias = '0;
    endcase
    sum_start_i = tag3.first ? bias : prb_sum_i[0];
    sum_start_q = tag3.first ? bias : prb_sum_q[0];
    shifted_i = 20'(product_i >>> 14);
    shifted_q = 20'(product_q >>> 14);
  end

  always_ff @(posedge clk) begin
    if (tag3.valid) begin
      for (int step = 0; step < STEPS - 1; step++) begin
        prb_sum_i[step] <= prb_sum_i[step + 1];
        prb_sum_q[step] <= prb_sum_q[step + 1];
      end
      prb_sum_i[STEPS-1] <= sum_start_i + 36'(product_i);
      prb_sum_q[STEPS-1] <= sum_start_q + 36'(product_q);
    end
  end

  always_ff @(posedge clk) begin
    tag4 <= tag3;
    if (reset) begin
      tag4.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    scaled_i4 <= saturate18(shifted_i);
    scaled_q4 <= saturate18(shifted_q);
  end

  // Finished PRB sum, read from its accumulator in the cycle after the last
  // add. Nothing writes that accumulator again for STEPS cycles.
  assign sum_valid = tag4.valid && tag4.last;
  assign sum_step = tag4.step;
  assign sum_odd = tag4.odd;
  assign sum_i = reduce(prb_sum_i[STEPS-1], tag4.exponent, tag4.odd);
  assign sum_q = reduce(prb_sum_q[STEPS-1], tag4.exponent, tag4.odd);

  // SCALED SUMS AND POWER SQUARES
  logic signed [21:0] scaled_sum_i [STEPS];
  logic signed [21:0] scaled_sum_q [STEPS];
  logic signed [21:0] scaled_start_i;
  logic signed [21:0] scaled_start_q;
  tag_t               tag5;
  logic signed [19:0] power_ii_high5;
  logic signed [18:0] power_ii_cross5;
  logic        [15:0] power_ii_low5;
  logic signed [19:0] power_qq_high5;
  logic signed [18:0] power_qq_cross5;
  logic        [15:0] power_qq_low5;

  assign scaled_start_i = tag4.first ? 22'sd0 : scaled_sum_i[0];
  assign scaled_start_q = tag4.first ? 22'sd0 : scaled_sum_q[0];

  always_ff @(posedge clk) begin
    if (tag4.valid) begin
      for (int step = 0; step < STEPS - 1; step++) begin
        scaled_sum_i[step] <= scaled_sum_i[step + 1];
        scaled_sum_q[step] <= scaled_sum_q[step + 1];
      end
      scaled_sum_i[STEPS-1] <= scaled_start_i + 22'(scaled_i4);
      scaled_sum_q[STEPS-1] <= scaled_start_q + 22'(scaled_q4);
    end
  end

  always_ff @(posedge clk) begin
    tag5 <= tag4;
    if (reset) begin
      tag5.valid <= 1'b0;
    end
  end

  assign group_valid = tag5.valid && tag5.last;
  assign group_step = tag5.step;
  assign group_end = tag5.user_end;
  assign group_parity = tag5.parity;
  assign group_i = scaled_sum_i[STEPS-1];
  assign group_q = scaled_sum_q[STEPS-1];

  always_ff @(posedge clk) begin
    power_ii_high5 <= $signed(scaled_i4[17:8]) * $signed(scaled_i4[17:8]);
    power_ii_cross5 <= $signed(scaled_i4[17:8]) * $signed({1'b0, scaled_i4[7:0]});
    power_ii_low5 <= scaled_i4[7:0] * scaled_i4[7:0];
    power_qq_high5 <= $signed(scaled_q4[17:8]) * $signed(scaled_q4[17:8]);
    power_qq_cross5 <= $signed(scaled_q4[17:8]) * $signed({1'b0, scaled_q4[7:0]});
    power_qq_low5 <= scaled_q4[7:0] * scaled_q4[7:0];
  end

  // POWER OF EACH PRODUCT
  tag_t        tag6;
  logic [35:0] power6;

  always_ff @(posedge clk) begin
    tag6 <= tag5;
    if (reset) begin
      tag6.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    power6 <= 36'((38'(power_ii_high5) <<< 16) + (38'(power_ii_cross5) <<< 9) + 38'(power_ii_low5)
                + (38'(power_qq_high5) <<< 16) + (38'(power_qq_cross5) <<< 9) + 38'(power_qq_low5));
  end

  // RESIDUAL TERM
  // n_s |x|^2, so the residual needs no scaling before the division
  tag_t        tag7;
  logic [39:0] power_term7;

  always_ff @(posedge clk) begin
    tag7 <= tag6;
    if (reset) begin
      tag7.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    power_term7 <= tag6.odd ? {power6, 3'b0} + {2'b0, power6, 2'b0} : {2'b0, power6, 2'b0};
  end

  // RESIDUAL ACCUMULATORS
  // Two users' residuals are kept, so the next user can add while the last
  // user's group terms are still on their way. A user's first RE starts its
  // residual from the divider's rounding bias, so no reset or clear is
  // needed. A group's term always comes after its own REs, so the residual
  // never goes below zero.
  logic        term_same;
  logic [49:0] residual_start;
  logic [49:0] residual_power;
  logic [49:0] residual_term;

  assign term_same = term_valid && tag7.valid && term_parity == tag7.parity
                  && term_step[STEP_BITS-1:0] == tag7.step[STEP_BITS-1:0];
  assign residual_start = tag7.user_start ? 50'(residual_bias[tag7.parity])
                                          : residual[tag7.parity][tag7.step[STEP_BITS-1:0]];
  assign residual_power = residual_start + 50'(power_term7) - (term_same ? 50'(term) : 50'd0);
  assign residual_term = residual[term_parity][term_step[STEP_BITS-1:0]] - 50'(term);

  always_ff @(posedge clk) begin
    if (term_valid && !term_same) begin
      residual[term_parity][term_step[STEP_BITS-1:0]] <= residual_term;
    end
    if (tag7.valid) begin
      residual[tag7.parity][tag7.step[STEP_BITS-1:0]] <= residual_power;
    end
  end

  // HELPERS
  function automatic logic signed [17:0] saturate18(input logic signed [19:0] value);
    if (value > 20'sd131071) begin
      return 18'sd131071;
    end
    if (value < -20'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // Shift a biased sum to its share. A group size with a factor of 3 keeps
  // the range that divides into 16 bits, offset to 0 .. 3 * 2^16 - 1.
  function automatic logic [17:0] reduce(input logic signed [35:0] total, input logic [1:0] exponent,
                                         input logic odd);
    logic signed [19:0] shifted;
    shifted = 20'(total >>> (5'd16 + 5'(exponent)));
    if (odd) begin
      if (shifted > 20'sd98303) begin
        return 18'd196607;
      end
      if (shifted < -20'sd98304) begin
        return 18'd0;
      end
      return 18'(shifted + 20'sd98304);
    end
    if (shifted > 20'sd32767) begin
      return 18'h07FFF;
    end
    if (shifted < -20'sd32768) begin
      return 18'h08000;
    end
    return 18'(shifted[15:0]);
  endfunction

endmodule
