module reg_table #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     reset_sync_n,
  input  logic                     reset_port_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  output logic                     core_reset_n,
  output logic                     core_up,

  input  logic                     reg_request,
  input  logic                     reg_write,
  input  logic [9:0]               reg_address,
  input  logic [31:0]              reg_write_data,
  input  logic [3:0]               reg_write_strobe,
  output logic                     reg_acknowledge,
  output logic                     reg_error,
  output logic [31:0]              reg_read_data,

  input  logic                     frame_busy,
  input  logic                     frame_done,
  input  logic [LANES-1:0]         miss_count_inc,
  output logic                     frame_start,
  output logic                     frame_continuous,

  output logic [3:0]               cfg_tiles_i_m1,
  output logic [3:0]               cfg_tiles_j_m1,
  output logic [4:0]               cfg_tiles_k_m1,
  output logic [7:0]               cfg_angle_enable,
  output logic [7:0][2:0][23:0]    cfg_origin,
  output logic [7:0][2:0][2:0][15:0] cfg_step,
  output logic [7:0][2:0][7:0]     cfg_offset,
  output logic [7:0][1:0]          cfg_size_x_m1,
  output logic [7:0][3:0]          cfg_size_y_m1,
  output logic [7:0][3:0]          cfg_size_z_m1,
  output logic [7:0][2:0][9:0]     cfg_source_size,
  output logic [7:0][7:0]          cfg_weight,
  output logic [7:0]               cfg_background
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_GEOMETRY = 10'h002;
  localparam logic [9:0] ADDR_ANGLE_ENABLE = 10'h003;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h004;
  localparam logic [9:0] ADDR_MISS_COUNT = 10'h005;
  localparam logic [9:0] ADDR_ID = 10'h006;
  localparam logic [9:0] ADDR_BACKGROUND = 10'h007;
  localparam logic [3:0] INDEX_OFFSET = 4'd12;
  localparam logic [3:0] INDEX_FOOTPRINT = 4'd13;
  localparam logic [3:0] INDEX_SOURCE_SIZE = 4'd14;
  localparam logic [3:0] INDEX_WEIGHT = 4'd15;
  localparam logic [7:0] ID_CODE = 8'h5C;
  localparam logic [3:0] ID_LANES = 4'(LANES);
  localparam logic [3:0] ID_REVISION = 4'd1;

  // reset chain
  // The core's own reset trails the synchronizer by four cycles. core_up falls with the synchronizer
  // output, so the AXI slave stops accepting within two axi_clk cycles and before any register is reset.
  logic [4:0] reset_delay;
  logic       core_up_q;

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[3:0], reset_sync_n};
  end

  // scan test takes the port itself, not the synchronizer's bypass, so test_mode reaches the reset by one way
  reset_bypass u_reset_bypass (
    .test_mode    (test_mode),
    .functional_n (reset_delay[3]),
    .test_n       (reset_port_n),
    .reset_n      (core_reset_n)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= &reset_delay;
    end
  end

  assign core_up = core_up_q & reset_sync_n;

  // access decode
  logic        acknowledge_q;
  logic        error_q;
  logic [31:0] read_data_q;
  logic        request;
  logic        request_seen;
  logic        write;
  logic [9:0]  address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        access;
  logic        write_access;
  logic [29:0] byte_mask;
  logic [1:0]  unused_write_data;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_geometry;
  logic        hit_angle_enable;
  logic        hit_background;
  logic        hit_read_only;
  logic        hit_table;
  logic [2:0]  angle;
  logic [3:0]  index;
  logic        busy;
  logic        start_pending;

  // every request signal is registered on arrival, so the crossing paths carry no logic
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_request;
    end
  end

  always_ff @(posedge clk) begin
    write <= reg_write;
    address <= reg_address;
    write_data <= reg_write_data;
    write_strobe <= reg_write_strobe;
  end

  assign access = request & request_seen & ~acknowledge_q;
  assign write_access = access & write;
  assign byte_mask = {{6{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign unused_write_data = write_data[31:30];

  assign hit_ctrl = address == ADDR_CTRL;
  assign hit_status = address == ADDR_STATUS;
  assign hit_geometry = address == ADDR_GEOMETRY;
  assign hit_angle_enable = address == ADDR_ANGLE_ENABLE;
  assign hit_background = address == ADDR_BACKGROUND;
  assign hit_read_only = (address == ADDR_FRAME_COUNT) | (address == ADDR_MISS_COUNT) | (address == ADDR_ID);
  assign hit_table = (address[9:8] == 2'b00) & (address[7] ^ address[6]);
  assign angle = {address[7], address[5:4]};
  assign index = address[3:0];

  // The sequencer's done pulse comes on the edge at which frame_busy falls, and FRAME_DONE and FRAME_COUNT
  // take it on the next, so BUSY holds through the pulse and falls with them.
  assign busy = frame_busy | start_pending | frame_done;

  // footprint size check
  logic [1:0] old_size_x_m1;
  logic [3:0] old_size_y_m1;
  logic [3:0] old_size_z_m1;
  logic [1:0] new_size_x_m1;
  logic [3:0] new_size_y_m1;
  logic [3:0] new_size_z_m1;
  logic [8:0] size_yz;
  logic [8:0] size_yz_limit;
  logic       size_ok;

  assign old_size_x_m1 = cfg_size_x_m1[angle];
  assign old_size_y_m1 = cfg_size_y_m1[angle];
  assign old_size_z_m1 = cfg_size_z_m1[angle];

  // the merged size is registered every cycle and the request is served one cycle after it is seen
  always_ff @(posedge clk) begin
    new_size_x_m1 <= (old_size_x_m1 & ~byte_mask[1:0]) | (write_data[1:0] & byte_mask[1:0]);
    new_size_y_m1 <= (old_size_y_m1 & ~byte_mask[11:8]) | (write_data[11:8] & byte_mask[11:8]);
    new_size_z_m1 <= (old_size_z_m1 & ~byte_mask[19:16]) | (write_data[19:16] & byte_mask[19:16]);
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request;
    end
  end

  // samples / 32 = (sx/8) (sy/2) (sz/2), at most 256
  assign size_yz = (9'(new_size_y_m1) + 9'd1) * (9'(new_size_z_m1) + 9'd1);

  always_comb begin
    case (new_size_x_m1)
      2'd0: size_yz_limit = 9'd256;
      2'd1: size_yz_limit = 9'd128;
      2'd2: size_yz_limit = 9'd85;
      default: size_yz_limit = 9'd64;
    endcase
  end

  assign size_ok = size_yz <= size_yz_limit;

  // write outcome
  logic       table_refused;
  logic       start_refused;
  logic       unmapped;
  logic       start_request;
  logic       start_accepted;
  logic       continuous_write;
  logic       geometry_write;
  logic       angle_enable_write;
  logic       background_write;
  logic       table_write;
  logic       status_write;
  logic [7:0] angle_write;

  assign unmapped = ~(hit_ctrl | hit_status | hit_geometry | hit_angle_enable | hit_background | hit_read_only | hit_table);
  assign start_request = write_access & hit_ctrl & write_strobe[0] & write_data[0];
  assign start_refused = start_request & ~busy & (cfg_angle_enable == 8'd0);
  assign start_accepted = start_request & ~busy & (cfg_angle_enable != 8'd0);
  assign continuous_write = write_access & hit_ctrl & write_strobe[0] & ~(start_request & busy) & ~start_refused;
  assign status_write = write_access & hit_status & write_strobe[0];

  assign table_refused = write_access & (hit_geometry | hit_angle_enable | hit_background | hit_table) & (busy | (hit_table & (index == INDEX_FOOTPRINT) & ~size_ok));
  assign geometry_write = write_access & hit_geometry & ~busy;
  assign angle_enable_write = write_access & hit_angle_enable & ~busy;
  assign background_write = write_access & hit_background & ~busy;
  assign table_write = write_access & hit_table & ~busy;

  // the size check reaches only the footprint enables, to keep it off the clock gate paths
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      angle_write[a] = table_write & (angle == 3'(a));
    end
  end

  // control and status
  logic       table_refused_flag;
  logic       start_refused_flag;
  logic       frame_done_flag;
  logic       continuous_q;
  logic       frame_start_q;
  logic [3:0] tiles_i_m1;
  logic [3:0] tiles_j_m1;
  logic [4:0] tiles_k_m1;
  logic [7:0] angle_enable;
  logic [7:0] background;
  logic [15:0] frame_count;
  logic [19:0] miss_count;
  logic [1:0]  miss_increment;
  logic [20:0] miss_sum;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      continuous_q <= 1'b0;
      frame_start_q <= 1'b0;
      start_pending <= 1'b0;
      tiles_i_m1 <= '0;
      tiles_j_m1 <= '0;
      tiles_k_m1 <= '0;
      angle_enable <= '0;
      background <= '0;
      table_refused_flag <= 1'b0;
      start_refused_flag <= 1'b0;
      frame_done_flag <= 1'b0;
      frame_count <= '0;
    end else begin
      if (continuous_write) begin
        continuous_q <= write_data[1];
      end

      frame_start_q <= start_accepted;

      if (start_accepted) begin
        start_pending <= 1'b1;
      end else if (frame_busy) begin
        start_pending <= 1'b0;
      end

      if (geometry_write) begin
        tiles_i_m1 <= (tiles_i_m1 & ~byte_mask[3:0]) | (write_data[3:0] & byte_mask[3:0]);
        tiles_j_m1 <= (tiles_j_m1 & ~byte_mask[11:8]) | (write_data[11:8] & byte_mask[11:8]);
        tiles_k_m1 <= (tiles_k_m1 & ~byte_mask[20:16]) | (write_data[20:16] & byte_mask[20:16]);
      end

      if (angle_enable_write) begin
        angle_enable <= (angle_enable & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
      end

      if (background_write) begin
        background <= (background & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
      end

      // set wins over a clear in the same cycle
      if (table_refused) begin
        table_refused_flag <= 1'b1;
      end else if (status_write && write_data[1]) begin
        table_refused_flag <= 1'b0;
      end

      if (start_refused) begin
        start_refused_flag <= 1'b1;
      end else if (status_write && write_data[2]) begin
        start_refused_flag <= 1'b0;
      end

      if (frame_done) begin
        frame_done_flag <= 1'b1;
      end else if (status_write && write_data[3]) begin
        frame_done_flag <= 1'b0;
      end

      if (frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // miss counter, saturating
  always_comb begin
    miss_increment = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      miss_increment = miss_increment + 2'(miss_count_inc[lane]);
    end
  end

  assign miss_sum = 21'(miss_count) + 21'(miss_increment);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      miss_count <= '0;
    end else if (start_accepted) begin
      miss_count <= '0;
    end else if (miss_sum[20]) begin
      miss_count <= '1;
    end else begin
      miss_count <= miss_sum[19:0];
    end
  end

  // angle table, one clock gate per angle
  for (genvar a = 0; a < 8; a++) begin : g_angle
    logic             angle_clk;
    logic [15:0]      register_write;
    logic [2:0][23:0] origin;
    logic [8:0][15:0] step;
    logic [23:0]      offset;
    logic [1:0]       size_x_m1;
    logic [3:0]       size_y_m1;
    logic [3:0]       size_z_m1;
    logic [29:0]      source_size;
    logic [7:0]       weight;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (angle_write[a]),
      .test_enable (scan_en),
      .gated_clk   (angle_clk)
    );

    always_comb begin
      for (int r = 0; r < 16; r++) begin
        register_write[r] = angle_write[a] & (index == 4'(r));
      end
      register_write[INDEX_FOOTPRINT] = angle_write[a] & (index == INDEX_FOOTPRINT) & size_ok;
    end

    always_ff @(posedge angle_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        origin <= '0;
        step <= '0;
        offset <= '0;
        size_x_m1 <= '0;
        size_y_m1 <= '0;
        size_z_m1 <= '0;
        source_size <= '0;
        weight <= '0;
      end else begin
        for (int axis = 0; axis < 3; axis++) begin
          if (register_write[axis]) begin
            origin[axis] <= (origin[axis] & ~byte_mask[23:0]) | (write_data[23:0] & byte_mask[23:0]);
          end
        end

        for (int s = 0; s < 9; s++) begin
          if (register_write[3 + s]) begin
            step[s] <= (step[s] & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
          end
        end

        if (register_write[INDEX_OFFSET]) begin
          offset <= (offset & ~byte_mask[23:0]) | (write_data[23:0] & byte_mask[23:0]);
        end

        if (register_write[INDEX_FOOTPRINT]) begin
          size_x_m1 <= new_size_x_m1;
          size_y_m1 <= new_size_y_m1;
          size_z_m1 <= new_size_z_m1;
        end

        if (register_write[INDEX_SOURCE_SIZE]) begin
          source_size <= (source_size & ~byte_mask[29:0]) | (write_data[29:0] & byte_mask[29:0]);
        end

        if (register_write[INDEX_WEIGHT]) begin
          weight <= (weight & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
        end
      end
    end

    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      assign cfg_origin[a][axis] = origin[axis];
      assign cfg_offset[a][axis] = offset[8 * axis +: 8];
      assign cfg_source_size[a][axis] = source_size[10 * axis +: 10];
      for (genvar source_axis = 0; source_axis < 3; source_axis++) begin : g_source_axis
        assign cfg_step[a][axis][source_axis] = step[3 * axis + source_axis];
      end
    end

    assign cfg_size_x_m1[a] = size_x_m1;
    assign cfg_size_y_m1[a] = size_y_m1;
    assign cfg_size_z_m1[a] = size_z_m1;
    assign cfg_weight[a] = weight;
  end

  // read data
  logic [31:0] table_value;
  logic [31:0] table_value_q;
  logic [31:0] read_value;

  always_comb begin
    case (index)
      4'd0: table_value = 32'(signed'(cfg_origin[angle][0]));
      4'd1: table_value = 32'(signed'(cfg_origin[angle][1]));
      4'd2: table_value = 32'(signed'(cfg_origin[angle][2]));
      4'd3: table_value = 32'(signed'(cfg_step[angle][0][0]));
      4'd4: table_value = 32'(signed'(cfg_step[angle][0][1]));
      4'd5: table_value = 32'(signed'(cfg_step[angle][0][2]));
      4'd6: table_value = 32'(signed'(cfg_step[angle][1][0]));
      4'd7: table_value = 32'(signed'(cfg_step[angle][1][1]));
      4'd8: table_value = 32'(signed'(cfg_step[angle][1][2]));
      4'd9: table_value = 32'(signed'(cfg_step[angle][2][0]));
      4'd10: table_value = 32'(signed'(cfg_step[angle][2][1]));
      4'd11: table_value = 32'(signed'(cfg_step[angle][2][2]));
      INDEX_OFFSET: table_value = {8'd0, cfg_offset[angle]};
      INDEX_FOOTPRINT: table_value = {12'd0, cfg_size_z_m1[angle], 4'd0, cfg_size_y_m1[angle], 6'd0, cfg_size_x_m1[angle]};
      INDEX_SOURCE_SIZE: table_value = {2'd0, cfg_source_size[angle]};
      default: table_value = {24'd0, cfg_weight[angle]};
    endcase
  end

  // the table is read a cycle ahead of the access, like the size check
  always_ff @(posedge clk) begin
    table_value_q <= table_value;
  end

  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value = {30'd0, continuous_q, 1'b0};
    end
    if (hit_status) begin
      read_value = {28'd0, frame_done_flag, start_refused_flag, table_refused_flag, busy};
    end
    if (hit_geometry) begin
      read_value = {11'd0, tiles_k_m1, 4'd0, tiles_j_m1, 4'd0, tiles_i_m1};
    end
    if (hit_angle_enable) begin
      read_value = {24'd0, angle_enable};
    end
    if (hit_background) begin
      read_value = {24'd0, background};
    end
    if (address == ADDR_FRAME_COUNT) begin
      read_value = {16'd0, frame_count};
    end
    if (address == ADDR_MISS_COUNT) begin
      read_value = {12'd0, miss_count};
    end
    if (address == ADDR_ID) begin
      read_value = {16'd0, ID_REVISION, ID_LANES, ID_CODE};
    end
    if (hit_table) begin
      read_value = table_value_q;
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge_q <= 1'b0;
      error_q <= 1'b0;
    end else if (access) begin
      acknowledge_q <= 1'b1;
      error_q <= unmapped | table_refused | start_refused;
    end else if (!request) begin
      acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= write ? 32'd0 : read_value;
    end
  end

  assign reg_acknowledge = acknowledge_q;
  assign reg_error = error_q;
  assign reg_read_data = read_data_q;

  assign frame_start = frame_start_q;
  assign frame_continuous = continuous_q;
  assign cfg_tiles_i_m1 = tiles_i_m1;
  assign cfg_tiles_j_m1 = tiles_j_m1;
  assign cfg_tiles_k_m1 = tiles_k_m1;
  assign cfg_angle_enable = angle_enable;
  assign cfg_background = background;

endmodule
