module output_packer #(
  parameter int LANES   = 2,
  // edges from issue to the fifo
  parameter int LATENCY = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      voxel_valid,
  input  logic [LANES-1:0][7:0] voxel,

  input  logic [LANES-1:0]      lane_busy,
  input  logic                  accumulator_busy,
  input  logic [LANES-1:0]      normalizer_busy,

  output logic                  vox_valid,
  input  logic                  vox_ready,
  output logic [63:0]           vox_data,

  output logic                  out_space_ok,
  output logic                  out_idle
);

  localparam int SLOTS = 8 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // beats that can still arrive once out_space_ok falls
  localparam int WINDOW = LATENCY + 2;
  localparam int FLIGHT_BEATS = (8 - LANES + LANES * WINDOW) / 8;
  localparam int DEPTH = FLIGHT_BEATS + 2;
  localparam int STORE = DEPTH - 1;
  localparam int INDEX_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [SLOT_BITS-1:0]     slot;
  logic [8-LANES-1:0][7:0]  partial;
  logic                     push;
  logic [63:0]              beat;

  logic [63:0]              store_data [STORE];
  logic [INDEX_BITS-1:0]    write_index;
  logic [INDEX_BITS-1:0]    read_index;
  logic [COUNT_BITS-1:0]    stored;
  logic [COUNT_BITS-1:0]    occupancy;
  logic                     pop;
  logic                     head_free;
  logic                     refill;
  logic                     bypass;
  logic                     to_store;

  // beat assembly
  assign push = voxel_valid[0] && slot == SLOT_BITS'(SLOTS - 1);
  assign beat = {voxel, partial};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (voxel_valid[0]) begin
      slot <= push ? '0 : slot + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS - 1; s++) begin
      if (voxel_valid[0] && slot == SLOT_BITS'(s)) begin
        partial[s * LANES +: LANES] <= voxel;
      end
    end
  end

  // fifo with the head in the port register
  assign pop = vox_valid & vox_ready;
  assign head_free = ~vox_valid | pop;
  assign refill = head_free & (stored != '0);
  assign bypass = head_free & (stored == '0) & push;
  assign to_store = push & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vox_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      vox_valid <= refill | bypass | ~head_free;
      if (to_store) begin
        write_index <= (write_index == INDEX_BITS'(STORE - 1)) ? '0 : write_index + 1'b1;
      end
      if (refill) begin
        read_index <= (read_index == INDEX_BITS'(STORE - 1)) ? '0 : read_index + 1'b1;
      end
      stored <= stored + COUNT_BITS'(to_store) - COUNT_BITS'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      vox_data <= store_data[read_index];
    end else if (bypass) begin
      vox_data <= beat;
    end
    if (to_store) begin
      store_data[write_index] <= beat;
    end
  end

  // flow control to the sequencer
  assign occupancy = stored + COUNT_BITS'(vox_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_space_ok <= 1'b0;
      out_idle <= 1'b1;
    end else begin
      out_space_ok <= occupancy <= COUNT_BITS'(DEPTH - FLIGHT_BEATS);
      out_idle <= occupancy == '0 && slot == '0 && !(|lane_busy) && !accumulator_busy && !(|normalizer_busy);
    end
  end

  // lanes deliver a pair together, and the window above keeps the fifo from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) (voxel_valid != '0 && voxel_valid != '1) !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n) (to_store && stored == COUNT_BITS'(STORE)) !== 1'b1);

endmodule
