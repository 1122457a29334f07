// One weight job at a time on a single shared multiplier: denominator, reciprocal request, weights.
module combiner_engine #(
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       phase,

  // JOB
  input  logic             job_issue,
  output logic             idle,
  input  logic [6:0]       job_estimate_address,
  input  logic [3:0][15:0] job_ratio,
  input  logic [5:0]       job_common,
  input  logic             job_last_of_user,
  input  logic [6:0]       job_release_words,

  // ESTIMATES
  output logic             read_valid,
  output logic [6:0]       read_address,
  input  logic [63:0]      read_data,
  output logic             release_valid,
  output logic [6:0]       release_words,

  // RECIPROCAL
  output logic             divide_valid,
  input  logic             divide_ready,
  output logic [49:0]      divide_value,
  input  logic             inverse_valid,
  input  logic [15:0]      inverse_mantissa,
  input  logic [5:0]       inverse_exponent,

  // SLOT WRITES
  input  logic             slot_free,
  output logic             start,
  output logic [15:0]      gain,
  output logic [5:0]       output_shift,
  output logic             weight_valid,
  output logic [1:0]       weight_antenna,
  output logic [15:0]      weight_i,
  output logic [15:0]      weight_q
);

  // Last cycle of the first pass, which requests the reciprocal of D
  localparam int DENOMINATOR_DONE = 29;
  localparam int WEIGHTS_DONE = 17;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_DENOMINATOR,
    ENGINE_DIVIDE,
    ENGINE_INVERSE,
    ENGINE_WAIT,
    ENGINE_WEIGHTS
  } engine_state_t;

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

  function automatic logic [14:0] word_pattern(input logic [63:0] word);
    logic [14:0] pattern;
    pattern = '0;
    for (int component = 0; component < 4; component++) begin
      pattern = pattern | (word[16*component+15] ? ~word[16*component +: 15] : word[16*component +: 15]);
    end
    return pattern;
  endfunction

  function automatic logic signed [14:0] normalize(input logic [15:0] value, input logic [3:0] shift);
    logic signed [30:0] scaled;
    scaled = 31'(signed'(value)) <<< shift;
    return scaled[15:1];
  endfunction

  // JOB CONTEXT
  engine_state_t    state;
  logic [4:0]       count;
  logic [6:0]       base;
  logic [3:0][15:0] ratio;
  logic [5:0]       common;
  logic             last_of_user;
  logic [3:0]       shift;
  logic [5:0]       denominator_shift;
  logic             aligned;

  assign idle = state == ENGINE_IDLE;
  assign aligned = phase == 2'(INDEX);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ENGINE_IDLE;
      count <= '0;
    end else begin
      case (state)
        ENGINE_IDLE: begin
          if (job_issue) begin
            state <= ENGINE_DENOMINATOR;
          end
          count <= 5'd1;
        end
        ENGINE_DENOMINATOR: begin
          count <= count + 5'd1;
          if (count == 5'(DENOMINATOR_DONE)) begin
            state <= ENGINE_DIVIDE;
          end
        end
        ENGINE_DIVIDE: begin
          if (divide_ready) begin
            state <= ENGINE_INVERSE;
          end
        end
        ENGINE_INVERSE: begin
          if (inverse_valid) begin
            state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          count <= 5'd1;
          if (aligned && slot_free) begin
            state <= ENGINE_WEIGHTS;
          end
        end
        default: begin
          count <= count + 5'd1;
          if (count == 5'(WEIGHTS_DONE)) begin
            state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_issue) begin
      base <= job_estimate_address;
      ratio <= job_ratio;
      common <= job_common;
      last_of_user <= job_last_of_user;
      release_words <= job_release_words;
    end
  end

  // SCHEDULE
  // Every read falls on a cycle of this engine's phase, so engines never meet
  // on the estimate port. The first pass reads both words for the shift, then
  // one antenna every three cycles; the second pass reads one antenna every
  // three cycles from its start.
  logic       first_pass;
  logic       second_pass;
  logic [4:0] time_first;
  logic [4:0] time_second;

  assign first_pass = job_issue || state == ENGINE_DENOMINATOR;
  assign second_pass = start || state == ENGINE_WEIGHTS;
  assign time_first = job_issue ? 5'd0 : count;
  assign time_second = start ? 5'd0 : count;
  assign start = state == ENGINE_WAIT && aligned && slot_free;

  always_comb begin
    read_valid = 1'b0;
    read_address = base;
    if (job_issue) begin
      read_valid = 1'b1;
      read_address = job_estimate_address;
    end else if (first_pass) begin
      case (time_first)
        5'd3: begin
          read_valid = 1'b1;
          read_address = base + 7'd1;
        end
        5'd6, 5'd9: begin
          read_valid = 1'b1;
        end
        5'd12, 5'd15: begin
          read_valid = 1'b1;
          read_address = base + 7'd1;
        end
        default: begin
        end
      endcase
    end else if (second_pass) begin
      case (time_second)
        5'd0, 5'd3: begin
          read_valid = 1'b1;
        end
        5'd6, 5'd9: begin
          read_valid = 1'b1;
          read_address = base + 7'd1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= second_pass && time_second == 5'd9 && last_of_user;
    end
  end

  // SHIFT OF THE PRB
  logic [14:0] pattern;
  logic [6:0]  exponent_sum;
  logic [3:0]  next_shift;

  assign next_shift = leading_zeros(pattern | word_pattern(read_data));
  assign exponent_sum = 7'(common) + 7'({shift, 1'b0}) - 7'd16;

  always_ff @(posedge clk) begin
    if (first_pass && time_first == 5'd2) begin
      pattern <= word_pattern(read_data);
    end
    if (first_pass && time_first == 5'd5) begin
      shift <= next_shift;
    end
    if (first_pass && time_first == 5'd6) begin
      denominator_shift <= exponent_sum > 7'd50 ? 6'd50 : exponent_sum[5:0];
    end
  end

  // ANTENNA
  // Antenna a arrives on cycle 8 + 3a of the first pass and 2 + 3a of the
  // second, the low half of the word for even antennas.
  logic               antenna_load;
  logic               antenna_high;
  logic [31:0]        antenna_word;
  logic signed [14:0] antenna_i;
  logic signed [14:0] antenna_q;

  always_comb begin
    antenna_load = 1'b0;
    antenna_high = 1'b0;
    if (first_pass) begin
      antenna_load = time_first == 5'd8 || time_first == 5'd11 || time_first == 5'd14 || time_first == 5'd17;
      antenna_high = time_first == 5'd11 || time_first == 5'd17;
    end else if (second_pass) begin
      antenna_load = time_second == 5'd2 || time_second == 5'd5 || time_second == 5'd8 || time_second == 5'd11;
      antenna_high = time_second == 5'd5 || time_second == 5'd11;
    end
  end

  assign antenna_word = antenna_high ? read_data[63:32] : read_data[31:0];

  always_ff @(posedge clk) begin
    if (antenna_load) begin
      antenna_i <= normalize(antenna_word[15:0], shift);
      antenna_q <= normalize(antenna_word[31:16], shift);
    end
  end

  // OPERANDS
  // First pass: squares of I and Q on cycles 9 + 3a and 10 + 3a, the SNR term
  // on 14 + 3a. Second pass: factor on 3a, weights on 4 + 3a and 5 + 3a.
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [33:0] product;
  logic [15:0]        power;
  logic [15:0]        inverse;
  logic [15:0]        factor;
  logic [1:0]         term_antenna;
  logic [1:0]         factor_antenna;

  assign term_antenna = 2'((time_first - 5'd14) / 5'd3);
  assign factor_antenna = 2'(time_second / 5'd3);

  always_ff @(posedge clk) begin
    operand_a <= '0;
    operand_b <= '0;
    if (first_pass) begin
      case (time_first)
        5'd9, 5'd12, 5'd15, 5'd18: begin
          operand_a <= 17'(antenna_i);
          operand_b <= 17'(antenna_i);
        end
        5'd10, 5'd13, 5'd16, 5'd19: begin
          operand_a <= 17'(antenna_q);
          operand_b <= 17'(antenna_q);
        end
        5'd14, 5'd17, 5'd20, 5'd23: begin
          operand_a <= {1'b0, power};
          operand_b <= {1'b0, ratio[term_antenna]};
        end
        default: begin
        end
      endcase
    end else if (second_pass) begin
      case (time_second)
        5'd0, 5'd3, 5'd6, 5'd9: begin
          operand_a <= {1'b0, ratio[factor_antenna]};
          operand_b <= {1'b0, inverse};
        end
        5'd4, 5'd7, 5'd10, 5'd13: begin
          operand_a <= 17'(antenna_i);
          operand_b <= {1'b0, factor};
        end
        5'd5, 5'd8, 5'd11, 5'd14: begin
          operand_a <= 17'(antenna_q);
          operand_b <= {1'b0, factor};
        end
        default: begin
        end
      endcase
    end
  end

  combiner_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_multiplier (
    .clk     (clk),
    .enable  (1'b1),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // POWER AND SNR SUM
  // Products appear three cycles after their operands. T is summed in the low
  // bits of the wide register, which then becomes D in two steps.
  logic [29:0] square;
  logic [29:0] power_sum;
  logic [49:0] wide;
  logic [50:0] wide_rounded;
  logic [50:0] gain_rounded;

  assign power_sum = square + 30'(product[29:0]);
  assign wide_rounded = 51'(wide) + 51'h20001;
  assign gain_rounded = 51'(wide) + 51'd2048;

  // The square and power registers load on every cycle, and the schedule
  // reads them only on the cycles where they hold the right antenna.
  always_ff @(posedge clk) begin
    square <= product[29:0];
    power <= 16'((31'(power_sum) + 31'd8192) >> 14);
  end

  always_ff @(posedge clk) begin
    if (first_pass) begin
      case (time_first)
        5'd17: begin
          wide <= 50'(product[31:0]);
        end
        5'd20, 5'd23, 5'd26: begin
          wide <= 50'(wide[32:0] + 33'(product[31:0]));
        end
        5'd27: begin
          wide <= {wide[32:0], 17'd0} >> denominator_shift;
        end
        5'd28: begin
          wide <= wide_rounded[50:1];
        end
        5'd29: begin
          gain <= |gain_rounded[50:28] ? 16'hFFFF : gain_rounded[27:12];
        end
        default: begin
        end
      endcase
    end
  end

  assign divide_valid = state == ENGINE_DIVIDE;
  assign divide_value = wide;

  // INVERSE OF D
  logic [6:0] output_shift_sum;

  assign output_shift_sum = 7'(shift) + 7'(common) + 7'(inverse_exponent) - 7'd32;

  always_ff @(posedge clk) begin
    if (state == ENGINE_INVERSE && inverse_valid) begin
      inverse <= inverse_mantissa;
      output_shift <= output_shift_sum > 7'd47 ? 6'd47 : output_shift_sum[5:0];
    end
  end

  // WEIGHTS
  logic [33:0] factor_rounded;
  logic [31:0] weighted_rounded;
  logic [15:0] weight_i_held;

  assign factor_rounded = product + 34'd32768;
  assign weighted_rounded = product[31:0] + 32'sd16384;

  always_ff @(posedge clk) begin
    weight_i_held <= weighted_rounded[30:15];
  end

  always_ff @(posedge clk) begin
    if (second_pass) begin
      case (time_second)
        5'd3, 5'd6, 5'd9, 5'd12: begin
          factor <= factor_rounded[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign weight_valid = state == ENGINE_WEIGHTS
                        && (count == 5'd8 || count == 5'd11 || count == 5'd14 || count == 5'd17);
  assign weight_antenna = 2'((count - 5'd8) / 5'd3);
  assign weight_i = weight_i_held;
  assign weight_q = weighted_rounded[30:15];

endmodule
