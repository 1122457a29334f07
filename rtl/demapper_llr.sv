// LLR arithmetic: component times gain, round half up, saturate and descramble.
module demapper_llr #(
  parameter int SIDEBAND_WIDTH = 1
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic                      op_valid,
  input  logic signed [16:0]        op_component,
  input  logic [15:0]               op_gain,
  input  logic                      op_bpsk,
  input  logic                      op_negate,
  input  logic [SIDEBAND_WIDTH-1:0] op_sideband,

  output logic                      llr_valid,
  output logic [5:0]                llr_value,
  output logic [SIDEBAND_WIDTH-1:0] llr_sideband,
  output logic                      busy
);

  // PARTIAL PRODUCTS
  logic                      product_valid;
  logic signed [25:0]        product_low;
  logic signed [25:0]        product_high;
  logic                      product_bpsk;
  logic                      product_negate;
  logic [SIDEBAND_WIDTH-1:0] product_sideband;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_low <= op_component * $signed({1'b0, op_gain[7:0]});
    product_high <= op_component * $signed({1'b0, op_gain[15:8]});
    product_bpsk <= op_bpsk;
    product_negate <= op_negate;
    product_sideband <= op_sideband;
  end

  // SUM AND ROUNDING
  logic                      sum_valid;
  logic signed [34:0]        sum;
  logic                      sum_bpsk;
  logic                      sum_negate;
  logic [SIDEBAND_WIDTH-1:0] sum_sideband;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum <= 35'(product_low) + (35'(product_high) <<< 8) + (product_bpsk ? 35'sd16384 : 35'sd8192);
    sum_bpsk <= product_bpsk;
    sum_negate <= product_negate;
    sum_sideband <= product_sideband;
  end

  // SATURATION AND DESCRAMBLING
  // Clipping to +-31 keeps the negation inside six bits.
  logic signed [20:0] scaled;
  logic [5:0]         clipped;

  assign scaled = sum_bpsk ? 21'(sum >>> 15) : 21'(sum >>> 14);

  always_comb begin
    if (scaled > 21'sd31) begin
      clipped = 6'd31;
    end else if (scaled < -21'sd31) begin
      clipped = 6'b100001;
    end else begin
      clipped = scaled[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    llr_value <= sum_negate ? 6'(-clipped) : clipped;
    llr_sideband <= sum_sideband;
  end

  assign busy = product_valid || sum_valid || llr_valid;

endmodule
