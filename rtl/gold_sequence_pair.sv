// Gold sequence generator with one jump-ahead engine and two running positions.
module gold_sequence_pair #(
  parameter int BITS_PER_CYCLE = 2
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           start,
  input  logic                           target,     // position loaded by this start
  input  logic [30:0]                    c_init,     // taken on the eighth cycle after start
  input  logic [14:0]                    offset,
  output logic [1:0]                     ready,
  input  logic [1:0]                     advance,
  output logic [1:0][BITS_PER_CYCLE-1:0] bits
);

  localparam logic [30:0] X1_TAPS = 31'h0000_0009;
  localparam logic [30:0] X2_TAPS = 31'h0000_000f;
  localparam logic [15:0] NC = 16'd1600;

  // LFSR ARITHMETIC
  // Same arithmetic as gold_sequence. A window holds x(n) in bit 0 up to
  // x(n + 30), a residue the coefficients of z^k mod p.
  function automatic logic [30:0] step_window(input logic [30:0] window, input logic [30:0] taps);
    return {^(window & taps), window[30:1]};
  endfunction

  function automatic logic [30:0] times_z(input logic [30:0] residue, input logic [30:0] taps);
    return {residue[29:0], 1'b0} ^ (taps & {31{residue[30]}});
  endfunction

  function automatic logic [30:0] square(input logic [30:0] residue, input logic [30:0] taps);
    logic [60:0] spread;
    spread = '0;
    for (int i = 0; i < 31; i++) begin
      spread[2*i] = residue[i];
    end
    for (int degree = 60; degree >= 31; degree--) begin
      spread[degree-31 +: 31] = spread[degree-31 +: 31] ^ (taps & {31{spread[degree]}});
    end
    return spread[30:0];
  endfunction

  function automatic logic [30:0] exponent_step(input logic [30:0] residue, input logic [1:0] digit, input logic [30:0] taps);
    logic [30:0] fourth;
    logic [30:0] once;
    logic [30:0] twice;
    fourth = square(square(residue, taps), taps);
    once = times_z(fourth, taps);
    twice = times_z(once, taps);
    case (digit)
      2'd0: return fourth;
      2'd1: return once;
      2'd2: return twice;
      default: return times_z(twice, taps);
    endcase
  endfunction

  function automatic logic [30:0] accumulate(input logic [30:0] sum, input logic [30:0] window, input logic [7:0] coefficients, input logic [30:0] taps);
    logic [30:0] shifted;
    logic [30:0] result;
    shifted = window;
    result = sum;
    for (int k = 0; k < 8; k++) begin
      result = result ^ (shifted & {31{coefficients[k]}});
      shifted = step_window(shifted, taps);
    end
    return result;
  endfunction

  // The first register always starts from x1(0) = 1, so its window at k is
  // the residue applied to fixed windows of the sequence x1(0) .. x1(60). That
  // matrix has one or two ones a row.
  function automatic logic [60:0] first_sequence();
    logic [60:0] sequence_bits;
    sequence_bits = 61'd1;
    for (int n = 0; n < 30; n++) begin
      sequence_bits[n+31] = sequence_bits[n+3] ^ sequence_bits[n];
    end
    return sequence_bits;
  endfunction

  localparam logic [60:0] X1_SEQUENCE = first_sequence();

  function automatic logic [30:0] first_window(input logic [30:0] residue);
    logic [30:0] result;
    for (int m = 0; m < 31; m++) begin
      result[m] = ^(residue & X1_SEQUENCE[m +: 31]);
    end
    return result;
  endfunction

  function automatic logic [30:0] skip(input logic [30:0] window, input int count, input logic [30:0] taps);
    logic [30:0] result;
    result = window;
    for (int k = 0; k < count; k++) begin
      result = step_window(result, taps);
    end
    return result;
  endfunction

  // ENGINE PHASES
  typedef enum logic [1:0] {
    IDLE,
    EXPONENT,
    ACCUMULATE
  } phase_t;

  phase_t      phase;
  logic [2:0]  step;             // 8 exponent steps, then 4 accumulate steps
  logic        loading;          // position being loaded
  logic [15:0] exponent;
  logic [30:0] residue1;
  logic [30:0] residue2;
  logic [30:0] window2;
  logic [1:0][30:0] state1;
  logic [1:0][30:0] state2;
  logic [30:0] accumulated2;

  assign accumulated2 = accumulate(state2[loading], window2, residue2[7:0], X2_TAPS);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      step <= '0;
      ready <= 2'b00;
    end else if (start) begin
      phase <= EXPONENT;
      step <= '0;
      ready[target] <= 1'b0;
    end else if (phase == EXPONENT) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        phase <= ACCUMULATE;
        step <= '0;
      end
    end else if (phase == ACCUMULATE) begin
      step <= step + 3'd1;
      if (step == 3'd3) begin
        phase <= IDLE;
        ready[loading] <= 1'b1;
      end
    end
  end

  // JUMP AHEAD
  // Eight steps raise z to 1600 + offset two bits at a time, then four sum
  // the second register's windows selected by the residue, eight coefficients
  // a step, into the position being loaded. The other position runs on
  // undisturbed. c_init is first needed by the sums, so it is taken on the
  // last exponent step, which gives the parent time to compute it.
  always_ff @(posedge clk) begin
    if (start) begin
      loading <= target;
      exponent <= {1'b0, offset} + NC;
      residue1 <= 31'd1;
      residue2 <= 31'd1;
    end else if (phase == EXPONENT) begin
      exponent <= {exponent[13:0], 2'b00};
      if (step == 3'd7) begin
        window2 <= c_init;
      end
      residue1 <= exponent_step(residue1, exponent[15:14], X1_TAPS);
      residue2 <= exponent_step(residue2, exponent[15:14], X2_TAPS);
    end else if (phase == ACCUMULATE) begin
      window2 <= skip(window2, 8, X2_TAPS);
      residue2 <= {8'b0, residue2[30:8]};
    end
  end

  // RUNNING POSITIONS
  for (genvar j = 0; j < 2; j++) begin : g_position
    always_ff @(posedge clk) begin
      if (start && target == j) begin
        state1[j] <= '0;
        state2[j] <= '0;
      end else if (phase == ACCUMULATE && loading == j) begin
        state1[j] <= first_window(residue1);
        state2[j] <= accumulated2;
      end else if (ready[j] && advance[j]) begin
        state1[j] <= skip(state1[j], BITS_PER_CYCLE, X1_TAPS);
        state2[j] <= skip(state2[j], BITS_PER_CYCLE, X2_TAPS);
      end
    end

    assign bits[j] = state1[j][BITS_PER_CYCLE-1:0] ^ state2[j][BITS_PER_CYCLE-1:0];
  end

endmodule
