module bank_fetch #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // read request from fetch_ctrl
  input  logic                        rd_en,
  input  logic [8:0]                  rd_addr,
  input  logic                        rd_slot,
  input  logic [LANES-1:0]            lane_slot,
  input  logic [LANES-1:0][1:0]       lane_byte,

  // source bank read port
  output logic                        mem_rd_en,
  output logic [8:0]                  mem_rd_addr,
  input  logic [31:0]                 mem_rd_data,

  // bank-side select
  output logic [LANES-1:0][7:0]       bank_sample
);

  // edge 0: bank address register
  logic                         read_q;
  logic [8:0]                   addr_q;
  logic                         slot_q;
  logic [LANES-1:0]             lane_slot_q;
  logic [LANES-1:0][1:0]        lane_byte_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      addr_q <= rd_addr;
    end
    slot_q <= rd_slot;
    lane_slot_q <= lane_slot;
    lane_byte_q <= lane_byte;
  end

  assign mem_rd_en = read_q;
  assign mem_rd_addr = addr_q;

  // edge 1: the macro takes the address
  logic                         fill;
  logic                         fill_slot;
  logic [LANES-1:0]             lane_slot_d;
  logic [LANES-1:0][1:0]        lane_byte_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else begin
      fill <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= slot_q;
    lane_slot_d <= lane_slot_q;
    lane_byte_d <= lane_byte_q;
  end

  // edge 2: held words, loaded straight from the read pins
  logic [1:0]                   slot_clk;
  logic [31:0]                  held [2];
  logic [LANES-1:0]             lane_slot_h;
  logic [LANES-1:0][1:0]        lane_byte_h;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_enable;
    logic [31:0] word;

    assign slot_enable = fill && (fill_slot == 1'(slot));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      word <= mem_rd_data;
    end

    assign held[slot] = word;
  end

  always_ff @(posedge clk) begin
    lane_slot_h <= lane_slot_d;
    lane_byte_h <= lane_byte_d;
  end

  // edge 3: each lane's byte of slot 0 or 1
  logic [LANES-1:0][31:0] lane_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane] = held[lane_slot_h[lane]];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_sample[lane] <= lane_word[lane][8 * lane_byte_h[lane] +: 8];
    end
  end

endmodule
