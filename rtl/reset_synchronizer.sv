// Synchronizes an active-low reset pin into an active-high synchronous reset.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset,
  output logic port_reset               // without the bypass, for port masks and the other domain
);

  logic first_stage;
  logic second_stage;

  // No reset on these two: they carry the reset itself
  always_ff @(posedge clk) begin
    first_stage <= reset_n_pin;
    second_stage <= first_stage;
  end

  // The port masks and the other domain's synchronizer take the flop
  // directly. They would otherwise sit behind the bypass cell and the whole
  // reset tree, which leaves re_tready and the APB outputs short of their
  // output budgets. Test mode needs neither of them.
  assign port_reset = ~second_stage;

  // Scan test drives the reset straight from the pin
  reset_bypass u_reset_bypass (
    .test_mode      (test_mode),
    .reset_n_pin    (reset_n_pin),
    .synchronized_n (second_stage),
    .reset          (reset)
  );

endmodule
