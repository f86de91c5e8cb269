`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real HALF_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  wire         src_ready;
  wire         vox_valid;
  wire  [63:0] vox_data;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;

  // shift mode: both clocks at one period, resets held off at the pins
  compounder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (clk),
    .axi_rst_n      (rst_n),
    .src_valid      (1'b0),
    .src_ready      (src_ready),
    .src_data       (64'd0),
    .vox_valid      (vox_valid),
    .vox_ready      (1'b0),
    .vox_data       (vox_data),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // alternating bits, then a walking one in zeros and a walking zero in ones
  function automatic logic stream_bit(int length, int position);
    if (position < 2 * length) return position[0];
    if (position == 2 * length) return 1'b1;
    if (position <= 3 * length) return 1'b0;
    if (position == 4 * length + 1) return 1'b0;
    return 1'b1;
  endfunction

  int length [CHAINS];
  logic inverted [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];

  initial begin
    int cycles;
    int value;
    logic expected;
    logic seen;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value[0];
      checked[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
      if (5 * length[chain] + 2 > cycles) cycles = 5 * length[chain] + 2;
    end

    // scan_out is read and scan_in set on the falling edge, half a period from either side of the shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < 4 * length[chain] + 2) begin
          expected = stream_bit(length[chain], cycle - length[chain]) ^ inverted[chain];
          seen = scan_out[chain];
          checked[chain]++;
          if (seen !== 1'b0 && seen !== 1'b1) begin
            unknown[chain]++;
            if (unknown[chain] <= 3) $display("chain %0d cycle %0d: scan_out is %b", chain, cycle, seen);
          end else if (seen !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) $display("chain %0d cycle %0d: scan_out is %b, %b expected", chain, cycle, seen, expected);
          end
        end
        scan_in[chain] = stream_bit(length[chain], cycle);
      end
    end

    value = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d checked %0d errors %0d unknown %0d", chain, checked[chain], errors[chain], unknown[chain]);
      value += errors[chain] + unknown[chain];
    end
    if (value == 0) $display("SCAN SHIFT PASS");
    else $error("scan shift: %0d bits wrong or unknown", value);
    $finish;
  end

endmodule
