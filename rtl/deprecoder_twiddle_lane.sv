// Twiddle multiply of one sample by exp(+j 2 pi index / 12 M) from the quarter table.
module deprecoder_twiddle_lane (
  input  logic        clk,

  input  logic [4:0]  prb_count,     // a cycle ahead of the sample
  input  logic [7:0]  index,         // below 12 M
  input  logic [31:0] sample,        // Q in the high half
  output logic [31:0] result         // three cycles after the sample
);

  function automatic logic signed [15:0] saturate(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sd32767;
    end
    if (value < -38'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // QUARTER AND REMAINDER
  logic [4:0] quarter_prb;
  logic [1:0] quarter;
  logic [5:0] remainder;
  logic [7:0] three_m;

  assign three_m = 8'({prb_count, 1'b0}) + 8'(prb_count);

  always_ff @(posedge clk) begin
    quarter_prb <= prb_count;
    if (index >= 8'(3 * three_m)) begin
      quarter <= 2'd3;
      remainder <= 6'(index - 8'(3 * three_m));
    end else if (index >= 8'(2 * three_m)) begin
      quarter <= 2'd2;
      remainder <= 6'(index - 8'(2 * three_m));
    end else if (index >= three_m) begin
      quarter <= 2'd1;
      remainder <= 6'(index - three_m);
    end else begin
      quarter <= 2'd0;
      remainder <= 6'(index);
    end
  end

  // TABLE AND QUARTER TURN
  // The quarter turn j^q is applied to the sample, and the product takes three
  // real products: with sample a + j b and twiddle c + j d,
  // re = c (a + b) - b (c + d) and im = c (a + b) + a (d - c).
  logic signed [15:0] table_cosine;
  logic signed [15:0] table_sine;
  logic signed [15:0] twiddle_cosine;       // c
  logic signed [16:0] twiddle_difference;   // d - c
  logic signed [16:0] twiddle_sum;          // c + d
  logic signed [16:0] turned_re;            // a
  logic signed [16:0] turned_im;            // b
  logic signed [17:0] turned_sum;           // a + b
  logic signed [17:0] sample_re;
  logic signed [17:0] sample_im;

  deprecoder_twiddle u_table (
    .prb_count (quarter_prb),
    .remainder (remainder),
    .cosine    (table_cosine),
    .sine      (table_sine)
  );

  assign sample_re = 18'($signed(sample[15:0]));
  assign sample_im = 18'($signed(sample[31:16]));

  always_ff @(posedge clk) begin
    twiddle_cosine <= table_cosine;
    twiddle_difference <= 17'(table_sine) - 17'(table_cosine);
    twiddle_sum <= 17'(table_cosine) + 17'(table_sine);
    case (quarter)
      2'd0: begin
        turned_re <= 17'(sample_re);
        turned_im <= 17'(sample_im);
        turned_sum <= sample_re + sample_im;
      end
      2'd1: begin
        turned_re <= 17'(-sample_im);
        turned_im <= 17'(sample_re);
        turned_sum <= sample_re - sample_im;
      end
      2'd2: begin
        turned_re <= 17'(-sample_re);
        turned_im <= 17'(-sample_im);
        turned_sum <= -sample_re - sample_im;
      end
      default: begin
        turned_re <= 17'(sample_im);
        turned_im <= 17'(-sample_re);
        turned_sum <= sample_im - sample_re;
      end
    endcase
  end

  // PARTIAL PRODUCTS
  // Each product is split on the twiddle operand's low byte and summed in the next stage
  logic signed [26:0] partial_low [3];
  logic signed [26:0] partial_high [3];

  always_ff @(posedge clk) begin
    partial_low[0] <= turned_sum * $signed({1'b0, twiddle_cosine[7:0]});
    partial_low[1] <= turned_re * $signed({1'b0, twiddle_difference[7:0]});
    partial_low[2] <= turned_im * $signed({1'b0, twiddle_sum[7:0]});
    partial_high[0] <= turned_sum * $signed(twiddle_cosine[15:8]);
    partial_high[1] <= turned_re * $signed(twiddle_difference[16:8]);
    partial_high[2] <= turned_im * $signed(twiddle_sum[16:8]);
  end

  // PRODUCTS
  logic signed [35:0] product [3];

  always_ff @(posedge clk) begin
    for (int term = 0; term < 3; term++) begin
      product[term] <= (36'(partial_high[term]) <<< 8) + 36'(partial_low[term]);
    end
  end

  // ROUNDING
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;

  assign sum_re = 38'(product[0]) - 38'(product[2]) + 38'sd8192;
  assign sum_im = 38'(product[0]) + 38'(product[1]) + 38'sd8192;
  assign result = {saturate(sum_im >>> 14), saturate(sum_re >>> 14)};

endmodule
