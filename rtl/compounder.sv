module compounder
  import compounder_pkg::*;
#(
  parameter int LANES = 2
) (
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

  // scan stand-ins until the chains are stitched
  logic [8:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // resets
  logic core_sync_n;
  logic core_reset_n;
  logic core_up;
  logic axi_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .test_mode (test_mode),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_reset_n)
  );

  // register access
  logic        reg_request;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic        reg_acknowledge;
  logic        reg_error;
  logic [31:0] reg_read_data;

  axi_slave u_axi_slave (
    .axi_clk          (axi_clk),
    .axi_reset_n      (axi_reset_n),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .core_up          (core_up),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_write_strobe (reg_write_strobe),
    .reg_acknowledge  (reg_acknowledge),
    .reg_error        (reg_error),
    .reg_read_data    (reg_read_data)
  );

  logic [3:0]                  cfg_tiles_i_m1;
  logic [3:0]                  cfg_tiles_j_m1;
  logic [4:0]                  cfg_tiles_k_m1;
  logic [7:0]                  cfg_angle_enable;
  logic [7:0][2:0][23:0]       cfg_origin;
  logic [7:0][2:0][2:0][15:0]  cfg_step;
  logic [7:0][2:0][7:0]        cfg_offset;
  logic [7:0][1:0]             cfg_size_x_m1;
  logic [7:0][3:0]             cfg_size_y_m1;
  logic [7:0][3:0]             cfg_size_z_m1;
  logic [7:0][2:0][9:0]        cfg_source_size;
  logic [7:0][7:0]             cfg_weight;
  logic [7:0]                  cfg_background;
  logic                        frame_start;
  logic                        frame_continuous;
  logic                        frame_busy;
  logic                        frame_done;
  logic [LANES-1:0]            miss_count_inc;

  reg_table #(
    .LANES (LANES)
  ) u_reg_table (
    .clk              (clk),
    .reset_sync_n     (core_sync_n),
    .reset_port_n     (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .core_reset_n     (core_reset_n),
    .core_up          (core_up),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_write_strobe (reg_write_strobe),
    .reg_acknowledge  (reg_acknowledge),
    .reg_error        (reg_error),
    .reg_read_data    (reg_read_data),
    .frame_busy       (frame_busy),
    .frame_done       (frame_done),
    .miss_count_inc   (miss_count_inc),
    .frame_start      (frame_start),
    .frame_continuous (frame_continuous),
    .cfg_tiles_i_m1   (cfg_tiles_i_m1),
    .cfg_tiles_j_m1   (cfg_tiles_j_m1),
    .cfg_tiles_k_m1   (cfg_tiles_k_m1),
    .cfg_angle_enable (cfg_angle_enable),
    .cfg_origin       (cfg_origin),
    .cfg_step         (cfg_step),
    .cfg_offset       (cfg_offset),
    .cfg_size_x_m1    (cfg_size_x_m1),
    .cfg_size_y_m1    (cfg_size_y_m1),
    .cfg_size_z_m1    (cfg_size_z_m1),
    .cfg_source_size  (cfg_source_size),
    .cfg_weight       (cfg_weight),
    .cfg_background   (cfg_background)
  );

  // source port and loader
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        load_start;
  logic        load_half;
  logic [1:0]  load_size_x_m1;
  logic [3:0]  load_size_y_m1;
  logic [3:0]  load_size_z_m1;
  logic        load_busy;
  logic [7:0]  bank_wr_en;
  logic [8:0]  bank_wr_addr;
  logic [31:0] bank_wr_data_even;
  logic [31:0] bank_wr_data_odd;

  source_port u_source_port (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data)
  );

  loader u_loader (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .load_start        (load_start),
    .load_half         (load_half),
    .load_size_x_m1    (load_size_x_m1),
    .load_size_y_m1    (load_size_y_m1),
    .load_size_z_m1    (load_size_z_m1),
    .load_busy         (load_busy),
    .bank_wr_en        (bank_wr_en),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data_even (bank_wr_data_even),
    .bank_wr_data_odd  (bank_wr_data_odd)
  );

  // sequencer
  logic                                  out_space_ok;
  logic                                  out_idle;
  logic                                  pipe_enable;
  logic                                  walk_load;
  logic                                  walk_offset;
  logic                                  walk_row_end;
  logic                                  walk_plane_end;
  logic [2:0][COORD_WIDTH-1:0]           pass_origin;
  logic [2:0][15:0]                      pass_step_i;
  logic [2:0][DELTA_WIDTH-1:0]           pass_step_row;
  logic [2:0][DELTA_WIDTH-1:0]           pass_step_plane;
  logic [2:0][FOOTPRINT_WIDTH-1:0]       pass_fp_low;
  logic [2:0][FOOTPRINT_WIDTH:0]         pass_fp_high;
  logic [2:0][10:0]                      pass_src_high;
  logic [7:0]                            pass_weight;
  logic                                  pass_read_only;
  logic [2:0]                            pass_row_words;
  logic [6:0]                            pass_plane_words;
  logic [LANES-1:0]                      cand_need;
  logic [LANES-1:0]                      cand_miss;
  logic [LANES-1:0][2:0]                 cand_parity;
  logic [LANES-1:0][2:0][FRAC_WIDTH-1:0] cand_frac;
  logic [LANES-1:0][7:0]                 cand_weight;
  logic [LANES-1:0][BANKS-1:0][7:0]      cand_word;
  logic [LANES-1:0][BANKS-1:0][1:0]      cand_byte;
  logic                                  pass_start;
  logic                                  pass_half;
  logic                                  cand_valid;
  logic                                  fetch_conflict;
  logic [LANES-1:0]                      tok_valid;
  logic [LANES-1:0][2:0]                 tok_parity;
  logic [LANES-1:0][2:0][FRAC_WIDTH-1:0] tok_frac;
  logic [LANES-1:0][7:0]                 tok_weight;
  logic [LANES-1:0][8:0]                 tok_acc_addr;
  logic [LANES-1:0]                      tok_acc_bank;
  logic [LANES-1:0]                      tok_first;
  logic [LANES-1:0]                      tok_drain;
  logic [LANES-1:0]                      tok_write;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .cfg_tiles_i_m1   (cfg_tiles_i_m1),
    .cfg_tiles_j_m1   (cfg_tiles_j_m1),
    .cfg_tiles_k_m1   (cfg_tiles_k_m1),
    .cfg_angle_enable (cfg_angle_enable),
    .cfg_origin       (cfg_origin),
    .cfg_step         (cfg_step),
    .cfg_offset       (cfg_offset),
    .cfg_size_x_m1    (cfg_size_x_m1),
    .cfg_size_y_m1    (cfg_size_y_m1),
    .cfg_size_z_m1    (cfg_size_z_m1),
    .cfg_source_size  (cfg_source_size),
    .cfg_weight       (cfg_weight),
    .frame_start      (frame_start),
    .frame_continuous (frame_continuous),
    .frame_busy       (frame_busy),
    .frame_done       (frame_done),
    .miss_count_inc   (miss_count_inc),
    .load_start       (load_start),
    .load_half        (load_half),
    .load_size_x_m1   (load_size_x_m1),
    .load_size_y_m1   (load_size_y_m1),
    .load_size_z_m1   (load_size_z_m1),
    .load_busy        (load_busy),
    .out_space_ok     (out_space_ok),
    .out_idle         (out_idle),
    .pipe_enable      (pipe_enable),
    .walk_load        (walk_load),
    .walk_offset      (walk_offset),
    .walk_row_end     (walk_row_end),
    .walk_plane_end   (walk_plane_end),
    .pass_origin      (pass_origin),
    .pass_step_i      (pass_step_i),
    .pass_step_row    (pass_step_row),
    .pass_step_plane  (pass_step_plane),
    .pass_fp_low      (pass_fp_low),
    .pass_fp_high     (pass_fp_high),
    .pass_src_high    (pass_src_high),
    .pass_weight      (pass_weight),
    .pass_read_only   (pass_read_only),
    .pass_row_words   (pass_row_words),
    .pass_plane_words (pass_plane_words),
    .cand_miss        (cand_miss),
    .cand_parity      (cand_parity),
    .cand_frac        (cand_frac),
    .cand_weight      (cand_weight),
    .pass_start       (pass_start),
    .pass_half        (pass_half),
    .cand_valid       (cand_valid),
    .fetch_conflict   (fetch_conflict),
    .tok_valid        (tok_valid),
    .tok_parity       (tok_parity),
    .tok_frac         (tok_frac),
    .tok_weight       (tok_weight),
    .tok_acc_addr     (tok_acc_addr),
    .tok_acc_bank     (tok_acc_bank),
    .tok_first        (tok_first),
    .tok_drain        (tok_drain),
    .tok_write        (tok_write)
  );

  // coordinate generators
  for (genvar lane = 0; lane < LANES; lane++) begin : g_coord
    coord_gen #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_coord_gen (
      .clk              (clk),
      .scan_en          (scan_en),
      .pipe_enable      (pipe_enable),
      .walk_load        (walk_load),
      .walk_offset      (walk_offset),
      .walk_row_end     (walk_row_end),
      .walk_plane_end   (walk_plane_end),
      .pass_origin      (pass_origin),
      .pass_step_i      (pass_step_i),
      .pass_step_row    (pass_step_row),
      .pass_step_plane  (pass_step_plane),
      .pass_fp_low      (pass_fp_low),
      .pass_fp_high     (pass_fp_high),
      .pass_src_high    (pass_src_high),
      .pass_weight      (pass_weight),
      .pass_read_only   (pass_read_only),
      .pass_row_words   (pass_row_words),
      .pass_plane_words (pass_plane_words),
      .cand_need        (cand_need[lane]),
      .cand_miss        (cand_miss[lane]),
      .cand_parity      (cand_parity[lane]),
      .cand_frac        (cand_frac[lane]),
      .cand_weight      (cand_weight[lane]),
      .cand_word        (cand_word[lane]),
      .cand_byte        (cand_byte[lane])
    );
  end

  // fetch control
  logic [BANKS-1:0]                 rd_en;
  logic [BANKS-1:0][8:0]            rd_addr;
  logic [BANKS-1:0]                 rd_slot;
  logic [BANKS-1:0][LANES-1:0]      lane_slot;
  logic [BANKS-1:0][LANES-1:0][1:0] lane_byte;

  fetch_ctrl #(
    .LANES (LANES)
  ) u_fetch_ctrl (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .pass_start     (pass_start),
    .pass_half      (pass_half),
    .cand_valid     (cand_valid),
    .cand_need      (cand_need),
    .cand_word      (cand_word),
    .cand_byte      (cand_byte),
    .fetch_conflict (fetch_conflict),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_slot        (rd_slot),
    .lane_slot      (lane_slot),
    .lane_byte      (lane_byte)
  );

  // source banks, bank k holds samples of parity (x, y, z) = (k[0], k[1], k[2])
  logic [BANKS-1:0]                 source_rd_en;
  logic [BANKS-1:0][8:0]            source_rd_addr;
  logic [BANKS-1:0][31:0]           source_rd_data;
  logic [BANKS-1:0][LANES-1:0][7:0] bank_sample;

  bank_fetch #(
    .LANES (LANES)
  ) u_bank_fetch0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .rd_en       (rd_en[0]),
    .rd_addr     (rd_addr[0]),
    .rd_slot     (rd_slot[0]),
    .lane_slot   (lane_slot[0]),
    .lane_byte   (lane_byte[0]),
    .mem_rd_en   (source_rd_en[0]),
    .mem_rd_addr (source_rd_addr[0]),
    .mem_rd_data (source_rd_data[0]),
    .bank_sample (bank_sample[0])
  );

  sram_512x32 u_src_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[0]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data_even),
    .wr_mask   (4'hf),
    .rd_en     (source_rd_en[0]),
    .rd_addr   (source_rd_addr[0]),
    .rd_data   (source_rd_data[0])
  );

  bank_fetch #(
    .LANES (LANES)
  ) u_bank_fetch1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .rd_en       (rd_en[1]),
    .rd_addr     (rd_addr[1]),
    .rd_slot     (rd_slot[1]),
    .lane_slot   (lane_slot[1]),
    .lane_byte   (lane_byte[1]),
    .mem_rd_en   (source_rd_en[1]),
    .mem_rd_addr (source_rd_addr[1]),
    .mem_rd_data (source_rd_data[1]),
    .bank_sample (bank_sample[1])
  );

  sram_512x32 u_src_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[1]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data_odd),
    .wr_mask   (4'hf),
    .rd_en     (source_rd_en[1]),
    .rd_addr   (source_rd_addr[1]),
    .rd_data   (source_rd_data[1])
  );

  bank_fetch #(
    .LANES (LANES)
  ) u_bank_fetch2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .rd_en       (rd_en[2]),
    .rd_addr     (rd_addr[2]),
    .rd_slot     (rd_slot[2]),
    .lane_slot   (lane_slot[2]),
    .lane_byte   (lane_byte[2]),
    .mem_rd_en   (source_rd_en[2]),
    .mem_rd_addr (source_rd_addr[2]),
    .mem_rd_data (source_rd_data[2]),
    .bank_sample (bank_sample[2])
  );

  sram_512x32 u_src_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[2]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data_even),
    .wr_mask   (4'hf),
    .rd_en     (source_rd_en[2]),
    .rd_addr   (source_rd_addr[2]),
    .rd_data   (source_rd_data[2])
  );

  bank_fetch #(
    .LANES (LANES)
  ) u_bank_fetch3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .rd_en       (rd_en[3]),
    .rd_addr     (rd_addr[3]),
    .rd_slot     (rd_slot[3]),
    .lane_slot   (lane_slot[3]),
    .lane_byte   (lane_byte[3]),
    .mem_rd_en   (source_rd_en[3]),
    .mem_rd_addr (source_rd_addr[3]),
    .mem_rd_data (source_rd_data[3]),
    .bank_sample (bank_sample[3])
  );

  sram_512x32 u_src_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[3]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data_odd),
    .wr_mask   (4'hf),
    .rd_en     (source_rd_en[3]),
    .rd_addr   (source_rd_addr[3]),
    .rd_data   (source_rd_data[3])
  );

  bank_fetch #(
    .LANES (LANES)
  ) u_bank_fetch4 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .rd_en       (rd_en[4]),
    .rd_addr     (rd_addr[4]),
    .rd_slot     (rd_slot[4]),
    .lane_slot   (lane_slot[4]),
    .lane_byte   (lane_byte[4]),
    .mem_rd_en   (source_rd_en[4]),
    .mem_rd_addr (source_rd_addr[4]),
    .mem_rd_data (source_rd_data[4]),
    .bank_sample (bank_sample[4])
  );

  sram_512x32 u_src_bank4 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[4]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data_even),
    .wr_mask   (4'hf),
    .rd_en     (source_rd_en[4]),
    .rd_addr   (source_rd_addr[4]),
    .rd_data   (source_rd_data[4])
  );

  bank_fetch #(
    .LANES (LANES)
  ) u_bank_fetch5 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .rd_en       (rd_en[5]),
    .rd_addr     (rd_addr[5]),
    .rd_slot     (rd_slot[5]),
    .lane_slot   (lane_slot[5]),
    .lane_byte   (lane_byte[5]),
    .mem_rd_en   (source_rd_en[5]),
    .mem_rd_addr (source_rd_addr[5]),
    .mem_rd_data (source_rd_data[5]),
    .bank_sample (bank_sample[5])
  );

  sram_512x32 u_src_bank5 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[5]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data_odd),
    .wr_mask   (4'hf),
    .rd_en     (source_rd_en[5]),
    .rd_addr   (source_rd_addr[5]),
    .rd_data   (source_rd_data[5])
  );

  bank_fetch #(
    .LANES (LANES)
  ) u_bank_fetch6 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .rd_en       (rd_en[6]),
    .rd_addr     (rd_addr[6]),
    .rd_slot     (rd_slot[6]),
    .lane_slot   (lane_slot[6]),
    .lane_byte   (lane_byte[6]),
    .mem_rd_en   (source_rd_en[6]),
    .mem_rd_addr (source_rd_addr[6]),
    .mem_rd_data (source_rd_data[6]),
    .bank_sample (bank_sample[6])
  );

  sram_512x32 u_src_bank6 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[6]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data_even),
    .wr_mask   (4'hf),
    .rd_en     (source_rd_en[6]),
    .rd_addr   (source_rd_addr[6]),
    .rd_data   (source_rd_data[6])
  );

  bank_fetch #(
    .LANES (LANES)
  ) u_bank_fetch7 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .rd_en       (rd_en[7]),
    .rd_addr     (rd_addr[7]),
    .rd_slot     (rd_slot[7]),
    .lane_slot   (lane_slot[7]),
    .lane_byte   (lane_byte[7]),
    .mem_rd_en   (source_rd_en[7]),
    .mem_rd_addr (source_rd_addr[7]),
    .mem_rd_data (source_rd_data[7]),
    .bank_sample (bank_sample[7])
  );

  sram_512x32 u_src_bank7 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (bank_wr_en[7]),
    .wr_addr   (bank_wr_addr),
    .wr_data   (bank_wr_data_odd),
    .wr_mask   (4'hf),
    .rd_en     (source_rd_en[7]),
    .rd_addr   (source_rd_addr[7]),
    .rd_data   (source_rd_data[7])
  );

  // lanes
  logic [LANES-1:0]       update_valid;
  logic [LANES-1:0][15:0] update;
  logic [LANES-1:0][7:0]  update_weight;
  logic [LANES-1:0][8:0]  update_acc_addr;
  logic [LANES-1:0]       update_acc_bank;
  logic [LANES-1:0]       update_first;
  logic [LANES-1:0]       update_drain;
  logic [LANES-1:0]       update_write;
  logic [LANES-1:0]       lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS-1:0][7:0]        lane_bank_sample;
    logic                         lane_valid;
    logic [BANKS-1:0][7:0]        lane_corner;
    logic [2:0][FRAC_WIDTH-1:0]   lane_frac;
    logic [7:0]                   lane_weight;
    logic [8:0]                   lane_acc_addr;
    logic                         lane_acc_bank;
    logic                         lane_first;
    logic                         lane_drain;
    logic                         lane_write;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign lane_bank_sample[bank] = bank_sample[bank][lane];
    end

    corner_select u_corner_select (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .bank_sample   (lane_bank_sample),
      .tok_valid     (tok_valid[lane]),
      .tok_parity    (tok_parity[lane]),
      .tok_frac      (tok_frac[lane]),
      .tok_weight    (tok_weight[lane]),
      .tok_acc_addr  (tok_acc_addr[lane]),
      .tok_acc_bank  (tok_acc_bank[lane]),
      .tok_first     (tok_first[lane]),
      .tok_drain     (tok_drain[lane]),
      .tok_write     (tok_write[lane]),
      .lane_valid    (lane_valid),
      .lane_corner   (lane_corner),
      .lane_frac     (lane_frac),
      .lane_weight   (lane_weight),
      .lane_acc_addr (lane_acc_addr),
      .lane_acc_bank (lane_acc_bank),
      .lane_first    (lane_first),
      .lane_drain    (lane_drain),
      .lane_write    (lane_write)
    );

    interp_lane u_interp_lane (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .lane_corner   (lane_corner),
      .lane_valid    (lane_valid),
      .lane_frac     (lane_frac),
      .lane_weight   (lane_weight),
      .lane_acc_addr (lane_acc_addr),
      .lane_acc_bank (lane_acc_bank),
      .lane_first    (lane_first),
      .lane_drain    (lane_drain),
      .lane_write    (lane_write),
      .valid         (update_valid[lane]),
      .update        (update[lane]),
      .weight        (update_weight[lane]),
      .acc_addr      (update_acc_addr[lane]),
      .acc_bank      (update_acc_bank[lane]),
      .first         (update_first[lane]),
      .drain         (update_drain[lane]),
      .write         (update_write[lane]),
      .busy          (lane_busy[lane])
    );
  end

  // accumulation banks, A0 holds even i and A1 odd i
  logic [1:0]             acc_wr_en;
  logic [1:0][8:0]        acc_wr_addr;
  logic [1:0][31:0]       acc_wr_data;
  logic [1:0][3:0]        acc_wr_mask;
  logic [1:0]             acc_rd_en;
  logic [1:0][8:0]        acc_rd_addr;
  logic [1:0][31:0]       acc_rd_data;
  logic [LANES-1:0]       sum_valid;
  logic [LANES-1:0][19:0] sum;
  logic [LANES-1:0][11:0] wsum;
  logic                   accumulator_busy;

  accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .valid       (update_valid),
    .update      (update),
    .weight      (update_weight),
    .acc_addr    (update_acc_addr),
    .acc_bank    (update_acc_bank),
    .first       (update_first),
    .drain       (update_drain),
    .write       (update_write),
    .acc_wr_en   (acc_wr_en),
    .acc_wr_addr (acc_wr_addr),
    .acc_wr_data (acc_wr_data),
    .acc_wr_mask (acc_wr_mask),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_addr (acc_rd_addr),
    .acc_rd_data (acc_rd_data),
    .sum_valid   (sum_valid),
    .sum         (sum),
    .wsum        (wsum),
    .busy        (accumulator_busy)
  );

  sram_512x32 u_acc_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (acc_wr_en[0]),
    .wr_addr   (acc_wr_addr[0]),
    .wr_data   (acc_wr_data[0]),
    .wr_mask   (acc_wr_mask[0]),
    .rd_en     (acc_rd_en[0]),
    .rd_addr   (acc_rd_addr[0]),
    .rd_data   (acc_rd_data[0])
  );

  sram_512x32 u_acc_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (acc_wr_en[1]),
    .wr_addr   (acc_wr_addr[1]),
    .wr_data   (acc_wr_data[1]),
    .wr_mask   (acc_wr_mask[1]),
    .rd_en     (acc_rd_en[1]),
    .rd_addr   (acc_rd_addr[1]),
    .rd_data   (acc_rd_data[1])
  );

  // normalizers and output
  logic [LANES-1:0]      voxel_valid;
  logic [LANES-1:0][7:0] voxel;
  logic [LANES-1:0]      normalizer_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_normalizer
    normalizer u_normalizer (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .sum_valid   (sum_valid[lane]),
      .sum         (sum[lane]),
      .wsum        (wsum[lane]),
      .background  (cfg_background),
      .voxel_valid (voxel_valid[lane]),
      .voxel       (voxel[lane]),
      .busy        (normalizer_busy[lane])
    );
  end

  output_packer #(
    .LANES (LANES)
  ) u_output_packer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .voxel_valid      (voxel_valid),
    .voxel            (voxel),
    .lane_busy        (lane_busy),
    .accumulator_busy (accumulator_busy),
    .normalizer_busy  (normalizer_busy),
    .vox_valid        (vox_valid),
    .vox_ready        (vox_ready),
    .vox_data         (vox_data),
    .out_space_ok     (out_space_ok),
    .out_idle         (out_idle)
  );

endmodule
