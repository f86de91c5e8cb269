module reset_bypass (
  input  logic test_mode,
  input  logic functional_n,
  input  logic test_n,
  output logic reset_n
);

  // A kit mux keeps the bypass a single cell, so that case analysis on test_mode cuts the
  // port's path in functional operation. Synthesis would otherwise merge it into the gates
  // around it and add a term in which test_mode does not appear.
  sky130_fd_sc_hd__mux2_1 u_cell (
    .A0 (functional_n),
    .A1 (test_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
