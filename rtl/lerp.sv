module lerp (
  input  logic       clk,
  input  logic [7:0] sample0,
  input  logic [7:0] sample1,
  input  logic [9:0] fraction,
  output logic [7:0] result
);

  logic signed [8:0]  difference;
  logic signed [18:0] product;

  assign difference = $signed({1'b0, sample1}) - $signed({1'b0, sample0});
  assign product = 19'(difference * $signed({1'b0, fraction}));

  // 512 rounds half up before the shift by 10
  always_ff @(posedge clk) begin
    result <= 8'(($signed({1'b0, sample0, 10'h200}) + product) >>> 10);
  end

endmodule
