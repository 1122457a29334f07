// Pipelined reciprocal with a 16-bit mantissa and one quotient bit a stage.
module reciprocal #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic [49:0]          in_value,     // at least 2^16
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_mantissa,
  output logic [5:0]           out_exponent,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STEPS = 15;

  // COARSE NORMALIZE
  logic [63:0] wide;
  logic        zero_32;
  logic [63:0] shifted_32;
  logic        zero_16;
  logic [63:0] shifted_16;
  logic        zero_8;
  logic [63:0] shifted_8;

  assign wide = {14'd0, in_value};
  assign zero_32 = ~|wide[63:32];
  assign shifted_32 = zero_32 ? {wide[31:0], 32'd0} : wide;
  assign zero_16 = ~|shifted_32[63:48];
  assign shifted_16 = zero_16 ? {shifted_32[47:0], 16'd0} : shifted_32;
  assign zero_8 = ~|shifted_16[63:56];
  assign shifted_8 = zero_8 ? {shifted_16[55:0], 8'd0} : shifted_16;

  logic                 coarse_valid;
  logic [22:0]          coarse_value;
  logic [2:0]           coarse_shift;
  logic [TAG_WIDTH-1:0] coarse_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    coarse_value <= shifted_8[63:41];
    coarse_shift <= {zero_32, zero_16, zero_8};
    coarse_tag <= in_tag;
  end

  // FINE NORMALIZE
  logic        zero_4;
  logic [22:0] shifted_4;
  logic        zero_2;
  logic [22:0] shifted_2;
  logic        zero_1;
  logic [22:0] shifted_1;

  assign zero_4 = ~|coarse_value[22:19];
  assign shifted_4 = zero_4 ? {coarse_value[18:0], 4'd0} : coarse_value;
  assign zero_2 = ~|shifted_4[22:21];
  assign shifted_2 = zero_2 ? {shifted_4[20:0], 2'd0} : shifted_4;
  assign zero_1 = ~shifted_2[22];
  assign shifted_1 = zero_1 ? {shifted_2[21:0], 1'b0} : shifted_2;

  logic                 fine_valid;
  logic [15:0]          fine_mantissa;
  logic [5:0]           fine_exponent;
  logic [TAG_WIDTH-1:0] fine_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_valid <= 1'b0;
    end else begin
      fine_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    fine_mantissa <= shifted_1[22:7];
    fine_exponent <= 6'd63 - {coarse_shift, zero_4, zero_2, zero_1};
    fine_tag <= coarse_tag;
  end

  // DIVISION STAGES
  // The numerator is 2^31 - 1, so its top quotient bit is always one and
  // every later step shifts a one into the remainder.
  logic                 step_valid     [STEPS+1];
  logic [15:0]          step_remainder [STEPS+1];
  logic [15:0]          step_divisor   [STEPS+1];
  logic [15:0]          step_quotient  [STEPS+1];
  logic [5:0]           step_exponent  [STEPS+1];
  logic [TAG_WIDTH-1:0] step_tag       [STEPS+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid[0] <= 1'b0;
    end else begin
      step_valid[0] <= fine_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_remainder[0] <= 16'hFFFF - fine_mantissa;
    step_divisor[0] <= fine_mantissa;
    step_quotient[0] <= 16'h8000;
    step_exponent[0] <= fine_exponent;
    step_tag[0] <= fine_tag;
  end

  for (genvar step = 1; step <= STEPS; step++) begin : g_step
    logic [16:0] partial;
    logic [17:0] difference;
    logic        fits;

    assign partial = {step_remainder[step-1], 1'b1};
    assign difference = {1'b0, partial} - {2'b00, step_divisor[step-1]};
    assign fits = ~difference[17];

    always_ff @(posedge clk) begin
      if (reset) begin
        step_valid[step] <= 1'b0;
      end else begin
        step_valid[step] <= step_valid[step-1];
      end
    end

    always_ff @(posedge clk) begin
      step_remainder[step] <= fits ? difference[15:0] : partial[15:0];
      step_divisor[step] <= step_divisor[step-1];
      step_quotient[step] <= step_quotient[step-1] | (16'(fits) << (STEPS - step));
      step_exponent[step] <= step_exponent[step-1];
      step_tag[step] <= step_tag[step-1];
    end
  end

  assign out_valid = step_valid[STEPS];
  assign out_mantissa = step_quotient[STEPS];
  assign out_exponent = step_exponent[STEPS];
  assign out_tag = step_tag[STEPS];

endmodule
