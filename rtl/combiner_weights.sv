// Per-PRB MMSE weights, gain and output shift, one job every eight cycles at most.
module combiner_weights #(
  parameter int SLOTS = 4
) (
  input  logic             clk,
  input  logic             reset,

  // JOBS
  input  logic             job_valid,
  output logic             job_ready,
  input  logic [1:0]       job_slot,
  input  logic [6:0]       job_estimate_address,
  input  logic [3:0][15:0] job_ratio,
  input  logic [5:0]       job_common,
  input  logic             job_last_of_user,
  input  logic [6:0]       job_release_words,

  // NOISE RECIPROCALS
  input  logic             noise_valid,
  output logic             noise_ready,
  input  logic [31:0]      noise_value,       // nonzero
  output logic             noise_result_valid,
  output logic [15:0]      noise_result_mantissa,
  output logic [5:0]       noise_result_exponent,

  // ESTIMATES
  output logic             estimate_read_valid,
  output logic [6:0]       estimate_read_address,
  input  logic [63:0]      estimate_read_data,
  output logic             estimate_release,
  output logic [6:0]       estimate_release_words,

  // RESULTS
  output logic             gain_valid,
  output logic [1:0]       gain_slot,
  output logic [15:0]      gain,
  output logic             shift_valid,
  output logic [1:0]       shift_slot,
  output logic [5:0]       output_shift,
  output logic             weight_valid,
  output logic [1:0]       weight_slot,
  output logic [1:0]       weight_antenna,
  output logic [15:0]      weight_i,
  output logic [15:0]      weight_q
);

  // Stages of the denominator chain, counted from the job's issue
  localparam int CHAIN = 17;

  function automatic logic [3:0] leading_zeros(input logic [14:0] value);
    logic [3:0] count;
    count = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (value[bit_index]) begin
        count = 4'(14 - bit_index);
      end
    end
    return count;
  endfunction

  function automatic logic [14:0] magnitude_pattern(input logic [15:0] value);
    return value[15] ? ~value[14:0] : value[14:0];
  endfunction

  function automatic logic signed [14:0] normalize(input logic [15:0] value, input logic [3:0] shift);
    logic signed [30:0] wide;
    wide = 31'(signed'(value)) <<< shift;
    return wide[15:1];
  endfunction

  // JOB TABLE
  logic [6:0]       table_address       [SLOTS];
  logic [3:0][15:0] table_ratio         [SLOTS];
  logic [5:0]       table_common        [SLOTS];
  logic [3:0]       table_shift         [SLOTS];
  logic             table_last_of_user  [SLOTS];
  logic [6:0]       table_release_words [SLOTS];

  logic [2:0] frame;
  logic       issue;

  assign job_ready = frame == 3'd0;
  assign issue = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= 3'd0;
    end else begin
      frame <= frame + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      table_address[job_slot] <= job_estimate_address;
      table_ratio[job_slot] <= job_ratio;
      table_common[job_slot] <= job_common;
      table_last_of_user[job_slot] <= job_last_of_user;
      table_release_words[job_slot] <= job_release_words;
    end
  end

  // DENOMINATOR CHAIN
  logic       chain_valid [CHAIN+1];
  logic [1:0] chain_slot  [CHAIN+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= CHAIN; stage++) begin
        chain_valid[stage] <= 1'b0;
      end
    end else begin
      chain_valid[1] <= issue;
      for (int stage = 2; stage <= CHAIN; stage++) begin
        chain_valid[stage] <= chain_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    chain_slot[1] <= job_slot;
    for (int stage = 2; stage <= CHAIN; stage++) begin
      chain_slot[stage] <= chain_slot[stage-1];
    end
  end

  assign chain_valid[0] = issue;
  assign chain_slot[0] = job_slot;

  // ESTIMATE READS
  // Denominator reads fall on frame cycles 1 and 2 and weight reads on 5 and
  // 7, so the two phases of jobs eight cycles apart never meet on the port.
  logic       weight_read_first;
  logic       weight_read_second;
  logic [1:0] weight_read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_read_valid <= 1'b0;
    end else begin
      estimate_read_valid <= issue | chain_valid[1] | weight_read_first | weight_read_second;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      estimate_read_address <= job_estimate_address;
    end else if (chain_valid[1]) begin
      estimate_read_address <= table_address[chain_slot[1]] + 7'd1;
    end else if (weight_read_first) begin
      estimate_read_address <= table_address[weight_read_slot];
    end else begin
      estimate_read_address <= table_address[weight_read_slot] + 7'd1;
    end
  end

  // SHIFT OF THE PRB
  logic [63:0] estimate_low;
  logic [63:0] estimate_high;
  logic [14:0] pattern;
  logic [3:0]  prb_shift;

  always_ff @(posedge clk) begin
    if (chain_valid[2]) begin
      estimate_low <= estimate_read_data;
    end
    if (chain_valid[3]) begin
      estimate_high <= estimate_read_data;
    end
  end

  always_comb begin
    pattern = '0;
    for (int word = 0; word < 2; word++) begin
      pattern = pattern | magnitude_pattern(estimate_low[32*word +: 16]);
      pattern = pattern | magnitude_pattern(estimate_low[32*word+16 +: 16]);
      pattern = pattern | magnitude_pattern(estimate_high[32*word +: 16]);
      pattern = pattern | magnitude_pattern(estimate_high[32*word+16 +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid[4]) begin
      prb_shift <= leading_zeros(pattern);
      table_shift[chain_slot[4]] <= leading_zeros(pattern);
    end
  end

  // ANTENNA SEQUENCE
  logic       sequence_valid;
  logic [1:0] sequence_antenna;
  logic [1:0] sequence_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_valid <= 1'b0;
    end else if (chain_valid[4]) begin
      sequence_valid <= 1'b1;
    end else if (sequence_antenna == 2'd3) begin
      sequence_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid[4]) begin
      sequence_antenna <= 2'd0;
      sequence_slot <= chain_slot[4];
    end else begin
      sequence_antenna <= sequence_antenna + 2'd1;
    end
  end

  // SCALED ESTIMATE
  logic [127:0] estimate_both;
  logic [31:0]  estimate_antenna;

  assign estimate_both = {estimate_high, estimate_low};
  assign estimate_antenna = estimate_both[32*sequence_antenna +: 32];

  logic               scaled_valid;
  logic               scaled_first;
  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;
  logic [15:0]        scaled_ratio;

  always_ff @(posedge clk) begin
    if (reset) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= sequence_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_first <= sequence_antenna == 2'd0;
    scaled_i <= normalize(estimate_antenna[15:0], prb_shift);
    scaled_q <= normalize(estimate_antenna[31:16], prb_shift);
    scaled_ratio <= table_ratio[sequence_slot][sequence_antenna];
  end

  // POWER
  // Two multipliers serve both phases: the squares and the factor share one,
  // the SNR term and the I weight the other. With jobs on frame cycle 0 the
  // phases use them on disjoint frame cycles (squares 6 to 1, factor 2 to 5,
  // term 1 to 4, weight 5 to 0).
  logic signed [33:0] shared_square_product;
  logic signed [33:0] shared_term_product;
  logic signed [29:0] square_i;
  logic signed [29:0] square_q;
  logic signed [16:0] factor_a;
  logic signed [16:0] factor_b;
  logic               operand_valid;
  logic [15:0]        operand_ratio;
  logic [15:0]        operand_inverse;

  assign factor_a = scaled_valid ? 17'(scaled_i) : {1'b0, operand_ratio};
  assign factor_b = scaled_valid ? 17'(scaled_i) : {1'b0, operand_inverse};
  assign square_i = shared_square_product[29:0];

  combiner_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_square_factor (
    .clk     (clk),
    .enable  (1'b1),
    .a       (factor_a),
    .b       (factor_b),
    .product (shared_square_product)
  );

  combiner_multiplier #(
    .A_WIDTH (15),
    .B_WIDTH (15)
  ) u_square_q (
    .clk     (clk),
    .enable  (1'b1),
    .a       (scaled_q),
    .b       (scaled_q),
    .product (square_q)
  );

  logic [1:0]  square_valid;
  logic [1:0]  square_first;
  logic [15:0] square_ratio [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= '0;
    end else begin
      square_valid <= {square_valid[0], scaled_valid};
    end
  end

  always_ff @(posedge clk) begin
    square_first <= {square_first[0], scaled_first};
    square_ratio[0] <= scaled_ratio;
    square_ratio[1] <= square_ratio[0];
  end

  logic [29:0] power_sum;
  logic        power_valid;
  logic        power_first;
  logic [15:0] power;
  logic [15:0] power_ratio;

  assign power_sum = 30'(square_i) + 30'(square_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    power_first <= square_first[1];
    power <= 16'((31'(power_sum) + 31'd8192) >> 14);
    power_ratio <= square_ratio[1];
  end

  // SNR TERMS
  logic signed [33:0] term;
  logic signed [16:0] term_a;
  logic signed [16:0] term_b;
  logic               factor_ready;
  logic [16:0]        factor;
  logic signed [14:0] rescaled_i;

  assign term_a = power_valid ? {1'b0, power} : 17'(rescaled_i);
  assign term_b = power_valid ? {1'b0, power_ratio} : factor;
  assign term = shared_term_product;

  combiner_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_term_weight (
    .clk     (clk),
    .enable  (1'b1),
    .a       (term_a),
    .b       (term_b),
    .product (shared_term_product)
  );

  logic [1:0] term_valid;
  logic [1:0] term_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= '0;
    end else begin
      term_valid <= {term_valid[0], power_valid};
    end
  end

  always_ff @(posedge clk) begin
    term_first <= {term_first[0], power_first};
  end

  logic [32:0] term_total;

  always_ff @(posedge clk) begin
    if (term_valid[1]) begin
      term_total <= (term_first[1] ? 33'd0 : term_total) + 33'(term[31:0]);
    end
  end

  // DENOMINATOR
  logic [6:0]  exponent_sum;
  logic [5:0]  denominator_shift;
  logic [49:0] denominator_scaled;
  logic [49:0] denominator;
  logic [50:0] denominator_rounded;

  assign exponent_sum = 7'(table_common[chain_slot[14]]) + 7'({table_shift[chain_slot[14]], 1'b0}) - 7'd16;

  always_ff @(posedge clk) begin
    if (chain_valid[14]) begin
      denominator_shift <= exponent_sum > 7'd50 ? 6'd50 : exponent_sum[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (chain_valid[15]) begin
      denominator_scaled <= {term_total, 17'd0} >> denominator_shift;
    end
  end

  // Rounding bit and the one of D in a single add
  assign denominator_rounded = 51'(denominator_scaled) + 51'h20001;

  always_ff @(posedge clk) begin
    if (chain_valid[16]) begin
      denominator <= denominator_rounded[50:1];
    end
  end

  // GAIN
  logic [50:0] gain_rounded;

  assign gain_rounded = 51'(denominator) + 51'd2048;

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= chain_valid[CHAIN];
    end
  end

  always_ff @(posedge clk) begin
    gain_slot <= chain_slot[CHAIN];
    gain <= |gain_rounded[50:28] ? 16'hFFFF : gain_rounded[27:12];
  end

  // RECIPROCAL
  // Noise values wait for a cycle without a denominator entry.
  logic        reciprocal_valid;
  logic [49:0] reciprocal_value;
  logic [2:0]  reciprocal_tag;
  logic        result_valid;
  logic [15:0] result_mantissa;
  logic [5:0]  result_exponent;
  logic [2:0]  result_tag;

  assign noise_ready = ~chain_valid[CHAIN];
  assign reciprocal_valid = chain_valid[CHAIN] | noise_valid;
  assign reciprocal_value = chain_valid[CHAIN] ? denominator : {2'b00, noise_value, 16'd0};
  assign reciprocal_tag = chain_valid[CHAIN] ? {1'b0, chain_slot[CHAIN]} : 3'b100;

  reciprocal #(
    .TAG_WIDTH (3)
  ) u_reciprocal (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (reciprocal_valid),
    .in_value     (reciprocal_value),
    .in_tag       (reciprocal_tag),
    .out_valid    (result_valid),
    .out_mantissa (result_mantissa),
    .out_exponent (result_exponent),
    .out_tag      (result_tag)
  );

  assign noise_result_valid = result_valid & result_tag[2];
  assign noise_result_mantissa = result_mantissa;
  assign noise_result_exponent = result_exponent;

  // WEIGHT PHASE
  logic        inverse_valid;
  logic [1:0]  inverse_slot;
  logic [15:0] inverse;
  logic [6:0]  output_shift_sum;

  assign inverse_valid = result_valid & ~result_tag[2];
  assign output_shift_sum = 7'(table_shift[result_tag[1:0]]) + 7'(table_common[result_tag[1:0]]) + 7'(result_exponent) - 7'd32;

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= inverse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_valid) begin
      inverse <= result_mantissa;
      inverse_slot <= result_tag[1:0];
      shift_slot <= result_tag[1:0];
      output_shift <= output_shift_sum > 7'd47 ? 6'd47 : output_shift_sum[5:0];
    end
  end

  // WEIGHT READS
  logic weight_read_gap;

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_read_first <= 1'b0;
      weight_read_gap <= 1'b0;
      weight_read_second <= 1'b0;
    end else begin
      weight_read_first <= inverse_valid;
      weight_read_gap <= weight_read_first;
      weight_read_second <= weight_read_gap;
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_valid) begin
      weight_read_slot <= result_tag[1:0];
    end
  end

  // The estimator may reuse the words from the cycle after the last read.
  always_ff @(posedge clk) begin
    if (reset) begin
      estimate_release <= 1'b0;
    end else begin
      estimate_release <= weight_read_second & table_last_of_user[weight_read_slot];
    end
  end

  always_ff @(posedge clk) begin
    estimate_release_words <= table_release_words[weight_read_slot];
  end

  // FACTOR SEQUENCE
  // Starts four cycles after the output shift to keep off the squares' cycles
  logic [3:0] factor_delay;
  logic       factor_valid;
  logic [1:0] factor_antenna;
  logic [1:0] factor_slot;
  logic [15:0] factor_inverse;

  always_ff @(posedge clk) begin
    if (reset) begin
      factor_delay <= '0;
    end else begin
      factor_delay <= {factor_delay[2:0], shift_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      factor_valid <= 1'b0;
    end else if (factor_delay[3]) begin
      factor_valid <= 1'b1;
    end else if (factor_antenna == 2'd3) begin
      factor_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (factor_delay[3]) begin
      factor_antenna <= 2'd0;
      factor_slot <= inverse_slot;
      factor_inverse <= inverse;
    end else begin
      factor_antenna <= factor_antenna + 2'd1;
    end
  end

  logic [1:0] operand_antenna;
  logic [1:0] operand_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= factor_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_antenna <= factor_antenna;
    operand_slot <= factor_slot;
    operand_ratio <= table_ratio[factor_slot][factor_antenna];
    operand_inverse <= factor_inverse;
  end

  logic signed [33:0] factor_product;

  assign factor_product = shared_square_product;

  logic [1:0] product_valid;
  logic [1:0] product_antenna [2];
  logic [1:0] product_slot    [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= '0;
    end else begin
      product_valid <= {product_valid[0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    product_antenna[0] <= operand_antenna;
    product_antenna[1] <= product_antenna[0];
    product_slot[0] <= operand_slot;
    product_slot[1] <= product_slot[0];
  end

  // SCALED ESTIMATE AGAIN
  // Each word arrives two cycles after its request, so the first one
  // lands while the second request is being made.
  logic [63:0] reread_low;
  logic [63:0] reread_high;
  logic [1:0]  reread_high_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      reread_high_valid <= '0;
    end else begin
      reread_high_valid <= {reread_high_valid[0], weight_read_second};
    end
  end

  always_ff @(posedge clk) begin
    if (weight_read_second) begin
      reread_low <= estimate_read_data;
    end
    if (reread_high_valid[1]) begin
      reread_high <= estimate_read_data;
    end
  end

  logic [127:0]       reread_both;
  logic [31:0]        reread_antenna;
  logic [1:0]         factor_ready_antenna;
  logic [1:0]         factor_ready_slot;
  logic signed [14:0] rescaled_q;
  logic [33:0]        factor_rounded;

  assign reread_both = {reread_high, reread_low};
  assign reread_antenna = reread_both[32*product_antenna[1] +: 32];
  assign factor_rounded = factor_product + 34'd32768;

  always_ff @(posedge clk) begin
    if (reset) begin
      factor_ready <= 1'b0;
    end else begin
      factor_ready <= product_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    factor_ready_antenna <= product_antenna[1];
    factor_ready_slot <= product_slot[1];
    factor <= {1'b0, factor_rounded[31:16]};
    rescaled_i <= normalize(reread_antenna[15:0], table_shift[product_slot[1]]);
    rescaled_q <= normalize(reread_antenna[31:16], table_shift[product_slot[1]]);
  end

  // WEIGHTS
  logic signed [31:0] weighted_i;
  logic signed [31:0] weighted_q;

  assign weighted_i = shared_term_product[31:0];

  combiner_multiplier #(
    .A_WIDTH (15),
    .B_WIDTH (17)
  ) u_weight_q (
    .clk     (clk),
    .enable  (1'b1),
    .a       (rescaled_q),
    .b       (factor),
    .product (weighted_q)
  );

  logic [1:0] weighted_valid;
  logic [1:0] weighted_antenna [2];
  logic [1:0] weighted_slot    [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      weighted_valid <= '0;
    end else begin
      weighted_valid <= {weighted_valid[0], factor_ready};
    end
  end

  always_ff @(posedge clk) begin
    weighted_antenna[0] <= factor_ready_antenna;
    weighted_antenna[1] <= weighted_antenna[0];
    weighted_slot[0] <= factor_ready_slot;
    weighted_slot[1] <= weighted_slot[0];
  end

  logic signed [31:0] weighted_rounded_i;
  logic signed [31:0] weighted_rounded_q;

  assign weighted_rounded_i = weighted_i + 32'sd16384;
  assign weighted_rounded_q = weighted_q + 32'sd16384;

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= weighted_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    weight_slot <= weighted_slot[1];
    weight_antenna <= weighted_antenna[1];
    weight_i <= weighted_rounded_i[30:15];
    weight_q <= weighted_rounded_q[30:15];
  end

endmodule
