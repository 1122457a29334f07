// Gold sequence generator of 38.211 clause 5.2.1 with jump-ahead positioning.
module gold_sequence #(
  parameter int BITS_PER_CYCLE = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      start,
  input  logic [30:0]               c_init,
  input  logic [14:0]               offset,
  output logic                      ready,
  input  logic                      advance,
  output logic [BITS_PER_CYCLE-1:0] bits
);

  localparam logic [30:0] X1_TAPS = 31'h0000_0009;
  localparam logic [30:0] X2_TAPS = 31'h0000_000f;
  localparam logic [15:0] NC = 16'd1600;

  // LFSR ARITHMETIC
  // A window holds x(n) in bit 0 up to x(n + 30). A residue holds the
  // coefficients of z^k modulo the register's characteristic polynomial, and
  // z^k mod p applied to a window moves it k positions ahead.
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

  function automatic logic [30:0] accumulate(input logic [30:0] sum, input logic [30:0] window, input logic [3:0] coefficients, input logic [30:0] taps);
    logic [30:0] shifted;
    logic [30:0] result;
    shifted = window;
    result = sum;
    for (int k = 0; k < 4; k++) begin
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

  // PHASES
  typedef enum logic [1:0] {
    IDLE,
    EXPONENT,
    ACCUMULATE,
    POSITIONED
  } phase_t;

  phase_t      phase;
  logic [2:0]  step;
  logic [15:0] exponent;      // 1600 + offset, consumed MSB first
  logic [30:0] residue1;
  logic [30:0] residue2;
  logic [30:0] window2;
  logic [30:0] state1;
  logic [30:0] state2;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      step <= '0;
    end else if (start) begin
      phase <= EXPONENT;
      step <= '0;
    end else if (phase == EXPONENT || phase == ACCUMULATE) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        phase <= (phase == EXPONENT) ? ACCUMULATE : POSITIONED;
      end
    end
  end

  assign ready = (phase == POSITIONED);

  // JUMP AHEAD AND RUN
  // Eight steps raise z to 1600 + offset two bits at a time, then eight more
  // sum the second register's windows selected by the residue, four
  // coefficients a step.
  always_ff @(posedge clk) begin
    if (start) begin
      exponent <= {1'b0, offset} + NC;
      residue1 <= 31'd1;
      residue2 <= 31'd1;
      window2 <= c_init;
      state1 <= '0;
      state2 <= '0;
    end else if (phase == EXPONENT) begin
      exponent <= {exponent[13:0], 2'b00};
      residue1 <= exponent_step(residue1, exponent[15:14], X1_TAPS);
      residue2 <= exponent_step(residue2, exponent[15:14], X2_TAPS);
    end else if (phase == ACCUMULATE) begin
      state1 <= first_window(residue1);
      state2 <= accumulate(state2, window2, residue2[3:0], X2_TAPS);
      window2 <= skip(window2, 4, X2_TAPS);
      residue2 <= {4'b0000, residue2[30:4]};
    end else if (phase == POSITIONED && advance) begin
      state1 <= skip(state1, BITS_PER_CYCLE, X1_TAPS);
      state2 <= skip(state2, BITS_PER_CYCLE, X2_TAPS);
    end
  end

  assign bits = state1[BITS_PER_CYCLE-1:0] ^ state2[BITS_PER_CYCLE-1:0];

endmodule
