// Weight jobs on one multiplier, the first pass of a job beside the second pass of the one before.
module combiner_interleaved_engine #(
  parameter int ATTRIBUTE_WIDTH = 23
) (
  input  logic                       clk,
  input  logic                       reset,

  // JOB
  input  logic                       job_valid,
  output logic                       job_ready,
  input  logic [1:0]                 job_slot,
  input  logic [6:0]                 job_estimate_address,
  input  logic [3:0][15:0]           job_ratio,
  input  logic [5:0]                 job_common,
  input  logic                       job_last_of_user,
  input  logic [6:0]                 job_release_words,
  input  logic [ATTRIBUTE_WIDTH-1:0] job_attributes,

  // ESTIMATES
  output logic                       read_valid,
  output logic [6:0]                 read_address,
  input  logic [63:0]                read_data,
  output logic                       release_valid,
  output logic [6:0]                 release_words,

  // RECIPROCAL
  output logic                       divide_valid,
  input  logic                       divide_ready,
  output logic [49:0]                divide_value,
  input  logic                       inverse_valid,
  input  logic [15:0]                inverse_mantissa,
  input  logic [5:0]                 inverse_exponent,

  // SLOT WRITES
  input  logic [3:0]                 slot_occupied,
  output logic                       start,
  output logic [1:0]                 start_slot,
  output logic [ATTRIBUTE_WIDTH-1:0] start_attributes,
  output logic [15:0]                gain,
  output logic [5:0]                 output_shift,
  output logic                       weight_valid,
  output logic [1:0]                 weight_slot,
  output logic [1:0]                 weight_antenna,
  output logic [15:0]                weight_i,
  output logic [15:0]                weight_q
);

  // A frame of 30 cycles holds the first pass of one job on cycles 0 to 29
  // (multiplier on 9 to 23) and the second pass of the job before on cycles
  // 24 to 29 and 0 to 11 of the next frame (multiplier on 24 to 8).
  localparam int FRAME = 30;
  localparam int SECOND_START = 24;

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

  // FRAME
  logic [4:0] frame;
  logic       first_active;     // first pass running in this frame
  logic       first_pending;    // first pass done, waiting for the second-pass context
  logic       second_loaded;
  logic       second_running;
  logic [4:0] second_time;
  logic       divide_sent;
  logic       inverse_ready;
  logic       transfer;
  logic       first_go;
  logic       restart;
  logic       second_go;
  logic [1:0] second_slot;

  // The first pass starts only if the job it finishes can move on to the
  // second-pass context on cycle 5 of the next frame. An idle engine starts
  // a new frame at once rather than wait for the next one.
  assign restart = job_valid && !first_active && !first_pending && !second_loaded && !second_running;
  assign first_go = restart || (frame == 5'd0 && job_valid && (!first_pending || !second_loaded || second_running));
  // The context moves on as soon as the second pass before it is done with
  // it, on cycle 5 at the latest. With no first pass in the frame the second
  // pass starts at once and the frame is moved to match.
  assign transfer = first_pending && (!second_loaded || (second_running && second_time == 5'd11));
  assign second_go = (frame == 5'(SECOND_START) || (!first_active && !first_go)) && second_loaded && inverse_ready
                     && !second_running && !slot_occupied[second_slot];
  assign job_ready = first_active && frame == 5'd6;
  assign start = second_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= '0;
      first_active <= 1'b0;
      first_pending <= 1'b0;
      second_loaded <= 1'b0;
      second_running <= 1'b0;
      second_time <= '0;
      divide_sent <= 1'b0;
      inverse_ready <= 1'b0;
    end else begin
      if (restart) begin
        frame <= 5'd1;
      end else if (second_go) begin
        frame <= 5'(SECOND_START + 1);
      end else begin
        frame <= frame == 5'(FRAME - 1) ? 5'd0 : frame + 5'd1;
      end
      if (first_go) begin
        first_active <= 1'b1;
      end else if (frame == 5'(FRAME - 1)) begin
        first_active <= 1'b0;
      end
      if (first_active && frame == 5'(FRAME - 1)) begin
        first_pending <= 1'b1;
      end else if (transfer) begin
        first_pending <= 1'b0;
      end
      if (transfer) begin
        second_loaded <= 1'b1;
        divide_sent <= 1'b0;
        inverse_ready <= 1'b0;
      end else begin
        if (second_running && second_time == 5'd11) begin
          second_loaded <= 1'b0;
        end
        if (divide_valid && divide_ready) begin
          divide_sent <= 1'b1;
        end
        if (inverse_valid) begin
          inverse_ready <= 1'b1;
        end
      end
      if (second_go) begin
        second_running <= 1'b1;
        second_time <= 5'd1;
      end else if (second_running) begin
        second_time <= second_time + 5'd1;
        if (second_time == 5'd17) begin
          second_running <= 1'b0;
        end
      end
    end
  end

  // FIRST-PASS CONTEXT
  logic [1:0]                 first_slot;
  logic [6:0]                 first_base;
  logic [3:0][15:0]           first_ratio;
  logic [5:0]                 first_common;
  logic                       first_last_of_user;
  logic [6:0]                 first_release_words;
  logic [ATTRIBUTE_WIDTH-1:0] first_attributes;
  logic [3:0]                 first_shift;
  logic [15:0]                first_gain;

  always_ff @(posedge clk) begin
    if (job_valid && job_ready) begin
      first_slot <= job_slot;
      first_base <= job_estimate_address;
      first_ratio <= job_ratio;
      first_common <= job_common;
      first_last_of_user <= job_last_of_user;
      first_release_words <= job_release_words;
      first_attributes <= job_attributes;
    end
  end

  // SECOND-PASS CONTEXT
  logic [6:0]                 second_base;
  logic [3:0][15:0]           second_ratio;
  logic [5:0]                 second_common;
  logic                       second_last_of_user;
  logic [6:0]                 second_release_words;
  logic [ATTRIBUTE_WIDTH-1:0] second_attributes;
  logic [3:0]                 second_shift;
  logic [15:0]                second_gain;
  logic [15:0]                inverse;
  logic [6:0]                 output_shift_sum;

  assign output_shift_sum = 7'(second_shift) + 7'(second_common) + 7'(inverse_exponent) - 7'd32;

  always_ff @(posedge clk) begin
    if (transfer) begin
      second_slot <= first_slot;
      second_base <= first_base;
      second_ratio <= first_ratio;
      second_common <= first_common;
      second_last_of_user <= first_last_of_user;
      second_release_words <= first_release_words;
      second_attributes <= first_attributes;
      second_shift <= first_shift;
      second_gain <= first_gain;
    end
    if (inverse_valid) begin
      inverse <= inverse_mantissa;
      output_shift <= output_shift_sum > 7'd47 ? 6'd47 : output_shift_sum[5:0];
    end
    if (second_go) begin
      weight_slot <= second_slot;
    end
  end

  assign start_slot = second_slot;
  assign start_attributes = second_attributes;
  assign gain = second_gain;
  assign release_words = second_release_words;

  // SCHEDULE
  logic       first_phase;
  logic       second_phase;
  logic [4:0] time_second;

  assign first_phase = first_active;
  assign second_phase = second_go || second_running;
  assign time_second = second_go ? 5'd0 : second_time;

  // ESTIMATE READS
  // First pass: words 0 and 1 for the shift on cycles 1 and 4, then one
  // antenna every three cycles from 6. Second pass: one antenna every three
  // cycles from its start, which never meets the first pass.
  always_comb begin
    read_valid = 1'b0;
    read_address = first_base;
    if (first_phase && (frame == 5'd1 || frame == 5'd6)) begin
      read_valid = 1'b1;
      read_address = job_estimate_address;
    end else if (first_phase && frame == 5'd4) begin
      read_valid = 1'b1;
      read_address = job_estimate_address + 7'd1;
    end else if (first_phase && frame == 5'd9) begin
      read_valid = 1'b1;
    end else if (first_phase && (frame == 5'd12 || frame == 5'd15)) begin
      read_valid = 1'b1;
      read_address = first_base + 7'd1;
    end else if (second_phase && (time_second == 5'd0 || time_second == 5'd3)) begin
      read_valid = 1'b1;
      read_address = second_base;
    end else if (second_phase && (time_second == 5'd6 || time_second == 5'd9)) begin
      read_valid = 1'b1;
      read_address = second_base + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= second_phase && time_second == 5'd9 && second_last_of_user;
    end
  end

  // SHIFT OF THE PRB
  logic [14:0] pattern;
  logic [6:0]  exponent_sum;
  logic [5:0]  denominator_shift;

  assign exponent_sum = 7'(first_common) + 7'({first_shift, 1'b0}) - 7'd16;

  always_ff @(posedge clk) begin
    if (first_phase && frame == 5'd3) begin
      pattern <= word_pattern(read_data);
    end
    if (first_phase && frame == 5'd6) begin
      first_shift <= leading_zeros(pattern | word_pattern(read_data));
    end
    if (first_phase && frame == 5'd7) begin
      denominator_shift <= exponent_sum > 7'd50 ? 6'd50 : exponent_sum[5:0];
    end
  end

  // ANTENNA
  // First pass: antenna a arrives on cycle 8 + 3a. Second pass: on 2 + 3a.
  logic               antenna_load;
  logic               antenna_high;
  logic [3:0]         antenna_shift;
  logic [31:0]        antenna_word;
  logic signed [14:0] antenna_i;
  logic signed [14:0] antenna_q;

  always_comb begin
    antenna_load = 1'b0;
    antenna_high = 1'b0;
    antenna_shift = first_shift;
    if (first_phase && (frame == 5'd8 || frame == 5'd11 || frame == 5'd14 || frame == 5'd17)) begin
      antenna_load = 1'b1;
      antenna_high = frame == 5'd11 || frame == 5'd17;
    end else if (second_phase
                 && (time_second == 5'd2 || time_second == 5'd5 || time_second == 5'd8 || time_second == 5'd11)) begin
      antenna_load = 1'b1;
      antenna_high = time_second == 5'd5 || time_second == 5'd11;
      antenna_shift = second_shift;
    end
  end

  assign antenna_word = antenna_high ? read_data[63:32] : read_data[31:0];

  always_ff @(posedge clk) begin
    if (antenna_load) begin
      antenna_i <= normalize(antenna_word[15:0], antenna_shift);
      antenna_q <= normalize(antenna_word[31:16], antenna_shift);
    end
  end

  // OPERANDS
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [33:0] product;
  logic [15:0]        power;
  logic [15:0]        factor;
  logic [1:0]         term_antenna;
  logic [1:0]         factor_antenna;

  assign term_antenna = 2'((frame - 5'd14) / 5'd3);
  assign factor_antenna = 2'(time_second / 5'd3);

  always_ff @(posedge clk) begin
    operand_a <= '0;
    operand_b <= '0;
    if (first_phase && (frame == 5'd9 || frame == 5'd12 || frame == 5'd15 || frame == 5'd18)) begin
      operand_a <= 17'(antenna_i);
      operand_b <= 17'(antenna_i);
    end else if (first_phase && (frame == 5'd10 || frame == 5'd13 || frame == 5'd16 || frame == 5'd19)) begin
      operand_a <= 17'(antenna_q);
      operand_b <= 17'(antenna_q);
    end else if (first_phase && (frame == 5'd14 || frame == 5'd17 || frame == 5'd20 || frame == 5'd23)) begin
      operand_a <= {1'b0, power};
      operand_b <= {1'b0, first_ratio[term_antenna]};
    end else if (second_phase
                 && (time_second == 5'd0 || time_second == 5'd3 || time_second == 5'd6 || time_second == 5'd9)) begin
      operand_a <= {1'b0, second_ratio[factor_antenna]};
      operand_b <= {1'b0, inverse};
    end else if (second_phase
                 && (time_second == 5'd4 || time_second == 5'd7 || time_second == 5'd10 || time_second == 5'd13)) begin
      operand_a <= 17'(antenna_i);
      operand_b <= {1'b0, factor};
    end else if (second_phase
                 && (time_second == 5'd5 || time_second == 5'd8 || time_second == 5'd11 || time_second == 5'd14)) begin
      operand_a <= 17'(antenna_q);
      operand_b <= {1'b0, factor};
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
  // The square and power registers load on every cycle, and the schedule
  // reads them only where they hold the right antenna.
  logic [29:0] square;
  logic [29:0] power_sum;
  logic [49:0] wide;
  logic [50:0] wide_rounded;
  logic [50:0] gain_rounded;

  assign power_sum = square + 30'(product[29:0]);
  assign wide_rounded = 51'(wide) + 51'h20001;
  assign gain_rounded = 51'(wide) + 51'd2048;

  always_ff @(posedge clk) begin
    square <= product[29:0];
    power <= 16'((31'(power_sum) + 31'd8192) >> 14);
  end

  // D stays in the wide register until the reciprocal takes it, which is
  // before the next first pass sums into it on cycle 17.
  always_ff @(posedge clk) begin
    if (first_phase) begin
      case (frame)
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
          first_gain <= |gain_rounded[50:28] ? 16'hFFFF : gain_rounded[27:12];
        end
        default: begin
        end
      endcase
    end
  end

  assign divide_valid = second_loaded && !divide_sent;
  assign divide_value = wide;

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
    if (second_phase && (time_second == 5'd3 || time_second == 5'd6 || time_second == 5'd9 || time_second == 5'd12)) begin
      factor <= factor_rounded[31:16];
    end
  end

  assign weight_valid = second_running
                        && (second_time == 5'd8 || second_time == 5'd11 || second_time == 5'd14 || second_time == 5'd17);
  assign weight_antenna = 2'((second_time - 5'd8) / 5'd3);
  assign weight_i = weight_i_held;
  assign weight_q = weighted_rounded[30:15];

endmodule
