// Iterative reciprocal with a 16-bit mantissa, three quotient bits a cycle.
module reciprocal #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [49:0]          in_value,     // at least 2^16
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_mantissa,
  output logic [5:0]           out_exponent,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STEPS = 5;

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
  logic                 fine_valid;
  logic                 fine_ready;
  logic                 coarse_ready;

  assign coarse_ready = !coarse_valid || fine_ready;
  assign in_ready = coarse_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid <= 1'b0;
    end else if (coarse_ready) begin
      coarse_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_ready) begin
      coarse_value <= shifted_8[63:41];
      coarse_shift <= {zero_32, zero_16, zero_8};
      coarse_tag <= in_tag;
    end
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

  logic [15:0]          fine_mantissa;
  logic [5:0]           fine_exponent;
  logic [TAG_WIDTH-1:0] fine_tag;
  logic                 load;

  assign fine_ready = !fine_valid || load;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_valid <= 1'b0;
    end else if (fine_ready) begin
      fine_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_ready) begin
      fine_mantissa <= shifted_1[22:7];
      fine_exponent <= 6'd63 - {coarse_shift, zero_4, zero_2, zero_1};
      fine_tag <= coarse_tag;
    end
  end

  // DIVISION
  // The numerator is 2^31 - 1, so the first quotient bit is always one, the
  // first remainder is the complement of the divisor and every step brings
  // down three ones. The odd multiples of the divisor are formed at the load.
  logic                 busy;
  logic [2:0]           step;
  logic [15:0]          remainder;
  logic [15:0]          divisor;
  logic [17:0]          divisor_3;
  logic [18:0]          divisor_5;
  logic [18:0]          divisor_7;
  logic [12:0]          quotient;
  logic [5:0]           exponent;
  logic [TAG_WIDTH-1:0] tag;
  logic                 last_step;

  assign last_step = busy && step == 3'(STEPS - 1);
  assign load = fine_valid && (!busy || last_step);

  logic [18:0] partial;
  logic [19:0] difference [8];
  logic [2:0]  digit;

  assign partial = {remainder, 3'b111};

  always_comb begin
    difference[0] = {1'b0, partial};
    difference[1] = {1'b0, partial} - 20'(divisor);
    difference[2] = {1'b0, partial} - 20'({divisor, 1'b0});
    difference[3] = {1'b0, partial} - 20'(divisor_3);
    difference[4] = {1'b0, partial} - 20'({divisor, 2'b00});
    difference[5] = {1'b0, partial} - 20'(divisor_5);
    difference[6] = {1'b0, partial} - 20'({divisor_3, 1'b0});
    difference[7] = {1'b0, partial} - 20'(divisor_7);
    digit = 3'd0;
    for (int multiple = 1; multiple < 8; multiple++) begin
      if (!difference[multiple][19]) begin
        digit = 3'(multiple);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step <= '0;
    end else if (load) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= !last_step;
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= ~fine_mantissa;
      divisor <= fine_mantissa;
      divisor_3 <= 18'(fine_mantissa) + {1'b0, fine_mantissa, 1'b0};
      divisor_5 <= 19'(fine_mantissa) + {1'b0, fine_mantissa, 2'b00};
      divisor_7 <= {fine_mantissa, 3'b000} - 19'(fine_mantissa);
      quotient <= 13'd1;
      exponent <= fine_exponent;
      tag <= fine_tag;
    end else if (busy) begin
      remainder <= difference[digit][15:0];
      quotient <= {quotient[9:0], digit};
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= last_step;
    end
  end

  always_ff @(posedge clk) begin
    if (last_step) begin
      out_mantissa <= {quotient, digit};
      out_exponent <= exponent;
      out_tag <= tag;
    end
  end

endmodule
