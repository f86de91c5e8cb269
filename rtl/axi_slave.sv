module axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset_n,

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

  input  logic        core_up,
  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strobe,
  input  logic        reg_acknowledge,
  input  logic        reg_error,
  input  logic [31:0] reg_read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [11:2] awaddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [11:2] araddr_q;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        write_offered_q;
  logic        read_offered_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        write_held;
  logic        read_held;
  logic        request_q;
  logic        request_write_q;
  logic [9:0]  request_address_q;
  logic [31:0] request_data_q;
  logic [3:0]  request_strobe_q;

  logic [1:0] unused_byte_address;
  logic idle;
  logic accept_write;
  logic accept_read;
  logic write_taken;
  logic read_taken;
  logic dispatch;
  logic answer;
  logic answer_write;
  logic answer_read;
  logic abort_write;
  logic abort_read;

  // word addresses only
  assign unused_byte_address = s_axil_awaddr[1:0] | s_axil_araddr[1:0];

  // input registers
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
  end

  // Address and data load only at an edge where their ready is high, the edge of a possible handshake,
  // and hold until the next ready.
  always_ff @(posedge axi_clk) begin
    if (awready_q) begin
      awaddr_q <= s_axil_awaddr[11:2];
      wdata_q <= s_axil_wdata;
      wstrb_q <= s_axil_wstrb;
    end
    if (arready_q) begin
      araddr_q <= s_axil_araddr[11:2];
    end
  end

  // ready pulses
  // Readies rise for one cycle only after the registered valids have been seen, and AW and W rise
  // together. A transfer takes place at an edge where its ready and its valid are both high. The valids
  // are registered at the pins, so a transfer is known in the cycle after its edge, from the ready held
  // over that edge and the valid registered at it. A master drops its valids at an AXI reset without a
  // handshake, two edges before the slave's synchronized reset arrives, so a ready alone is no transfer.
  // No ready rises again until the transfers of the last readies are known, and a write and a read taken
  // on the same edge are known together.
  assign idle = core_up
              & ~write_held
              & ~read_held
              & ~request_q
              & ~reg_acknowledge
              & ~bvalid_q
              & ~rvalid_q
              & ~awready_q
              & ~arready_q
              & ~write_offered_q
              & ~read_offered_q;

  assign accept_write = idle & awvalid_q & wvalid_q;
  assign accept_read = idle & arvalid_q;
  assign write_taken = write_offered_q & awvalid_q & wvalid_q;
  assign read_taken = read_offered_q & arvalid_q;

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      write_offered_q <= 1'b0;
      read_offered_q <= 1'b0;
    end else begin
      awready_q <= accept_write;
      wready_q <= accept_write;
      arready_q <= accept_read;
      write_offered_q <= awready_q & wready_q;
      read_offered_q <= arready_q;
    end
  end

  // request to the register table, write first
  assign dispatch = core_up
                  & (write_held | read_held)
                  & ~request_q
                  & ~reg_acknowledge;

  assign answer = request_q & reg_acknowledge & core_up;
  assign answer_write = answer & request_write_q;
  assign answer_read = answer & ~request_write_q;
  assign abort_write = ~core_up & write_held;
  assign abort_read = ~core_up & read_held;

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_held <= 1'b0;
      read_held <= 1'b0;
    end else begin
      if (write_taken) begin
        write_held <= 1'b1;
      end else if (answer_write || abort_write) begin
        write_held <= 1'b0;
      end

      if (read_taken) begin
        read_held <= 1'b1;
      end else if (answer_read || abort_read) begin
        read_held <= 1'b0;
      end
    end
  end

  // The core samples the request on its own clock, so an AXI reset clears it on an axi_clk edge
  // rather than through the clear pin, whose arc static timing leaves out.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      request_q <= 1'b0;
      request_write_q <= 1'b0;
    end else if (dispatch) begin
      request_q <= 1'b1;
      request_write_q <= write_held;
    end else if (answer || !core_up) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (dispatch) begin
      request_address_q <= write_held ? awaddr_q[11:2] : araddr_q[11:2];
      request_data_q <= wdata_q;
      request_strobe_q <= wstrb_q;
    end
  end

  // responses
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      if (abort_write) begin
        bvalid_q <= 1'b1;
        bresp_q <= RESP_SLVERR;
      end else if (answer_write) begin
        bvalid_q <= 1'b1;
        bresp_q <= reg_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end

      if (abort_read) begin
        rvalid_q <= 1'b1;
        rresp_q <= RESP_SLVERR;
      end else if (answer_read) begin
        rvalid_q <= 1'b1;
        rresp_q <= reg_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (abort_read) begin
      rdata_q <= '0;
    end else if (answer_read) begin
      rdata_q <= reg_read_data;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_arready = arready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  assign reg_request = request_q;
  assign reg_write = request_write_q;
  assign reg_address = request_address_q;
  assign reg_write_data = request_data_q;
  assign reg_write_strobe = request_strobe_q;

endmodule
