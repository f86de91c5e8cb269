module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;

  // no reset on either stage, so assertion is synchronized as well as release
  always_ff @(posedge clk) begin
    meta_n <= rst_in_n;
    sync_n <= meta_n;
  end

  reset_bypass u_bypass (
    .test_mode    (test_mode),
    .functional_n (sync_n),
    .test_n       (rst_in_n),
    .reset_n      (rst_out_n)
  );

endmodule
