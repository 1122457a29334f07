// Twiddle multiply and radix-2, 3, 4 or 5 inverse DFT butterfly on five lanes.
module deprecoder_butterfly #(
  parameter int TAG_WIDTH = 8,
  parameter int ADDRESS_WIDTH = 6
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           issue_valid,
  input  logic [2:0]                     issue_radix,
  input  logic                           issue_shift,     // inputs on lanes 1 to 3, radix 3 only
  input  logic [4:0]                     issue_prb_count,
  input  logic [4:0][31:0]               issue_data,      // Q in the high half
  input  logic [3:1][7:0]                issue_index,     // twiddle exponent, below 12 M
  input  logic [4:0][ADDRESS_WIDTH-1:0]  issue_address,
  input  logic [TAG_WIDTH-1:0]           issue_tag,

  output logic                           result_valid,
  output logic [4:0]                     result_enable,
  output logic [4:0][ADDRESS_WIDTH-1:0]  result_address,
  output logic [4:0][31:0]               result_data,
  output logic [TAG_WIDTH-1:0]           result_tag,
  output logic                           busy
);

  localparam int STAGES = 8;

  // Radix-3 and radix-5 constants at 2^14. The radix-5 products are regrouped:
  // cos 72 + cos 144 is exactly -2^13, and the sine pairs use three products.
  localparam logic signed [15:0] SIN_120 = 16'sd14189;
  localparam logic signed [15:0] COS_DIFFERENCE = 16'sd18318;   // cos 72 - cos 144
  localparam logic signed [15:0] SIN_144 = 16'sd9630;
  localparam logic signed [15:0] SIN_DIFFERENCE = 16'sd5952;    // sin 72 - sin 144
  localparam logic signed [15:0] SIN_SUM = 16'sd25212;          // sin 72 + sin 144

  // CONTROL PIPELINE
  logic [STAGES-1:0]                         valid;
  logic [STAGES-1:0][2:0]                    radix;
  logic [STAGES-1:0]                         shift;
  logic [STAGES-1:0][4:0][ADDRESS_WIDTH-1:0] address;
  logic [STAGES-1:0][TAG_WIDTH-1:0]          tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    radix <= {radix[STAGES-2:0], issue_radix};
    shift <= {shift[STAGES-2:0], issue_shift};
    address <= {address[STAGES-2:0], issue_address};
    tag <= {tag[STAGES-2:0], issue_tag};
  end

  assign busy = |valid;

  function automatic logic signed [15:0] saturate(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sd32767;
    end
    if (value < -38'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] round_15(input logic signed [37:0] value);
    logic signed [37:0] shifted;
    shifted = (value + 38'sd16384) >>> 15;
    return saturate(shifted);
  endfunction

  // QUARTER AND REMAINDER
  logic [4:0]       quarter_prb;
  logic [3:1][1:0]  quarter;
  logic [3:1][5:0]  remainder;
  logic [4:0][31:0] quarter_data;
  logic [7:0]       three_m;

  assign three_m = 8'({issue_prb_count, 1'b0}) + 8'(issue_prb_count);

  always_ff @(posedge clk) begin
    quarter_prb <= issue_prb_count;
    quarter_data <= issue_data;
    for (int lane = 1; lane < 4; lane++) begin
      if (issue_index[lane] >= 8'(3 * three_m)) begin
        quarter[lane] <= 2'd3;
        remainder[lane] <= 6'(issue_index[lane] - 8'(3 * three_m));
      end else if (issue_index[lane] >= 8'(2 * three_m)) begin
        quarter[lane] <= 2'd2;
        remainder[lane] <= 6'(issue_index[lane] - 8'(2 * three_m));
      end else if (issue_index[lane] >= three_m) begin
        quarter[lane] <= 2'd1;
        remainder[lane] <= 6'(issue_index[lane] - three_m);
      end else begin
        quarter[lane] <= 2'd0;
        remainder[lane] <= 6'(issue_index[lane]);
      end
    end
  end

  // TWIDDLE LOOKUP
  // The quarter turn j^q is applied to the sample, not to the table value, which
  // gives the same product and keeps the negations off the table's path. A
  // rotated sample needs 17 bits, because -(-2^15) does not fit in 16.
  // The complex product takes three real products: with sample a + j b and
  // twiddle c + j d, re = c (a + b) - b (c + d) and im = c (a + b) + a (d - c).
  // The sums are exact, so the result is the same as with four products.
  logic signed [15:0] table_cosine [1:3];
  logic signed [15:0] table_sine [1:3];
  logic signed [15:0] twiddle_cosine [1:3];       // c
  logic signed [16:0] twiddle_difference [1:3];   // d - c
  logic signed [16:0] twiddle_sum [1:3];          // c + d
  logic signed [16:0] turned_re [1:3];            // a
  logic signed [16:0] turned_im [1:3];            // b
  logic signed [17:0] turned_sum [1:3];           // a + b
  logic [31:0]        twiddle_lane0;
  logic [31:0]        twiddle_lane4;

  for (genvar lane = 1; lane < 4; lane++) begin : g_table
    deprecoder_twiddle u_twiddle (
      .prb_count (quarter_prb),
      .remainder (remainder[lane]),
      .cosine    (table_cosine[lane]),
      .sine      (table_sine[lane])
    );
  end

  always_ff @(posedge clk) begin
    twiddle_lane0 <= quarter_data[0];
    twiddle_lane4 <= quarter_data[4];
    for (int lane = 1; lane < 4; lane++) begin
      logic signed [17:0] sample_re;
      logic signed [17:0] sample_im;
      sample_re = 18'($signed(quarter_data[lane][15:0]));
      sample_im = 18'($signed(quarter_data[lane][31:16]));
      twiddle_cosine[lane] <= table_cosine[lane];
      twiddle_difference[lane] <= 17'(table_sine[lane]) - 17'(table_cosine[lane]);
      twiddle_sum[lane] <= 17'(table_cosine[lane]) + 17'(table_sine[lane]);
      case (quarter[lane])
        2'd0: begin
          turned_re[lane] <= 17'(sample_re);
          turned_im[lane] <= 17'(sample_im);
          turned_sum[lane] <= sample_re + sample_im;
        end
        2'd1: begin
          turned_re[lane] <= 17'(-sample_im);
          turned_im[lane] <= 17'(sample_re);
          turned_sum[lane] <= sample_re - sample_im;
        end
        2'd2: begin
          turned_re[lane] <= 17'(-sample_re);
          turned_im[lane] <= 17'(-sample_im);
          turned_sum[lane] <= -sample_re - sample_im;
        end
        default: begin
          turned_re[lane] <= 17'(sample_im);
          turned_im[lane] <= 17'(-sample_re);
          turned_sum[lane] <= sample_im - sample_re;
        end
      endcase
    end
  end

  // PARTIAL PRODUCTS
  // Each product is split on the twiddle operand's low byte and summed in the
  // next stage. Lanes 0 and 4 never carry a twiddle and are only delayed.
  logic signed [26:0] partial_low [1:3][3];
  logic signed [26:0] partial_high [1:3][3];
  logic [31:0]        partial_lane0;
  logic [31:0]        partial_lane4;

  always_ff @(posedge clk) begin
    partial_lane0 <= twiddle_lane0;
    partial_lane4 <= twiddle_lane4;
    for (int lane = 1; lane < 4; lane++) begin
      partial_low[lane][0] <= turned_sum[lane] * $signed({1'b0, twiddle_cosine[lane][7:0]});
      partial_low[lane][1] <= turned_re[lane] * $signed({1'b0, twiddle_difference[lane][7:0]});
      partial_low[lane][2] <= turned_im[lane] * $signed({1'b0, twiddle_sum[lane][7:0]});
      partial_high[lane][0] <= turned_sum[lane] * $signed(twiddle_cosine[lane][15:8]);
      partial_high[lane][1] <= turned_re[lane] * $signed(twiddle_difference[lane][16:8]);
      partial_high[lane][2] <= turned_im[lane] * $signed(twiddle_sum[lane][16:8]);
    end
  end

  // PRODUCTS
  logic signed [35:0] product [1:3][3];
  logic [31:0]        product_lane0;
  logic [31:0]        product_lane4;

  always_ff @(posedge clk) begin
    product_lane0 <= partial_lane0;
    product_lane4 <= partial_lane4;
    for (int lane = 1; lane < 4; lane++) begin
      for (int term = 0; term < 3; term++) begin
        product[lane][term] <= (36'(partial_high[lane][term]) <<< 8) + 36'(partial_low[lane][term]);
      end
    end
  end

  // TWIDDLED SAMPLES
  logic signed [15:0] rotated_re [5];
  logic signed [15:0] rotated_im [5];

  always_ff @(posedge clk) begin
    rotated_re[0] <= product_lane0[15:0];
    rotated_im[0] <= product_lane0[31:16];
    rotated_re[4] <= product_lane4[15:0];
    rotated_im[4] <= product_lane4[31:16];
    for (int lane = 1; lane < 4; lane++) begin
      logic signed [37:0] sum_re;
      logic signed [37:0] sum_im;
      sum_re = 38'(product[lane][0]) - 38'(product[lane][2]) + 38'sd8192;
      sum_im = 38'(product[lane][0]) + 38'(product[lane][1]) + 38'sd8192;
      rotated_re[lane] <= saturate(sum_re >>> 14);
      rotated_im[lane] <= saturate(sum_im >>> 14);
    end
  end

  // PRE-ADDITIONS
  // Radix 2: b0 +- b1. Radix 3: b0, b1 +- b2. Radix 4: b0 +- b2, b1 +- b3.
  // Radix 5: b0, s1 + s2, s1 - s2, d1, d2, d1 + d2 with s1, d1 = b1 +- b4 and
  // s2, d2 = b2 +- b3.
  logic signed [15:0] input_re [5];
  logic signed [15:0] input_im [5];
  logic signed [18:0] pre_re [6];
  logic signed [18:0] pre_im [6];

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      input_re[lane] = rotated_re[lane];
      input_im[lane] = rotated_im[lane];
    end
    if (shift[4]) begin
      for (int lane = 0; lane < 3; lane++) begin
        input_re[lane] = rotated_re[lane + 1];
        input_im[lane] = rotated_im[lane + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < 6; term++) begin
      pre_re[term] <= '0;
      pre_im[term] <= '0;
    end
    case (radix[4])
      3'd2: begin
        pre_re[0] <= 19'(input_re[0]) + 19'(input_re[1]);
        pre_im[0] <= 19'(input_im[0]) + 19'(input_im[1]);
        pre_re[1] <= 19'(input_re[0]) - 19'(input_re[1]);
        pre_im[1] <= 19'(input_im[0]) - 19'(input_im[1]);
      end
      3'd3: begin
        pre_re[0] <= 19'(input_re[0]);
        pre_im[0] <= 19'(input_im[0]);
        pre_re[1] <= 19'(input_re[1]) + 19'(input_re[2]);
        pre_im[1] <= 19'(input_im[1]) + 19'(input_im[2]);
        pre_re[2] <= 19'(input_re[1]) - 19'(input_re[2]);
        pre_im[2] <= 19'(input_im[1]) - 19'(input_im[2]);
      end
      3'd4: begin
        pre_re[0] <= 19'(input_re[0]) + 19'(input_re[2]);
        pre_im[0] <= 19'(input_im[0]) + 19'(input_im[2]);
        pre_re[1] <= 19'(input_re[0]) - 19'(input_re[2]);
        pre_im[1] <= 19'(input_im[0]) - 19'(input_im[2]);
        pre_re[2] <= 19'(input_re[1]) + 19'(input_re[3]);
        pre_im[2] <= 19'(input_im[1]) + 19'(input_im[3]);
        pre_re[3] <= 19'(input_re[1]) - 19'(input_re[3]);
        pre_im[3] <= 19'(input_im[1]) - 19'(input_im[3]);
      end
      default: begin
        pre_re[0] <= 19'(input_re[0]);
        pre_im[0] <= 19'(input_im[0]);
        pre_re[1] <= 19'(input_re[1]) + 19'(input_re[4]) + 19'(input_re[2]) + 19'(input_re[3]);
        pre_im[1] <= 19'(input_im[1]) + 19'(input_im[4]) + 19'(input_im[2]) + 19'(input_im[3]);
        pre_re[2] <= 19'(input_re[1]) + 19'(input_re[4]) - 19'(input_re[2]) - 19'(input_re[3]);
        pre_im[2] <= 19'(input_im[1]) + 19'(input_im[4]) - 19'(input_im[2]) - 19'(input_im[3]);
        pre_re[3] <= 19'(input_re[1]) - 19'(input_re[4]);
        pre_im[3] <= 19'(input_im[1]) - 19'(input_im[4]);
        pre_re[4] <= 19'(input_re[2]) - 19'(input_re[3]);
        pre_im[4] <= 19'(input_im[2]) - 19'(input_im[3]);
        pre_re[5] <= 19'(input_re[1]) - 19'(input_re[4]) + 19'(input_re[2]) - 19'(input_re[3]);
        pre_im[5] <= 19'(input_im[1]) - 19'(input_im[4]) + 19'(input_im[2]) - 19'(input_im[3]);
      end
    endcase
  end

  // CONSTANT MULTIPLIES
  // Terms at 2^14, only shifted for radix 2 and 4
  logic signed [35:0] term_re [8];
  logic signed [35:0] term_im [8];

  always_ff @(posedge clk) begin
    for (int term = 0; term < 8; term++) begin
      term_re[term] <= '0;
      term_im[term] <= '0;
    end
    term_re[0] <= 36'(pre_re[0]) <<< 14;
    term_im[0] <= 36'(pre_im[0]) <<< 14;
    case (radix[5])
      3'd2: begin
        term_re[1] <= 36'(pre_re[1]) <<< 14;
        term_im[1] <= 36'(pre_im[1]) <<< 14;
      end
      3'd3: begin
        term_re[1] <= -(36'(pre_re[1]) <<< 13);
        term_im[1] <= -(36'(pre_im[1]) <<< 13);
        term_re[2] <= 36'(pre_re[1]) <<< 14;
        term_im[2] <= 36'(pre_im[1]) <<< 14;
        term_re[5] <= 36'(pre_re[2]) * SIN_120;
        term_im[5] <= 36'(pre_im[2]) * SIN_120;
      end
      3'd4: begin
        term_re[1] <= 36'(pre_re[1]) <<< 14;
        term_im[1] <= 36'(pre_im[1]) <<< 14;
        term_re[2] <= 36'(pre_re[2]) <<< 14;
        term_im[2] <= 36'(pre_im[2]) <<< 14;
        term_re[3] <= 36'(pre_re[3]) <<< 14;
        term_im[3] <= 36'(pre_im[3]) <<< 14;
      end
      default: begin
        term_re[1] <= -(36'(pre_re[1]) <<< 13);
        term_im[1] <= -(36'(pre_im[1]) <<< 13);
        term_re[2] <= 36'(pre_re[1]) <<< 14;
        term_im[2] <= 36'(pre_im[1]) <<< 14;
        term_re[3] <= 36'(pre_re[2]) * COS_DIFFERENCE;
        term_im[3] <= 36'(pre_im[2]) * COS_DIFFERENCE;
        term_re[4] <= 36'(pre_re[5]) * SIN_144;
        term_im[4] <= 36'(pre_im[5]) * SIN_144;
        term_re[5] <= 36'(pre_re[3]) * SIN_DIFFERENCE;
        term_im[5] <= 36'(pre_im[3]) * SIN_DIFFERENCE;
        term_re[6] <= 36'(pre_re[4]) * SIN_SUM;
        term_im[6] <= 36'(pre_im[4]) * SIN_SUM;
      end
    endcase
  end

  // PARTIAL SUMS
  // Outputs are direct + j rotated: lane 1 = a1 + j b1, lane 2 = a2 + j b2,
  // lane 3 = a2 - j b2, lane 4 = a1 - j b1.
  logic signed [37:0] direct_re;
  logic signed [37:0] direct_im;
  logic signed [37:0] first_re;
  logic signed [37:0] first_im;
  logic signed [37:0] first_rotated_re;
  logic signed [37:0] first_rotated_im;
  logic signed [37:0] second_re;
  logic signed [37:0] second_im;
  logic signed [37:0] second_rotated_re;
  logic signed [37:0] second_rotated_im;

  always_ff @(posedge clk) begin
    direct_re <= '0;
    direct_im <= '0;
    first_re <= '0;
    first_im <= '0;
    first_rotated_re <= '0;
    first_rotated_im <= '0;
    second_re <= '0;
    second_im <= '0;
    second_rotated_re <= '0;
    second_rotated_im <= '0;
    case (radix[6])
      3'd2: begin
        direct_re <= 38'(term_re[0]);
        direct_im <= 38'(term_im[0]);
        first_re <= 38'(term_re[1]);
        first_im <= 38'(term_im[1]);
      end
      3'd3: begin
        direct_re <= 38'(term_re[0]) + 38'(term_re[2]);
        direct_im <= 38'(term_im[0]) + 38'(term_im[2]);
        first_re <= 38'(term_re[0]) + 38'(term_re[1]);
        first_im <= 38'(term_im[0]) + 38'(term_im[1]);
        first_rotated_re <= 38'(term_re[5]);
        first_rotated_im <= 38'(term_im[5]);
      end
      3'd4: begin
        direct_re <= 38'(term_re[0]) + 38'(term_re[2]);
        direct_im <= 38'(term_im[0]) + 38'(term_im[2]);
        first_re <= 38'(term_re[1]);
        first_im <= 38'(term_im[1]);
        first_rotated_re <= 38'(term_re[3]);
        first_rotated_im <= 38'(term_im[3]);
        second_re <= 38'(term_re[0]) - 38'(term_re[2]);
        second_im <= 38'(term_im[0]) - 38'(term_im[2]);
      end
      default: begin
        // (t1 +- t3) is even, so the halving is exact
        direct_re <= 38'(term_re[0]) + 38'(term_re[2]);
        direct_im <= 38'(term_im[0]) + 38'(term_im[2]);
        first_re <= 38'(term_re[0]) + ((38'(term_re[1]) + 38'(term_re[3])) >>> 1);
        first_im <= 38'(term_im[0]) + ((38'(term_im[1]) + 38'(term_im[3])) >>> 1);
        first_rotated_re <= 38'(term_re[4]) + 38'(term_re[5]);
        first_rotated_im <= 38'(term_im[4]) + 38'(term_im[5]);
        second_re <= 38'(term_re[0]) + ((38'(term_re[1]) - 38'(term_re[3])) >>> 1);
        second_im <= 38'(term_im[0]) + ((38'(term_im[1]) - 38'(term_im[3])) >>> 1);
        second_rotated_re <= 38'(term_re[4]) - 38'(term_re[6]);
        second_rotated_im <= 38'(term_im[4]) - 38'(term_im[6]);
      end
    endcase
  end

  // FINAL SUMS AND ROUNDING
  logic [2:0] final_radix;

  assign final_radix = radix[7];
  assign result_valid = valid[7];
  assign result_address = address[7];
  assign result_tag = tag[7];

  always_comb begin
    result_data[0] = {round_15(direct_im), round_15(direct_re)};
    result_data[1] = {round_15(first_im + first_rotated_re), round_15(first_re - first_rotated_im)};
    result_data[4] = {round_15(first_im - first_rotated_re), round_15(first_re + first_rotated_im)};
    if (final_radix == 3'd3) begin
      result_data[2] = result_data[4];
    end else begin
      result_data[2] = {round_15(second_im + second_rotated_re), round_15(second_re - second_rotated_im)};
    end
    if (final_radix == 3'd4) begin
      result_data[3] = result_data[4];
    end else begin
      result_data[3] = {round_15(second_im - second_rotated_re), round_15(second_re + second_rotated_im)};
    end
  end

  always_comb begin
    case (final_radix)
      3'd2: result_enable = 5'b00011;
      3'd3: result_enable = 5'b00111;
      3'd4: result_enable = 5'b01111;
      default: result_enable = 5'b11111;
    endcase
  end

endmodule
