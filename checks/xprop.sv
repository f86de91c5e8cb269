`timescale 1ns / 1ps

module xprop_tb;

  localparam int CONTROLS = 10;
  localparam int AXI_TIMEOUT = 200;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        axi_rst_n = 1'bx;
  logic        src_valid = 1'b0;
  logic [63:0] src_data = 'x;
  logic        vox_ready = 1'b0;
  logic        awvalid = 1'b0;
  logic [11:0] awaddr = 'x;
  logic        wvalid = 1'b0;
  logic [31:0] wdata = 'x;
  logic [3:0]  wstrb = 'x;
  logic        bready = 1'b0;
  logic        arvalid = 1'b0;
  logic [11:0] araddr = 'x;
  logic        rready = 1'b0;

  wire         src_ready;
  wire         vox_valid;
  wire  [63:0] vox_data;
  wire         awready;
  wire         wready;
  wire         bvalid;
  wire  [1:0]  bresp;
  wire         arready;
  wire         rvalid;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire  [8:0]  scan_out;

  compounder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .vox_valid      (vox_valid),
    .vox_ready      (vox_ready),
    .vox_data       (vox_data),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // 80 MHz and 40 MHz, rising edges together in one process so that neither domain sees the other's update
  always begin
    #6.25;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #6.25;
    clk = 1'b0;
  end

  // control outputs, judged once their domain's reset has acted
  string names [CONTROLS] = '{"src_ready", "vox_valid", "scan_out", "s_axil_awready", "s_axil_wready",
                              "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp"};
  bit core_side [CONTROLS] = '{1, 1, 1, 0, 0, 0, 0, 0, 0, 0};
  int checked [CONTROLS];
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int core_edges_low;
  int axi_edges_low;
  bit core_armed;
  bit axi_armed;
  int cycle;

  function automatic bit is_unknown(int index);
    case (index)
      0: return $isunknown(src_ready);
      1: return $isunknown(vox_valid);
      2: return $isunknown(scan_out);
      3: return $isunknown(awready);
      4: return $isunknown(wready);
      5: return $isunknown(bvalid);
      6: return $isunknown(bresp);
      7: return $isunknown(arready);
      8: return $isunknown(rvalid);
      default: return $isunknown(rresp);
    endcase
  endfunction

  // The interface guarantees the outputs low by the eighth core edge and the third AXI edge of reset.
  always @(posedge clk) begin
    core_edges_low = (rst_n === 1'b0) ? core_edges_low + 1 : 0;
    if (core_edges_low >= 8) core_armed = 1;
  end

  always @(posedge axi_clk) begin
    axi_edges_low = (axi_rst_n === 1'b0) ? axi_edges_low + 1 : 0;
    if (axi_edges_low >= 3) axi_armed = 1;
  end

  always @(negedge clk) begin
    cycle++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (core_side[index] ? core_armed : axi_armed) begin
        checked[index]++;
        if (is_unknown(index)) begin
          if (unknown[index] == 0) first_unknown[index] = cycle;
          unknown[index]++;
        end
      end
    end
  end

  // source: beats whenever the block is ready, data changing every beat
  bit source_on;

  always @(posedge clk) begin
    if (src_valid && src_ready === 1'b1) src_data <= {$urandom, $urandom};
    src_valid <= source_on;
  end

  // sink: ready two cycles in three
  always @(posedge clk) vox_ready <= (cycle % 3) != 0;

  // data that the background value reaches, judged at each handshake
  int data_checked [2];
  int data_unknown [2];

  always @(posedge clk) begin
    if (vox_valid === 1'b1 && vox_ready === 1'b1) begin
      data_checked[0]++;
      if ($isunknown(vox_data)) data_unknown[0]++;
    end
  end

  always @(posedge axi_clk) begin
    if (rvalid === 1'b1 && rready === 1'b1) begin
      data_checked[1]++;
      if ($isunknown(rdata)) data_unknown[1]++;
    end
  end

  // traffic seen
  int source_beats;
  int voxel_beats;
  int writes;
  int reads;
  int errors;

  always @(posedge clk) begin
    if (src_valid === 1'b1 && src_ready === 1'b1) source_beats++;
    if (vox_valid === 1'b1 && vox_ready === 1'b1) voxel_beats++;
  end

  always @(posedge axi_clk) begin
    if (bvalid === 1'b1 && bready === 1'b1) begin
      writes++;
      if (bresp !== 2'b00) errors++;
    end
    if (rvalid === 1'b1 && rready === 1'b1) begin
      reads++;
      if (rresp !== 2'b00) errors++;
    end
  end

  function automatic void summary();
    int failures;
    failures = 0;
    $display("%-16s %8s %8s %6s", "output", "checked", "unknown", "first");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%-16s %8d %8d %6d", names[index], checked[index], unknown[index], first_unknown[index]);
      if (unknown[index] != 0 || checked[index] == 0) failures++;
    end
    foreach (data_checked[index]) begin
      $display("%-16s %8d %8d %6s", index == 0 ? "vox_data" : "s_axil_rdata", data_checked[index],
               data_unknown[index], "-");
      if (data_unknown[index] != 0 || data_checked[index] == 0) failures++;
    end
    $display("xprop: %0d core cycles, %0d source and %0d voxel beats, %0d writes and %0d reads (%0d SLVERR)",
             cycle, source_beats, voxel_beats, writes, reads, errors);
    if (failures == 0) $display("XPROP PASS");
    else $error("xprop: %0d control or data outputs unknown after reset", failures);
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge axi_clk);
    #1;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    bready = 1'b1;
    for (waited = 0; waited < AXI_TIMEOUT; waited++) begin
      @(posedge axi_clk);
      if (awready === 1'b1 && wready === 1'b1) break;
    end
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 'x;
    wdata = 'x;
    wstrb = 'x;
    for (waited = 0; waited < AXI_TIMEOUT; waited++) begin
      @(posedge axi_clk);
      if (bvalid === 1'b1) break;
    end
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;
    @(posedge axi_clk);
    #1;
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    for (waited = 0; waited < AXI_TIMEOUT; waited++) begin
      @(posedge axi_clk);
      if (arready === 1'b1) break;
    end
    #1;
    arvalid = 1'b0;
    araddr = 'x;
    for (waited = 0; waited < AXI_TIMEOUT; waited++) begin
      @(posedge axi_clk);
      if (rvalid === 1'b1) break;
    end
    #1;
    rready = 1'b0;
  endtask

  // The design's own assertions see an unknown reset until the synchronizers have filled, so they
  // are held off until both resets have acted.
  initial begin
    $assertoff(0, dut);
    wait (core_armed && axi_armed);
    $asserton(0, dut);
  end

  initial begin
    int failures;

    // resets asserted from an unknown start
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // idle
    repeat (100) @(posedge clk);

    // register traffic and a one-tile frame of one angle, whose voxels outside the footprint take the
    // background value
    axi_read(12'h018);
    axi_read(12'h01c);
    axi_write(12'h008, 32'h0);
    axi_read(12'h008);
    axi_read(12'hffc);
    axi_write(12'h000, 32'h1);
    axi_write(12'h134, 32'h0);
    axi_write(12'h138, {10'd0, 10'd16, 10'd16} | 32'd16);
    axi_write(12'h13c, 32'd64);
    axi_write(12'h00c, 32'h1);
    axi_write(12'h01c, 32'ha5);
    source_on = 1;
    axi_write(12'h000, 32'h1);
    axi_read(12'h004);
    repeat (1600) @(posedge clk);
    axi_read(12'h004);

    // core reset during the frame, then an AXI reset
    #1;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_read(12'h010);
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #1;
    axi_rst_n = 1'b1;
    source_on = 0;
    axi_read(12'h018);
    axi_read(12'h01c);
    axi_write(12'h004, 32'he);
    repeat (100) @(posedge clk);

    summary();
    $finish;
  end

  initial begin
    #1ms;
    $error("xprop: watchdog");
    summary();
    $finish;
  end

endmodule
