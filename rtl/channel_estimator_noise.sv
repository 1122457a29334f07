// Noise of one antenna: residual over the DMRS divided by its degrees of freedom, two quotient bits a cycle.
module channel_estimator_noise (
  input  logic        clk,
  input  logic        reset,

  input  logic        load,
  input  logic        format2,          // 4 DMRS REs a PRB-symbol, else 12
  input  logic [44:0] power,            // sum of |z|^2
  input  logic [48:0] group_power,      // sum of |group sum|^2
  input  logic [13:0] divisor,

  output logic        done,
  output logic [31:0] noise
);

  typedef enum logic [2:0] {
    NOISE_IDLE,
    NOISE_BIAS,
    NOISE_CHECK,
    NOISE_DIVIDE,
    NOISE_DONE
  } noise_state_t;

  noise_state_t state;
  logic [49:0]  dividend;
  logic [13:0]  remainder;
  logic [3:0]   count;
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

    first_trial = {remainder, dividend[31]};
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
        NOISE_IDLE: begin
          if (load) begin
            state <= NOISE_BIAS;
          end
        end
        NOISE_BIAS: begin
          state <= NOISE_CHECK;
        end
        NOISE_CHECK: begin
          state <= (dividend[49:32] >= 18'(divisor)) ? NOISE_DONE : NOISE_DIVIDE;
        end
        NOISE_DIVIDE: begin
          if (count == 4'd15) begin
            state <= NOISE_DONE;
          end
        end
        NOISE_DONE: begin
          if (load) begin
            state <= NOISE_BIAS;
          end
        end
        default: begin
          state <= NOISE_IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      NOISE_BIAS: begin
        dividend <= dividend + 50'(divisor[13:1]);
      end
      NOISE_CHECK: begin
        remainder <= dividend[45:32];
        count <= '0;
        if (dividend[49:32] >= 18'(divisor)) begin
          dividend[31:0] <= '1;
        end
      end
      NOISE_DIVIDE: begin
        remainder <= second_remainder;
        dividend[31:0] <= {dividend[29:0], first_bit, second_bit};
        count <= count + 4'd1;
      end
      default: begin
        if (load) begin
          dividend <= scaled_power - {1'b0, group_power};
        end
      end
    endcase
  end

  assign done = state == NOISE_DONE;
  assign noise = dividend[31:0];

endmodule
