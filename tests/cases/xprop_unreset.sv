module compounder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [63:0] src_data,
  output logic        vox_valid,
  input  logic        vox_ready,
  output logic [63:0] vox_data,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic accepting;
  logic [1:0] response;

  // ready toggles from its own unknown start, since its register has no reset
  always_ff @(posedge clk) begin
    accepting <= !accepting;
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) response <= 2'b00;
    else if (s_axil_bready) response <= {1'b0, s_axil_wdata[0]};
  end

  assign src_ready = accepting;
  assign vox_valid = 1'b0;
  assign vox_data = '0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_bresp = response;
  assign s_axil_arready = 1'b0;
  assign s_axil_rvalid = 1'b0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = 2'b00;
  assign scan_out = '0;

endmodule
