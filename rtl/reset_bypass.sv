// Scan test bypass of a reset synchronizer, held in one kit cell.
module reset_bypass (
  input  logic test_mode,
  input  logic reset_n_pin,
  input  logic synchronized_n,
  output logic reset
);

  logic functional_mode;

  assign functional_mode = ~test_mode;

  // One OAI22 and never a mux: synthesis merged the mux into downstream
  // logic with a consensus term that kept the pin sensitized in functional
  // mode, which the crossing check reports as an unsynchronized reset.
  (* dont_touch = "true" *)
  OAI22x1_ASAP7_75t_R u_cell (
    .A1 (functional_mode),
    .A2 (reset_n_pin),
    .B1 (test_mode),
    .B2 (synchronized_n),
    .Y  (reset)
  );

endmodule
