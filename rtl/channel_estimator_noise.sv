// Noise of one antenna: residual over the DMRS divided by its degrees of freedom, two quotient bits a cycle.
module channel_estimator_noise (
  input  logic        clk,
  input  logic        reset,

  input  logic        load,
  input  logic [49:0] residual,         // n_s P - Q + floor(D / 2), with load
  input  logic [13:0] load_divisor,     // with load
  input  logic [13:0] divisor,          // held from the cycle after load
  input  logic [15:0] divisor_three,    // 3 * divisor, held with it

  output logic        done,
  output logic [31:0] noise
);

  typedef enum logic [1:0] {
    NOISE_IDLE,
    NOISE_DIVIDE,
    NOISE_DONE
  } noise_state_t;

  noise_state_t state;
  logic [31:0]  dividend;
  logic [13:0]  remainder;
  logic [3:0]   count;
  logic         saturated;

  // REMAINDER STEP
  // Two quotient bits a cycle: the trial is compared with D, 2D and 3D side
  // by side rather than in two dependent steps.
  logic [15:0]  trial;
  logic [16:0]  less_one;
  logic [16:0]  less_two;
  logic [16:0]  less_three;
  logic [1:0]   quotient_bits;
  logic [13:0]  next_remainder;

  always_comb begin
    trial = {remainder, dividend[31:30]};
    less_one = {1'b0, trial} - {3'b0, divisor};
    less_two = {1'b0, trial} - {2'b0, divisor, 1'b0};
    less_three = {1'b0, trial} - {1'b0, divisor_three};
    quotient_bits = 2'd0;
    next_remainder = trial[13:0];
    if (!less_three[16]) begin
      quotient_bits = 2'd3;
      next_remainder = less_three[13:0];
    end else if (!less_two[16]) begin
      quotient_bits = 2'd2;
      next_remainder = less_two[13:0];
    end else if (!less_one[16]) begin
      quotient_bits = 2'd1;
      next_remainder = less_one[13:0];
    end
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
  // The residual's high part is the first remainder and the quotient bits
  // replace its low part as it shifts out. A residual of 2^32 divisors or
  // more saturates, which the load finds.
  always_ff @(posedge clk) begin
    case (state)
      NOISE_DIVIDE: begin
        remainder <= next_remainder;
        dividend <= {dividend[29:0], quotient_bits};
        count <= count + 4'd1;
      end
      default: begin
        if (load) begin
          dividend <= residual[31:0];
          remainder <= residual[45:32];
          saturated <= residual[49:32] >= 18'(load_divisor);
          count <= '0;
        end
      end
    endcase
  end

  assign done = state == NOISE_DONE;
  assign noise = saturated ? '1 : dividend[31:0];

endmodule
