module corner_select
  import compounder_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // this lane's sample from each bank
  input  logic [BANKS-1:0][7:0]            bank_sample,

  // token, three cycles after issue
  input  logic                             tok_valid,
  input  logic [2:0]                       tok_parity,
  input  logic [2:0][FRAC_WIDTH-1:0]       tok_frac,
  input  logic [7:0]                       tok_weight,
  input  logic [8:0]                       tok_acc_addr,
  input  logic                             tok_acc_bank,
  input  logic                             tok_first,
  input  logic                             tok_drain,
  input  logic                             tok_write,

  // to the lane
  output logic                             lane_valid,
  output logic [BANKS-1:0][7:0]            lane_corner,
  output logic [2:0][FRAC_WIDTH-1:0]       lane_frac,
  output logic [7:0]                       lane_weight,
  output logic [8:0]                       lane_acc_addr,
  output logic                             lane_acc_bank,
  output logic                             lane_first,
  output logic                             lane_drain,
  output logic                             lane_write
);

  // corner c lies in bank c xor the base corner's parity
  logic [BANKS-1:0][7:0] corner;

  always_comb begin
    for (int c = 0; c < BANKS; c++) begin
      corner[c] = bank_sample[3'(c) ^ tok_parity];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= tok_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_corner <= corner;
    lane_frac <= tok_frac;
    lane_weight <= tok_weight;
    lane_acc_addr <= tok_acc_addr;
    lane_acc_bank <= tok_acc_bank;
    lane_first <= tok_first;
    lane_drain <= tok_drain;
    lane_write <= tok_write;
  end

endmodule
