// Radix-2, 3, 4 or 5 inverse DFT butterfly on up to five samples, one set a cycle.
module deprecoder_sweep_butterfly (
  input  logic             clk,

  input  logic [2:0]       radix,
  input  logic [4:0][31:0] data,      // Q in the high half
  output logic [4:0][31:0] result     // three cycles after the data
);

  // Radix-3 and radix-5 constants at 2^14. The radix-5 products are regrouped:
  // cos 72 + cos 144 is exactly -2^13, and the sine pairs use three products.
  localparam logic signed [15:0] SIN_120 = 16'sd14189;
  localparam logic signed [15:0] COS_DIFFERENCE = 16'sd18318;   // cos 72 - cos 144
  localparam logic signed [15:0] SIN_144 = 16'sd9630;
  localparam logic signed [15:0] SIN_DIFFERENCE = 16'sd5952;    // sin 72 - sin 144
  localparam logic signed [15:0] SIN_SUM = 16'sd25212;          // sin 72 + sin 144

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

  logic [2:0] term_radix;
  logic [2:0] sum_radix;
  logic [2:0] final_radix;

  always_ff @(posedge clk) begin
    term_radix <= radix;
    sum_radix <= term_radix;
    final_radix <= sum_radix;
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
      input_re[lane] = data[lane][15:0];
      input_im[lane] = data[lane][31:16];
    end
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < 6; term++) begin
      pre_re[term] <= '0;
      pre_im[term] <= '0;
    end
    case (radix)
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
  // Terms at 2^14. The first three are only shifted, so they are kept without
  // their zero low bits: term 0 and 2 at 2^-14, term 1 at 2^-13.
  logic signed [18:0] zero_re;
  logic signed [18:0] zero_im;
  logic signed [20:0] one_re;
  logic signed [20:0] one_im;
  logic signed [18:0] two_re;
  logic signed [18:0] two_im;
  logic signed [35:0] term_re [3:6];
  logic signed [35:0] term_im [3:6];

  always_ff @(posedge clk) begin
    one_re <= '0;
    one_im <= '0;
    two_re <= '0;
    two_im <= '0;
    for (int term = 3; term < 7; term++) begin
      term_re[term] <= '0;
      term_im[term] <= '0;
    end
    zero_re <= pre_re[0];
    zero_im <= pre_im[0];
    case (term_radix)
      3'd2: begin
        one_re <= 21'(pre_re[1]) <<< 1;
        one_im <= 21'(pre_im[1]) <<< 1;
      end
      3'd3: begin
        one_re <= -21'(pre_re[1]);
        one_im <= -21'(pre_im[1]);
        two_re <= pre_re[1];
        two_im <= pre_im[1];
        term_re[5] <= 36'(pre_re[2]) * SIN_120;
        term_im[5] <= 36'(pre_im[2]) * SIN_120;
      end
      3'd4: begin
        one_re <= 21'(pre_re[1]) <<< 1;
        one_im <= 21'(pre_im[1]) <<< 1;
        two_re <= pre_re[2];
        two_im <= pre_im[2];
        term_re[3] <= 36'(pre_re[3]) <<< 14;
        term_im[3] <= 36'(pre_im[3]) <<< 14;
      end
      default: begin
        one_re <= -21'(pre_re[1]);
        one_im <= -21'(pre_im[1]);
        two_re <= pre_re[1];
        two_im <= pre_im[1];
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
  // Outputs are direct + j rotated: output 1 = a1 + j b1, 2 = a2 + j b2,
  // 3 = a2 - j b2, 4 = a1 - j b1. The direct sum is term 0 + term 2 at every
  // radix and is kept at 2^-14.
  logic signed [37:0] term_0_re;
  logic signed [37:0] term_0_im;
  logic signed [37:0] term_1_re;
  logic signed [37:0] term_1_im;
  logic signed [37:0] term_2_re;
  logic signed [37:0] term_2_im;
  logic signed [19:0] direct_re;
  logic signed [19:0] direct_im;
  logic signed [37:0] first_re;
  logic signed [37:0] first_im;
  logic signed [37:0] first_rotated_re;
  logic signed [37:0] first_rotated_im;
  logic signed [37:0] second_re;
  logic signed [37:0] second_im;
  logic signed [37:0] second_rotated_re;
  logic signed [37:0] second_rotated_im;

  assign term_0_re = 38'(zero_re) <<< 14;
  assign term_0_im = 38'(zero_im) <<< 14;
  assign term_1_re = 38'(one_re) <<< 13;
  assign term_1_im = 38'(one_im) <<< 13;
  assign term_2_re = 38'(two_re) <<< 14;
  assign term_2_im = 38'(two_im) <<< 14;

  always_ff @(posedge clk) begin
    direct_re <= 20'(zero_re) + 20'(two_re);
    direct_im <= 20'(zero_im) + 20'(two_im);
    first_re <= '0;
    first_im <= '0;
    first_rotated_re <= '0;
    first_rotated_im <= '0;
    second_re <= '0;
    second_im <= '0;
    second_rotated_re <= '0;
    second_rotated_im <= '0;
    case (sum_radix)
      3'd2: begin
        first_re <= term_1_re;
        first_im <= term_1_im;
      end
      3'd3: begin
        first_re <= term_0_re + term_1_re;
        first_im <= term_0_im + term_1_im;
        first_rotated_re <= 38'(term_re[5]);
        first_rotated_im <= 38'(term_im[5]);
      end
      3'd4: begin
        first_re <= term_1_re;
        first_im <= term_1_im;
        first_rotated_re <= 38'(term_re[3]);
        first_rotated_im <= 38'(term_im[3]);
        second_re <= term_0_re - term_2_re;
        second_im <= term_0_im - term_2_im;
      end
      default: begin
        // (t1 +- t3) is even, so the halving is exact
        first_re <= term_0_re + ((term_1_re + 38'(term_re[3])) >>> 1);
        first_im <= term_0_im + ((term_1_im + 38'(term_im[3])) >>> 1);
        first_rotated_re <= 38'(term_re[4]) + 38'(term_re[5]);
        first_rotated_im <= 38'(term_im[4]) + 38'(term_im[5]);
        second_re <= term_0_re + ((term_1_re - 38'(term_re[3])) >>> 1);
        second_im <= term_0_im + ((term_1_im - 38'(term_im[3])) >>> 1);
        second_rotated_re <= 38'(term_re[4]) - 38'(term_re[6]);
        second_rotated_im <= 38'(term_im[4]) - 38'(term_im[6]);
      end
    endcase
  end

  // FINAL SUMS AND ROUNDING
  always_comb begin
    result[0] = {round_15(38'(direct_im) <<< 14), round_15(38'(direct_re) <<< 14)};
    result[1] = {round_15(first_im + first_rotated_re), round_15(first_re - first_rotated_im)};
    result[4] = {round_15(first_im - first_rotated_re), round_15(first_re + first_rotated_im)};
    if (final_radix == 3'd3) begin
      result[2] = result[4];
    end else begin
      result[2] = {round_15(second_im + second_rotated_re), round_15(second_re - second_rotated_im)};
    end
    if (final_radix == 3'd4) begin
      result[3] = result[4];
    end else begin
      result[3] = {round_15(second_im - second_rotated_re), round_15(second_re + second_rotated_im)};
    end
  end

endmodule
