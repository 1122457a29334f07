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
  input  logic [1:0]             issue_exponent,  // log2 of DMRS symbols a hop
  input  logic                   issue_odd,       // group size has a factor of 3
  input  logic [15:0]            received_i,
  input  logic [15:0]            received_q,
  input  logic [15:0]            reference_i,
  input  logic [15:0]            reference_q,

  // ESTIMATE SHARES
  output logic                   estimate_valid,
  output logic [1:0]             estimate_step,
  output logic [15:0]            estimate_i,
  output logic [15:0]            estimate_q,

  // NOISE TERMS
  input  logic                   noise_clear,
  output logic                   noise_end,
  output logic [STEPS-1:0][44:0] power,
  output logic [STEPS-1:0][48:0] group_power
);

  typedef struct packed {
    logic       valid;
    logic [1:0] step;
    logic       first;
    logic       last;
    logic       user_end;
    logic [1:0] exponent;
    logic       odd;
  } tag_t;

  localparam int STEP_BITS = $clog2(STEPS);
  localparam logic [17:0] THIRD = 18'd174763;  // ceil(2^19 / 3), exact for u < 3 * 2^16

  // OPERANDS
  tag_t               tag1;
  logic signed [15:0] yi1;
  logic signed [15:0] yq1;
  logic signed [15:0] ri1;
  logic signed [15:0] rq1;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag1 <= '0;
    end else begin
      tag1.valid <= issue_valid;
      tag1.step <= issue_step;
      tag1.first <= issue_first;
      tag1.last <= issue_last;
      tag1.user_end <= issue_end;
      tag1.exponent <= issue_exponent;
      tag1.odd <= issue_odd;
    end
  end

  always_ff @(posedge clk) begin
    yi1 <= received_i;
    yq1 <= received_q;
    ri1 <= reference_i;
    rq1 <= reference_q;
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on the reference's bytes across two stages.
  tag_t               tag2;
  logic signed [23:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [24:0] qq_low;
  logic signed [23:0] qi_high;
  logic signed [24:0] qi_low;
  logic signed [23:0] iq_high;
  logic signed [24:0] iq_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag2 <= '0;
    end else begin
      tag2 <= tag1;
    end
  end

  always_ff @(posedge clk) begin
    ii_high <= yi1 * $signed(ri1[15:8]);
    ii_low <= yi1 * $signed({1'b0, ri1[7:0]});
    qq_high <= yq1 * $signed(rq1[15:8]);
    qq_low <= yq1 * $signed({1'b0, rq1[7:0]});
    qi_high <= yq1 * $signed(ri1[15:8]);
    qi_low <= yq1 * $signed({1'b0, ri1[7:0]});
    iq_high <= yi1 * $signed(rq1[15:8]);
    iq_low <= yi1 * $signed({1'b0, rq1[7:0]});
  end

  // CONJUGATE PRODUCT
  tag_t               tag3;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag3 <= '0;
    end else begin
      tag3 <= tag2;
    end
  end

  always_ff @(posedge clk) begin
    product_i <= (33'(ii_high) <<< 8) + 33'(ii_low) + (33'(qq_high) <<< 8) + 33'(qq_low);
    product_q <= (33'(qi_high) <<< 8) + 33'(qi_low) - (33'(iq_high) <<< 8) - 33'(iq_low);
  end

  // PRB SUMS AND SCALED PRODUCT
  logic signed [35:0] sum_i [STEPS];
  logic signed [35:0] sum_q [STEPS];
  logic signed [35:0] sum_i_next;
  logic signed [35:0] sum_q_next;
  logic signed [33:0] rounded_i;
  logic signed [33:0] rounded_q;
  logic signed [19:0] shifted_i;
  logic signed [19:0] shifted_q;
  tag_t               tag4;
  logic signed [17:0] scaled_i4;
  logic signed [17:0] scaled_q4;

  always_comb begin
    sum_i_next = 36'(product_i);
    sum_q_next = 36'(product_q);
    if (!tag3.first) begin
      sum_i_next = sum_i[tag3.step[STEP_BITS-1:0]] + 36'(product_i);
      sum_q_next = sum_q[tag3.step[STEP_BITS-1:0]] + 36'(product_q);
    end
    rounded_i = 34'(product_i) + 34'sd8192;
    rounded_q = 34'(product_q) + 34'sd8192;
    shifted_i = 20'(rounded_i >>> 14);
    shifted_q = 20'(rounded_q >>> 14);
  end

  always_ff @(posedge clk) begin
    if (tag3.valid) begin
      sum_i[tag3.step[STEP_BITS-1:0]] <= sum_i_next;
      sum_q[tag3.step[STEP_BITS-1:0]] <= sum_q_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag4 <= '0;
    end else begin
      tag4 <= tag3;
    end
  end

  always_ff @(posedge clk) begin
    scaled_i4 <= saturate18(shifted_i);
    scaled_q4 <= saturate18(shifted_q);
  end

  // Final PRB sum, taken from the adder rather than the accumulator
  logic               final_valid4;
  logic [1:0]         final_step4;
  logic [1:0]         final_exponent4;
  logic               final_odd4;
  logic signed [35:0] final_i4;
  logic signed [35:0] final_q4;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_valid4 <= 1'b0;
    end else begin
      final_valid4 <= tag3.valid && tag3.last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag3.valid && tag3.last) begin
      final_step4 <= tag3.step;
      final_exponent4 <= tag3.exponent;
      final_odd4 <= tag3.odd;
      final_i4 <= sum_i_next;
      final_q4 <= sum_q_next;
    end
  end

  // SCALED SUMS AND POWER SQUARES
  logic signed [21:0] scaled_sum_i [STEPS];
  logic signed [21:0] scaled_sum_q [STEPS];
  logic signed [21:0] scaled_sum_i_next;
  logic signed [21:0] scaled_sum_q_next;
  tag_t               tag5;
  logic signed [19:0] power_ii_high5;
  logic signed [18:0] power_ii_cross5;
  logic        [15:0] power_ii_low5;
  logic signed [19:0] power_qq_high5;
  logic signed [18:0] power_qq_cross5;
  logic        [15:0] power_qq_low5;

  always_comb begin
    scaled_sum_i_next = 22'(scaled_i4);
    scaled_sum_q_next = 22'(scaled_q4);
    if (!tag4.first) begin
      scaled_sum_i_next = scaled_sum_i[tag4.step[STEP_BITS-1:0]] + 22'(scaled_i4);
      scaled_sum_q_next = scaled_sum_q[tag4.step[STEP_BITS-1:0]] + 22'(scaled_q4);
    end
  end

  always_ff @(posedge clk) begin
    if (tag4.valid) begin
      scaled_sum_i[tag4.step[STEP_BITS-1:0]] <= scaled_sum_i_next;
      scaled_sum_q[tag4.step[STEP_BITS-1:0]] <= scaled_sum_q_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag5 <= '0;
    end else begin
      tag5 <= tag4;
    end
  end

  always_ff @(posedge clk) begin
    power_ii_high5 <= $signed(scaled_i4[17:8]) * $signed(scaled_i4[17:8]);
    power_ii_cross5 <= $signed(scaled_i4[17:8]) * $signed({1'b0, scaled_i4[7:0]});
    power_ii_low5 <= scaled_i4[7:0] * scaled_i4[7:0];
    power_qq_high5 <= $signed(scaled_q4[17:8]) * $signed(scaled_q4[17:8]);
    power_qq_cross5 <= $signed(scaled_q4[17:8]) * $signed({1'b0, scaled_q4[7:0]});
    power_qq_low5 <= scaled_q4[7:0] * scaled_q4[7:0];
  end

  // Group sums for the noise
  logic               group_valid5;
  logic [1:0]         group_step5;
  logic               group_end5;
  logic signed [21:0] group_i5;
  logic signed [21:0] group_q5;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid5 <= 1'b0;
    end else begin
      group_valid5 <= tag4.valid && tag4.last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag4.valid && tag4.last) begin
      group_step5 <= tag4.step;
      group_end5 <= tag4.user_end;
      group_i5 <= scaled_sum_i_next;
      group_q5 <= scaled_sum_q_next;
    end
  end

  // ROUNDED SHARE, SHIFT
  logic               share_valid5;
  logic [1:0]         share_step5;
  logic               share_odd5;
  logic signed [36:0] biased_i;
  logic signed [36:0] biased_q;
  logic signed [36:0] bias;
  logic signed [20:0] share_i5;
  logic signed [20:0] share_q5;

  always_comb begin
    bias = 37'(final_odd4 ? 3 : 1) <<< (5'd15 + 5'(final_exponent4));
    biased_i = 37'(final_i4) + bias;
    biased_q = 37'(final_q4) + bias;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      share_valid5 <= 1'b0;
    end else begin
      share_valid5 <= final_valid4;
    end
  end

  always_ff @(posedge clk) begin
    share_step5 <= final_step4;
    share_odd5 <= final_odd4;
    share_i5 <= 21'(biased_i >>> (5'd16 + 5'(final_exponent4)));
    share_q5 <= 21'(biased_q >>> (5'd16 + 5'(final_exponent4)));
  end

  // ROUNDED SHARE, CLAMP
  logic               share_valid6;
  logic [1:0]         share_step6;
  logic               share_odd6;
  logic        [17:0] share_i6;
  logic        [17:0] share_q6;

  always_ff @(posedge clk) begin
    if (reset) begin
      share_valid6 <= 1'b0;
    end else begin
      share_valid6 <= share_valid5;
    end
  end

  always_ff @(posedge clk) begin
    share_step6 <= share_step5;
    share_odd6 <= share_odd5;
    share_i6 <= share_odd5 ? offset_third(share_i5) : 18'(saturate16(share_i5));
    share_q6 <= share_odd5 ? offset_third(share_q5) : 18'(saturate16(share_q5));
  end

  // Power of each product and group sum squares
  tag_t               tag6;
  logic        [35:0] power6;
  logic               group_valid6;
  logic [1:0]         group_step6;
  logic               group_end6;
  logic signed [27:0] group_ii_high6;
  logic signed [22:0] group_ii_cross6;
  logic        [15:0] group_ii_low6;
  logic signed [27:0] group_qq_high6;
  logic signed [22:0] group_qq_cross6;
  logic        [15:0] group_qq_low6;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag6 <= '0;
      group_valid6 <= 1'b0;
    end else begin
      tag6 <= tag5;
      group_valid6 <= group_valid5;
    end
  end

  always_ff @(posedge clk) begin
    power6 <= 36'((38'(power_ii_high5) <<< 16) + (38'(power_ii_cross5) <<< 9) + 38'(power_ii_low5)
                + (38'(power_qq_high5) <<< 16) + (38'(power_qq_cross5) <<< 9) + 38'(power_qq_low5));
    group_step6 <= group_step5;
    group_end6 <= group_end5;
    group_ii_high6 <= $signed(group_i5[21:8]) * $signed(group_i5[21:8]);
    group_ii_cross6 <= $signed(group_i5[21:8]) * $signed({1'b0, group_i5[7:0]});
    group_ii_low6 <= group_i5[7:0] * group_i5[7:0];
    group_qq_high6 <= $signed(group_q5[21:8]) * $signed(group_q5[21:8]);
    group_qq_cross6 <= $signed(group_q5[21:8]) * $signed({1'b0, group_q5[7:0]});
    group_qq_low6 <= group_q5[7:0] * group_q5[7:0];
  end

  // ROUNDED SHARE, DIVIDE BY 3
  logic               share_valid7;
  logic [1:0]         share_step7;
  logic               share_odd7;
  logic        [35:0] share_i7;
  logic        [35:0] share_q7;

  always_ff @(posedge clk) begin
    if (reset) begin
      share_valid7 <= 1'b0;
    end else begin
      share_valid7 <= share_valid6;
    end
  end

  always_ff @(posedge clk) begin
    share_step7 <= share_step6;
    share_odd7 <= share_odd6;
    share_i7 <= share_odd6 ? share_i6 * THIRD : 36'(share_i6);
    share_q7 <= share_odd6 ? share_q6 * THIRD : 36'(share_q6);
  end

  // Group power, in step with the product power
  tag_t               tag7;
  logic        [35:0] power7;
  logic               group_valid7;
  logic [1:0]         group_step7;
  logic               group_end7;
  logic        [42:0] group_power7;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag7 <= '0;
      group_valid7 <= 1'b0;
    end else begin
      tag7 <= tag6;
      group_valid7 <= group_valid6;
    end
  end

  always_ff @(posedge clk) begin
    power7 <= power6;
    group_step7 <= group_step6;
    group_end7 <= group_end6;
    group_power7 <= 43'((45'(group_ii_high6) <<< 16) + (45'(group_ii_cross6) <<< 9) + 45'(group_ii_low6)
                      + (45'(group_qq_high6) <<< 16) + (45'(group_qq_cross6) <<< 9) + 45'(group_qq_low6));
  end

  // ESTIMATE SHARE OUT
  // floor(u / 3) is at most 65535, so subtracting 2^15 flips its top bit.
  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= share_valid7;
    end
  end

  always_ff @(posedge clk) begin
    estimate_step <= share_step7;
    estimate_i <= share_odd7 ? {~share_i7[34], share_i7[33:19]} : share_i7[15:0];
    estimate_q <= share_odd7 ? {~share_q7[34], share_q7[33:19]} : share_q7[15:0];
  end

  // NOISE ACCUMULATORS
  // Both terms land in the same stage, so a user's last terms are in before
  // the next user's first, and a clear can share a cycle with new terms.
  always_ff @(posedge clk) begin
    if (reset) begin
      power <= '0;
      group_power <= '0;
      noise_end <= 1'b0;
    end else begin
      for (int step = 0; step < STEPS; step++) begin
        logic [44:0] power_base;
        logic [48:0] group_base;
        power_base = noise_clear ? '0 : power[step];
        group_base = noise_clear ? '0 : group_power[step];
        if (tag7.valid && tag7.step == 2'(step)) begin
          power[step] <= power_base + 45'(power7);
        end else begin
          power[step] <= power_base;
        end
        if (group_valid7 && group_step7 == 2'(step)) begin
          group_power[step] <= group_base + 49'(group_power7);
        end else begin
          group_power[step] <= group_base;
        end
      end
      noise_end <= group_valid7 && group_end7;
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

  function automatic logic signed [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sd32767;
    end
    if (value < -21'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Clamp to the range that divides into 16 bits and move it to 0 .. 3 * 2^16 - 1
  function automatic logic [17:0] offset_third(input logic signed [20:0] value);
    logic signed [20:0] clamped;
    logic signed [20:0] offset;
    clamped = value;
    if (value > 21'sd98303) begin
      clamped = 21'sd98303;
    end
    if (value < -21'sd98304) begin
      clamped = -21'sd98304;
    end
    offset = clamped + 21'sd98304;
    return offset[17:0];
  endfunction

endmodule
