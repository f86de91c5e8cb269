module sequencer
  import compounder_pkg::*;
#(
  parameter int LANES = 2,
  parameter int END_WAIT = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // register table
  input  logic [3:0]                             cfg_tiles_i_m1,
  input  logic [3:0]                             cfg_tiles_j_m1,
  input  logic [4:0]                             cfg_tiles_k_m1,
  input  logic [7:0]                             cfg_angle_enable,
  input  logic [7:0][2:0][23:0]                  cfg_origin,
  input  logic [7:0][2:0][2:0][15:0]             cfg_step,
  input  logic [7:0][2:0][7:0]                   cfg_offset,
  input  logic [7:0][1:0]                        cfg_size_x_m1,
  input  logic [7:0][3:0]                        cfg_size_y_m1,
  input  logic [7:0][3:0]                        cfg_size_z_m1,
  input  logic [7:0][2:0][9:0]                   cfg_source_size,
  input  logic [7:0][7:0]                        cfg_weight,
  input  logic                                   frame_start,
  input  logic                                   frame_continuous,
  output logic                                   frame_busy,
  output logic                                   frame_done,
  output logic [LANES-1:0]                       miss_count_inc,

  // loader
  output logic                                   load_start,
  output logic                                   load_half,
  output logic [1:0]                             load_size_x_m1,
  output logic [3:0]                             load_size_y_m1,
  output logic [3:0]                             load_size_z_m1,
  input  logic                                   load_busy,

  // output packer
  input  logic                                   out_space_ok,
  input  logic                                   out_idle,

  // coordinate generators
  output logic                                   pipe_enable,
  output logic                                   walk_load,
  output logic                                   walk_offset,
  output logic                                   walk_row_end,
  output logic                                   walk_plane_end,
  output logic [2:0][COORD_WIDTH-1:0]            pass_origin,
  output logic [2:0][15:0]                       pass_step_i,
  output logic [2:0][DELTA_WIDTH-1:0]            pass_step_row,
  output logic [2:0][DELTA_WIDTH-1:0]            pass_step_plane,
  output logic [2:0][FOOTPRINT_WIDTH-1:0]        pass_fp_low,
  output logic [2:0][FOOTPRINT_WIDTH:0]          pass_fp_high,
  output logic [2:0][10:0]                       pass_src_high,
  output logic [7:0]                             pass_weight,
  output logic                                   pass_read_only,
  output logic [2:0]                             pass_row_words,
  output logic [6:0]                             pass_plane_words,
  input  logic [LANES-1:0]                       cand_miss,
  input  logic [LANES-1:0][2:0]                  cand_parity,
  input  logic [LANES-1:0][2:0][FRAC_WIDTH-1:0]  cand_frac,
  input  logic [LANES-1:0][7:0]                  cand_weight,

  // fetch control
  output logic                                   pass_start,
  output logic                                   pass_half,
  output logic                                   cand_valid,
  input  logic                                   fetch_conflict,

  // token per lane, three cycles after issue
  output logic [LANES-1:0]                       tok_valid,
  output logic [LANES-1:0][2:0]                  tok_parity,
  output logic [LANES-1:0][2:0][FRAC_WIDTH-1:0]  tok_frac,
  output logic [LANES-1:0][7:0]                  tok_weight,
  output logic [LANES-1:0][8:0]                  tok_acc_addr,
  output logic [LANES-1:0]                       tok_acc_bank,
  output logic [LANES-1:0]                       tok_first,
  output logic [LANES-1:0]                       tok_drain,
  output logic [LANES-1:0]                       tok_write
);

  localparam logic [3:0] LAST_I = 4'(TILE_I - LANES);
  localparam logic [2:0] LAST_J = 3'(TILE_J - 1);
  localparam logic [2:0] LAST_K = 3'(TILE_K - 1);
  localparam int COUNT_WIDTH = $clog2(END_WAIT + 1);

  localparam logic [1:0] LOAD_IDLE = 2'd0;
  localparam logic [1:0] LOAD_SENT = 2'd1;
  localparam logic [1:0] LOAD_BUSY = 2'd2;
  localparam logic [1:0] LOAD_DONE = 2'd3;

  // next pass: tile, angle and flags
  logic       next_valid;
  logic       next_read_only;
  logic       next_first;
  logic       next_drain;
  logic       next_half;
  logic [3:0] next_tile_i;
  logic [3:0] next_tile_j;
  logic [4:0] next_tile_k;
  logic [2:0] next_angle;
  logic       next_ready;
  logic [1:0] load_state;

  // angle order
  logic [7:0] later_angles;
  logic [2:0] later_angle;
  logic [2:0] first_angle;
  logic       has_later_angle;
  logic       last_tile;

  always_comb begin
    later_angles = cfg_angle_enable & ~((8'd2 << next_angle) - 8'd1);
    has_later_angle = |later_angles;
    later_angle = 3'd0;
    first_angle = 3'd0;
    for (int angle = 7; angle >= 0; angle--) begin
      if (later_angles[angle]) begin
        later_angle = 3'(angle);
      end
      if (cfg_angle_enable[angle]) begin
        first_angle = 3'(angle);
      end
    end
  end

  assign last_tile = (next_tile_i == cfg_tiles_i_m1) && (next_tile_j == cfg_tiles_j_m1) && (next_tile_k == cfg_tiles_k_m1);

  // frame control
  logic                   start_frame;
  logic                   frame_tail;
  logic                   frame_end;
  logic [COUNT_WIDTH-1:0] end_count;
  logic                   switch_pass;
  logic                   pipe_empty;
  logic [3:0]             token_valid;

  assign frame_tail = frame_busy && !next_valid && pipe_empty && (token_valid == 4'd0);
  assign frame_end = frame_tail && (end_count == COUNT_WIDTH'(END_WAIT)) && out_idle;
  assign start_frame = (frame_start && !frame_busy && (cfg_angle_enable != 8'd0)) || (frame_end && frame_continuous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_busy <= 1'b0;
      frame_done <= 1'b0;
      end_count <= '0;
    end else begin
      frame_done <= frame_end;
      if (start_frame) begin
        frame_busy <= 1'b1;
      end else if (frame_end) begin
        frame_busy <= 1'b0;
      end
      if (!frame_tail) begin
        end_count <= '0;
      end else if (end_count != COUNT_WIDTH'(END_WAIT)) begin
        end_count <= end_count + COUNT_WIDTH'(1);
      end
    end
  end

  // pass order: angles of a tile, then the next tile, then the read-only pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_read_only <= 1'b0;
      next_first <= 1'b0;
      next_drain <= 1'b0;
      next_half <= 1'b0;
      next_tile_i <= '0;
      next_tile_j <= '0;
      next_tile_k <= '0;
      next_angle <= '0;
    end else if (start_frame) begin
      next_valid <= 1'b1;
      next_read_only <= 1'b0;
      next_first <= 1'b1;
      next_drain <= 1'b0;
      next_half <= 1'b0;
      next_tile_i <= '0;
      next_tile_j <= '0;
      next_tile_k <= '0;
      next_angle <= first_angle;
    end else if (switch_pass) begin
      if (next_read_only) begin
        next_valid <= 1'b0;
      end else if (has_later_angle) begin
        next_half <= !next_half;
        next_angle <= later_angle;
        next_first <= 1'b0;
        next_drain <= 1'b0;
      end else if (last_tile) begin
        next_half <= !next_half;
        next_read_only <= 1'b1;
        next_first <= 1'b0;
        next_drain <= 1'b1;
      end else begin
        next_half <= !next_half;
        next_angle <= first_angle;
        next_first <= 1'b1;
        next_drain <= 1'b1;
        if (next_tile_i != cfg_tiles_i_m1) begin
          next_tile_i <= next_tile_i + 4'd1;
        end else begin
          next_tile_i <= '0;
          if (next_tile_j != cfg_tiles_j_m1) begin
            next_tile_j <= next_tile_j + 4'd1;
          end else begin
            next_tile_j <= '0;
            next_tile_k <= next_tile_k + 5'd1;
          end
        end
      end
    end
  end

  // results of the serial unit for the next pass
  logic [2:0][COORD_WIDTH-1:0]       next_origin;
  logic [2:0][DELTA_WIDTH-1:0]       next_step_row;
  logic [2:0][DELTA_WIDTH-1:0]       next_step_plane;
  logic [2:0][FOOTPRINT_WIDTH-1:0]   next_fp_low;
  logic [2:0][FOOTPRINT_WIDTH:0]     next_fp_high;

  // footprint origin F and its last base corner F + S - 2
  logic [2:0][FOOTPRINT_WIDTH-1:0]   fp_sum;
  logic [2:0][FOOTPRINT_WIDTH-1:0]   fp_low;
  logic [2:0][4:0]                   fp_span;
  logic [2:0][FOOTPRINT_WIDTH:0]     fp_high;
  logic [2:0][10:0]                  src_high;
  logic [2:0]                        row_words;
  logic [4:0]                        plane_rows;

  always_comb begin
    fp_span[0] = {cfg_size_x_m1[next_angle], 3'b110};
    fp_span[1] = {cfg_size_y_m1[next_angle], 1'b0};
    fp_span[2] = {cfg_size_z_m1[next_angle], 1'b0};
    for (int axis = 0; axis < 3; axis++) begin
      fp_sum[axis] = FOOTPRINT_WIDTH'(signed'(next_origin[axis][COORD_WIDTH-1:14])) + FOOTPRINT_WIDTH'(signed'(cfg_offset[next_angle][axis]));
      fp_low[axis] = {fp_sum[axis][FOOTPRINT_WIDTH-1:1], 1'b0};
      fp_high[axis] = (FOOTPRINT_WIDTH + 1)'(signed'(next_fp_low[axis])) + (FOOTPRINT_WIDTH + 1)'(fp_span[axis]);
      src_high[axis] = 11'(cfg_source_size[next_angle][axis]) - 11'd2;
    end
    row_words = 3'(cfg_size_x_m1[next_angle]) + 3'd1;
    plane_rows = 5'(cfg_size_y_m1[next_angle]) + 5'd1;
  end

  // serial shift-add unit: tile origin s(T) and the walk's row and plane steps
  logic       unit_active;
  logic       unit_load;
  logic [1:0] unit_axis;
  logic [1:0] unit_value;
  logic [1:0] unit_term;
  logic [3:0] unit_bit;
  logic       unit_go;
  logic       unit_clk;
  logic [1:0] unit_finish;

  logic [COORD_WIDTH-1:0]            accumulator;
  logic [COORD_WIDTH-1:0]            multiplicand;
  logic [9:0]                        multiplier;
  logic [COORD_WIDTH-1:0]            accumulator_sum;
  logic [COORD_WIDTH-1:0]            term_step;
  logic [COORD_WIDTH-1:0]            term_base;
  logic [9:0]                        term_multiplier;
  logic                              unit_last_bit;
  logic                              unit_last_term;
  logic                              unit_last;

  assign unit_go = frame_busy && next_valid && !next_read_only && !next_ready && !unit_active;
  assign unit_last_bit = unit_bit == 4'd9;
  assign unit_last_term = unit_last_bit && (unit_term == 2'd2);
  assign unit_last = unit_last_term && (unit_value == 2'd2) && (unit_axis == 2'd2);

  // operands of the term: selects written out, so no index passes the end
  logic [2:0][15:0] term_steps;
  logic [15:0]      step_word;
  logic [23:0]      origin_word;

  always_comb begin
    case (unit_term)
      2'd0: term_steps = cfg_step[next_angle][0];
      2'd1: term_steps = cfg_step[next_angle][1];
      default: term_steps = cfg_step[next_angle][2];
    endcase
    case (unit_axis)
      2'd0: step_word = term_steps[0];
      2'd1: step_word = term_steps[1];
      default: step_word = term_steps[2];
    endcase
    case (unit_axis)
      2'd0: origin_word = cfg_origin[next_angle][0];
      2'd1: origin_word = cfg_origin[next_angle][1];
      default: origin_word = cfg_origin[next_angle][2];
    endcase
  end

  // value 0: s(T); value 1: change at a row end; value 2: change at a plane end
  always_comb begin
    term_step = COORD_WIDTH'(signed'(step_word));
    term_base = '0;
    term_multiplier = '0;
    case (unit_value)
      2'd0: begin
        term_base = COORD_WIDTH'(signed'(origin_word));
        case (unit_term)
          2'd0: term_multiplier = 10'({next_tile_i, 4'b0000});
          2'd1: term_multiplier = 10'({next_tile_j, 3'b000});
          default: term_multiplier = 10'({next_tile_k, 3'b000});
        endcase
      end
      2'd1: begin
        case (unit_term)
          2'd0: term_multiplier = 10'(LANES - TILE_I);
          2'd1: term_multiplier = 10'd1;
          default: term_multiplier = 10'd0;
        endcase
      end
      default: begin
        case (unit_term)
          2'd0: term_multiplier = 10'(LANES - TILE_I);
          2'd1: term_multiplier = 10'(1 - TILE_J);
          default: term_multiplier = 10'd1;
        endcase
      end
    endcase
  end

  // the multiplier's top bit has negative weight
  always_comb begin
    if (!multiplier[0]) begin
      accumulator_sum = accumulator;
    end else if (unit_last_bit) begin
      accumulator_sum = accumulator - multiplicand;
    end else begin
      accumulator_sum = accumulator + multiplicand;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_active <= 1'b0;
      unit_load <= 1'b0;
      unit_axis <= '0;
      unit_value <= '0;
      unit_term <= '0;
      unit_bit <= '0;
      unit_finish <= '0;
      next_ready <= 1'b0;
    end else if (start_frame || switch_pass) begin
      next_ready <= 1'b0;
    end else if (unit_go) begin
      unit_active <= 1'b1;
      unit_load <= 1'b1;
      unit_axis <= '0;
      unit_value <= '0;
      unit_term <= '0;
    end else if (unit_active) begin
      if (unit_finish == 2'd1) begin
        unit_finish <= 2'd2;
      end else if (unit_finish == 2'd2) begin
        unit_finish <= '0;
        unit_active <= 1'b0;
        next_ready <= 1'b1;
      end else if (unit_load) begin
        unit_load <= 1'b0;
        unit_bit <= '0;
      end else if (!unit_last_bit) begin
        unit_bit <= unit_bit + 4'd1;
      end else begin
        unit_load <= 1'b1;
        if (unit_term != 2'd2) begin
          unit_term <= unit_term + 2'd1;
        end else begin
          unit_term <= '0;
          if (unit_value != 2'd2) begin
            unit_value <= unit_value + 2'd1;
          end else begin
            unit_value <= '0;
            unit_axis <= (unit_axis == 2'd2) ? 2'd0 : unit_axis + 2'd1;
          end
        end
        if (unit_last) begin
          unit_load <= 1'b0;
          unit_finish <= 2'd1;
        end
      end
    end
  end

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (unit_load) begin
      multiplicand <= term_step;
      multiplier <= term_multiplier;
      if (unit_term == 2'd0) begin
        accumulator <= term_base;
      end
    end else begin
      accumulator <= accumulator_sum;
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
    if (unit_finish == 2'd1) begin
      next_fp_low <= fp_low;
    end
    if (unit_finish == 2'd2) begin
      next_fp_high <= fp_high;
    end
    if (!unit_load && (unit_finish == 2'd0) && unit_last_term) begin
      case (unit_value)
        2'd0: next_origin[unit_axis] <= accumulator_sum;
        2'd1: next_step_row[unit_axis] <= accumulator_sum[DELTA_WIDTH-1:0];
        default: next_step_plane[unit_axis] <= accumulator_sum[DELTA_WIDTH-1:0];
      endcase
    end
  end

  // footprint load of the next pass into the half that no pass reads
  logic load_go;

  assign load_go = frame_busy && next_valid && !next_read_only && (load_state == LOAD_IDLE) && !load_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_start <= 1'b0;
      load_half <= 1'b0;
      load_size_x_m1 <= '0;
      load_size_y_m1 <= '0;
      load_size_z_m1 <= '0;
    end else begin
      load_start <= load_go;
      if (load_go) begin
        load_half <= next_half;
        load_size_x_m1 <= cfg_size_x_m1[next_angle];
        load_size_y_m1 <= cfg_size_y_m1[next_angle];
        load_size_z_m1 <= cfg_size_z_m1[next_angle];
      end
      if (start_frame || switch_pass) begin
        load_state <= LOAD_IDLE;
      end else if (load_go) begin
        load_state <= LOAD_SENT;
      end else if ((load_state == LOAD_SENT) && load_busy) begin
        load_state <= LOAD_BUSY;
      end else if ((load_state == LOAD_BUSY) && !load_busy) begin
        load_state <= LOAD_DONE;
      end
    end
  end

  // pass start: footprint loaded, origin computed, previous pass fully issued
  logic walk_valid;
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic init_offset;

  assign pipe_empty = !init_offset && !walk_valid && !s1_valid && !s2_valid && !s3_valid;
  assign switch_pass = frame_busy && next_valid && (next_read_only || (next_ready && (load_state == LOAD_DONE))) && pipe_empty;

  // parameters of the running pass
  logic                              cur_read_only;
  logic                              cur_first;
  logic                              cur_drain;
  logic                              cur_half;
  logic [2:0][15:0]                  cur_step_i;
  logic [2:0][DELTA_WIDTH-1:0]       cur_step_row;
  logic [2:0][DELTA_WIDTH-1:0]       cur_step_plane;
  logic [2:0][FOOTPRINT_WIDTH-1:0]   cur_fp_low;
  logic [2:0][FOOTPRINT_WIDTH:0]     cur_fp_high;
  logic [2:0][10:0]                  cur_src_high;
  logic [7:0]                        cur_weight;
  logic [2:0]                        cur_row_words;
  logic [6:0]                        cur_plane_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_read_only <= 1'b0;
      cur_first <= 1'b0;
      cur_drain <= 1'b0;
      cur_half <= 1'b0;
    end else if (switch_pass) begin
      cur_read_only <= next_read_only;
      cur_first <= next_first;
      cur_drain <= next_drain;
      cur_half <= next_half;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_pass) begin
      cur_step_row <= next_step_row;
      cur_step_plane <= next_step_plane;
      cur_fp_low <= next_fp_low;
      cur_fp_high <= next_fp_high;
      cur_src_high <= src_high;
      cur_weight <= next_read_only ? 8'd0 : cfg_weight[next_angle];
      cur_row_words <= row_words;
      cur_plane_words <= 7'(row_words * plane_rows);
      for (int axis = 0; axis < 3; axis++) begin
        cur_step_i[axis] <= cfg_step[next_angle][0][axis];
      end
    end
  end

  assign pass_origin = next_origin;
  assign pass_step_i = cur_step_i;
  assign pass_step_row = cur_step_row;
  assign pass_step_plane = cur_step_plane;
  assign pass_fp_low = cur_fp_low;
  assign pass_fp_high = cur_fp_high;
  assign pass_src_high = cur_src_high;
  assign pass_weight = cur_weight;
  assign pass_read_only = cur_read_only;
  assign pass_row_words = cur_row_words;
  assign pass_plane_words = cur_plane_words;
  assign pass_start = switch_pass;
  assign pass_half = cur_half;

  // pair walk and issue
  logic [3:0] walk_i;
  logic [2:0] walk_j;
  logic [2:0] walk_k;
  logic [3:0] walk_i_next;
  logic [2:0] walk_j_next;
  logic [2:0] walk_k_next;
  logic       row_end;
  logic       plane_end;
  logic       walk_last;
  logic       stall;
  logic       advance;
  logic       issue;
  logic [9:0] issue_count;

  assign walk_last = plane_end && (walk_k == LAST_K);

  // the end flags are registered with the counters, ahead of the walk adders
  always_comb begin
    walk_i_next = walk_i;
    walk_j_next = walk_j;
    walk_k_next = walk_k;
    if (switch_pass) begin
      walk_i_next = '0;
      walk_j_next = '0;
      walk_k_next = '0;
    end else if (advance && walk_valid) begin
      walk_i_next = row_end ? 4'd0 : walk_i + 4'(LANES);
      if (plane_end) begin
        walk_j_next = '0;
        walk_k_next = walk_k + 3'd1;
      end else if (row_end) begin
        walk_j_next = walk_j + 3'd1;
      end
    end
  end

  // drain tokens wait for room in the output FIFO
  assign stall = s3_valid && (fetch_conflict || (cur_drain && !out_space_ok));
  assign advance = !stall;
  assign issue = s3_valid && !stall;

  assign pipe_enable = switch_pass || init_offset || (advance && (walk_valid || s1_valid || s2_valid || s3_valid));
  assign walk_load = switch_pass;
  assign walk_offset = init_offset;
  assign walk_row_end = row_end;
  assign walk_plane_end = plane_end;
  assign cand_valid = s3_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_offset <= 1'b0;
      walk_valid <= 1'b0;
      walk_i <= '0;
      walk_j <= '0;
      walk_k <= '0;
      row_end <= 1'b0;
      plane_end <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      issue_count <= '0;
    end else begin
      init_offset <= switch_pass;
      if (init_offset) begin
        walk_valid <= 1'b1;
      end else if (advance && walk_last) begin
        walk_valid <= 1'b0;
      end
      walk_i <= walk_i_next;
      walk_j <= walk_j_next;
      walk_k <= walk_k_next;
      row_end <= walk_i_next == LAST_I;
      plane_end <= (walk_i_next == LAST_I) && (walk_j_next == LAST_J);
      if (advance) begin
        s1_valid <= walk_valid;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
      end
      if (switch_pass) begin
        issue_count <= '0;
      end else if (issue) begin
        issue_count <= issue_count + 10'd1;
      end
    end
  end

  // token delay: issue register, then edges 1 to 3
  logic [3:0][LANES-1:0][2:0]                 token_parity;
  logic [3:0][LANES-1:0][2:0][FRAC_WIDTH-1:0] token_frac;
  logic [3:0][LANES-1:0][7:0]                 token_weight;
  logic [3:0][8:0]                            token_acc_addr;
  logic [3:0]                                 token_acc_odd;
  logic [3:0]                                 token_first;
  logic [3:0]                                 token_drain;
  logic [3:0]                                 token_write;
  logic [8:0]                                 issue_acc_addr;
  logic                                       issue_acc_odd;

  if (LANES == 1) begin : g_one_lane
    assign issue_acc_addr = issue_count[9:1];
    assign issue_acc_odd = issue_count[0];
  end else begin : g_two_lanes
    assign issue_acc_addr = issue_count[8:0];
    assign issue_acc_odd = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      miss_count_inc <= '0;
    end else begin
      token_valid <= {token_valid[2:0], issue};
      miss_count_inc <= issue ? cand_miss : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      token_parity[0] <= cand_parity;
      token_frac[0] <= cand_frac;
      token_weight[0] <= cand_weight;
      token_acc_addr[0] <= issue_acc_addr;
      token_acc_odd[0] <= issue_acc_odd;
      token_first[0] <= cur_first;
      token_drain[0] <= cur_drain;
      token_write[0] <= !cur_read_only;
    end
    for (int stage = 1; stage < 4; stage++) begin
      if (token_valid[stage-1]) begin
        token_parity[stage] <= token_parity[stage-1];
        token_frac[stage] <= token_frac[stage-1];
        token_weight[stage] <= token_weight[stage-1];
        token_acc_addr[stage] <= token_acc_addr[stage-1];
        token_acc_odd[stage] <= token_acc_odd[stage-1];
        token_first[stage] <= token_first[stage-1];
        token_drain[stage] <= token_drain[stage-1];
        token_write[stage] <= token_write[stage-1];
      end
    end
  end

  // lane 1 takes the odd voxel of a pair; one lane alternates by i parity
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tok_valid[lane] = token_valid[3];
      tok_parity[lane] = token_parity[3][lane];
      tok_frac[lane] = token_frac[3][lane];
      tok_weight[lane] = token_weight[3][lane];
      tok_acc_addr[lane] = token_acc_addr[3];
      tok_acc_bank[lane] = (LANES == 1) ? token_acc_odd[3] : 1'(lane);
      tok_first[lane] = token_first[3];
      tok_drain[lane] = token_drain[3];
      tok_write[lane] = token_write[3];
    end
  end

endmodule
