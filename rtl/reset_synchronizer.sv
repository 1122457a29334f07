// Synchronizes an active-low reset pin into an active-high synchronous reset.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // No reset on these two: they carry the reset itself
  always_ff @(posedge clk) begin
    first_stage <= reset_n_pin;
    second_stage <= first_stage;
  end

  // Scan test drives the reset straight from the pin
  reset_bypass u_reset_bypass (
    .test_mode      (test_mode),
    .reset_n_pin    (reset_n_pin),
    .synchronized_n (second_stage),
    .reset          (reset)
  );

endmodule
