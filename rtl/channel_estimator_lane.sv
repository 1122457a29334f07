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
  input  logic                   issue_parity,    // alternates from user to user
  input  logic [15:0]            received_i,
  input  logic [15:0]            received_q,
  input  logic [15:0]            reference_i,
  input  logic [15:0]            reference_q,

  // GROUP SUMS
  output logic                   sum_valid,       // final PRB sum of one antenna
  output logic [1:0]             sum_step,
  output logic [1:0]             sum_exponent,
  output logic                   sum_odd,
  output logic [35:0]            sum_i,
  output logic [35:0]            sum_q,
  output logic                   group_valid,     // the same sum in received units, a cycle later
  output logic [1:0]             group_step,
  output logic                   group_end,
  output logic                   group_parity,
  output logic [21:0]            group_i,
  output logic [21:0]            group_q,

  // POWER
  input  logic [1:0]             power_clear,     // one a user parity
  output logic [1:0][STEPS-1:0][44:0] power
);

  typedef struct packed {
    logic       valid;
    logic [1:0] step;
    logic       first;
    logic       last;
    logic       user_end;
    logic [1:0] exponent;
    logic       odd;
    logic       parity;
  } tag_t;

  localparam int STEP_BITS = $clog2(STEPS);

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
      tag1.parity <= issue_parity;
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
  logic signed [35:0] prb_sum_i [STEPS];
  logic signed [35:0] prb_sum_q [STEPS];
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
      sum_i_next = prb_sum_i[tag3.step[STEP_BITS-1:0]] + 36'(product_i);
      sum_q_next = prb_sum_q[tag3.step[STEP_BITS-1:0]] + 36'(product_q);
    end
    rounded_i = 34'(product_i) + 34'sd8192;
    rounded_q = 34'(product_q) + 34'sd8192;
    shifted_i = 20'(rounded_i >>> 14);
    shifted_q = 20'(rounded_q >>> 14);
  end

  always_ff @(posedge clk) begin
    if (tag3.valid) begin
      prb_sum_i[tag3.step[STEP_BITS-1:0]] <= sum_i_next;
      prb_sum_q[tag3.step[STEP_BITS-1:0]] <= sum_q_next;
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
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tag3.valid && tag3.last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag3.valid && tag3.last) begin
      sum_step <= tag3.step;
      sum_exponent <= tag3.exponent;
      sum_odd <= tag3.odd;
      sum_i <= sum_i_next;
      sum_q <= sum_q_next;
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
      group_valid <= 1'b0;
    end else begin
      tag5 <= tag4;
      group_valid <= tag4.valid && tag4.last;
    end
  end

  always_ff @(posedge clk) begin
    if (tag4.valid && tag4.last) begin
      group_step <= tag4.step;
      group_end <= tag4.user_end;
      group_parity <= tag4.parity;
      group_i <= scaled_sum_i_next;
      group_q <= scaled_sum_q_next;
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

  // POWER OF EACH PRODUCT
  tag_t        tag6;
  logic [35:0] power6;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag6 <= '0;
    end else begin
      tag6 <= tag5;
    end
  end

  always_ff @(posedge clk) begin
    power6 <= 36'((38'(power_ii_high5) <<< 16) + (38'(power_ii_cross5) <<< 9) + 38'(power_ii_low5)
                + (38'(power_qq_high5) <<< 16) + (38'(power_qq_cross5) <<< 9) + 38'(power_qq_low5));
  end

  // POWER ACCUMULATORS
  // Two users' sums are kept, so the next user can add while the last
  // user's group terms are still on their way.
  logic [44:0] power_sum;

  assign power_sum = power[tag6.parity][tag6.step[STEP_BITS-1:0]] + 45'(power6);

  always_ff @(posedge clk) begin
    if (reset) begin
      power <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (power_clear[parity]) begin
          power[parity] <= '0;
        end
      end
      if (tag6.valid) begin
        power[tag6.parity][tag6.step[STEP_BITS-1:0]] <= power_sum;
      end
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

endmodule
