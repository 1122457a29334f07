// Noise of one antenna: residual over the DMRS divided by its degrees of freedom, two quotient bits a cycle.
module channel_estimator_noise (
  input  logic        clk,
  input  logic        reset,

  input  logic        load,
  input  logic        format2,          // 4 DMRS REs a PRB-symbol, else 12
  input  logic [44:0] power,            // sum of |z|^2
  input  logic [48:0] group_power,      // sum of |group sum|^2
  input  logic [13:0] divisor,          // held from the cycle after load
  input  logic [13:0] load_divisor,

  output logic        done,
  output logic [31:0] noise
);

  typedef enum logic [1:0] {
    NOISE_IDLE,
    NOISE_DIVIDE,
    NOISE_DONE
  } noise_state_t;

  noise_state_t state;
  logic [49:0]  dividend;
  logic [13:0]  remainder;
  logic [13:0]  start_remainder;
  logic [3:0]   count;
  logic         saturated;
  logic [49:0]  scaled_power;

  // REMAINDER STEPS
  logic [14:0]  first_trial;
  logic [13:0]  first_remainder;
  logic         first_bit;
  logic [14:0]  second_trial;
  logic [13:0]  second_remainder;
  logic         second_bit;

  always_comb begin
    scaled_power = {3'b0, power, 2'b0};
    if (!format2) begin
      scaled_power = {2'b0, power, 3'b0} + {3'b0, power, 2'b0};
    end

    start_remainder = count == 4'd0 ? dividend[45:32] : remainder;
    first_trial = {start_remainder, dividend[31]};
    first_bit = first_trial >= {1'b0, divisor};
    first_remainder = first_bit ? 14'(first_trial - {1'b0, divisor}) : first_trial[13:0];
    second_trial = {first_remainder, dividend[30]};
    second_bit = second_trial >= {1'b0, divisor};
    second_remainder = second_bit ? 14'(second_trial - {1'b0, divisor}) : second_trial[13:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= NOISE_IDLE;
    end else begin
      case (state)
        NOISE_DIVIDE: begin
          if (count == 4'd15) begin
            state <= NOISE_DONE;
          end
        end
        default: begin
          if (load) begin
            state <= NOISE_DIVIDE;
          end
        end
      endcase
    end
  end

  // DATAPATH
  // The quotient bits replace the dividend's low half as it shifts out. A
  // dividend of 2^32 divisors or more saturates, which the first step finds.
  always_ff @(posedge clk) begin
    if (state == NOISE_DIVIDE) begin
      remainder <= second_remainder;
      dividend[31:0] <= {dividend[29:0], first_bit, second_bit};
      count <= count + 4'd1;
      if (count == 4'd0) begin
        saturated <= dividend[49:32] >= 18'(divisor);
      end
    end else if (load) begin
      dividend <= scaled_power - {1'b0, group_power} + 50'(load_divisor[13:1]);
      count <= '0;
    end
  end

  assign done = state == NOISE_DONE;
  assign noise = saturated ? '1 : dividend[31:0];

  assign done = state == NOISE_DONE;
  assign noise = dividend[31:0];

endmodule
