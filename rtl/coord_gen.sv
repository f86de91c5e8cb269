module coord_gen
  import compounder_pkg::*;
#(
  parameter int LANES = 2,
  parameter int LANE = 0
) (
  input  logic                                   clk,
  input  logic                                   scan_en,

  // walk control from the sequencer
  input  logic                                   pipe_enable,
  input  logic                                   walk_load,
  input  logic                                   walk_offset,
  input  logic                                   walk_row_end,
  input  logic                                   walk_plane_end,

  // pass parameters
  input  logic [2:0][COORD_WIDTH-1:0]            pass_origin,
  input  logic [2:0][15:0]                       pass_step_i,
  input  logic [2:0][DELTA_WIDTH-1:0]            pass_step_row,
  input  logic [2:0][DELTA_WIDTH-1:0]            pass_step_plane,
  input  logic [2:0][FOOTPRINT_WIDTH-1:0]        pass_fp_low,
  input  logic [2:0][FOOTPRINT_WIDTH:0]          pass_fp_high,
  input  logic [2:0][10:0]                       pass_src_high,
  input  logic [7:0]                             pass_weight,
  input  logic                                   pass_read_only,
  input  logic [2:0]                             pass_row_words,
  input  logic [6:0]                             pass_plane_words,

  // issue stage
  output logic                                   cand_need,
  output logic                                   cand_miss,
  output logic [2:0]                             cand_parity,
  output logic [2:0][FRAC_WIDTH-1:0]             cand_frac,
  output logic [7:0]                             cand_weight,
  output logic [BANKS-1:0][7:0]                  cand_word,
  output logic [BANKS-1:0][1:0]                  cand_byte
);

  localparam int LANE_SHIFT = (LANES == 2) ? 1 : 0;

  logic pipe_clk;

  // every stage holds while the issue stage stalls
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // walk register: the exact source coordinate of this lane's voxel
  logic [2:0][COORD_WIDTH-1:0] coord;
  logic [2:0][COORD_WIDTH-1:0] coord_next;
  logic [2:0][COORD_WIDTH-1:0] coord_add;
  logic [2:0][COORD_WIDTH-1:0] step_lanes;
  logic [2:0][COORD_WIDTH-1:0] step_lane_offset;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      step_lanes[axis] = COORD_WIDTH'(signed'(pass_step_i[axis])) << LANE_SHIFT;
      step_lane_offset[axis] = (LANE == 0) ? '0 : COORD_WIDTH'(signed'(pass_step_i[axis]));
      if (walk_offset) begin
        coord_add[axis] = step_lane_offset[axis];
      end else if (walk_plane_end) begin
        coord_add[axis] = COORD_WIDTH'(signed'(pass_step_plane[axis]));
      end else if (walk_row_end) begin
        coord_add[axis] = COORD_WIDTH'(signed'(pass_step_row[axis]));
      end else begin
        coord_add[axis] = step_lanes[axis];
      end
      if (walk_load) begin
        coord_next[axis] = pass_origin[axis];
      end else begin
        coord_next[axis] = coord[axis] + coord_add[axis];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    coord <= coord_next;
  end

  // stage 1: base corner, fractions, source and footprint tests
  logic [2:0][BASE_WIDTH-1:0] base;
  logic [2:0][FOOTPRINT_WIDTH:0] base_wide;
  logic [2:0][FOOTPRINT_WIDTH:0] low_wide;
  logic [2:0][BASE_WIDTH-1:0] source_high;
  logic [2:0]                 in_source;
  logic [2:0]                 in_footprint;
  logic [2:0][4:0]            delta;
  logic                       voxel_in_source;
  logic                       voxel_in_footprint;
  logic                       voxel_used;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      base[axis] = coord[axis][COORD_WIDTH-1:14];
      base_wide[axis] = (FOOTPRINT_WIDTH + 1)'(signed'(base[axis]));
      low_wide[axis] = (FOOTPRINT_WIDTH + 1)'(signed'(pass_fp_low[axis]));
      source_high[axis] = BASE_WIDTH'(signed'(pass_src_high[axis]));
      in_source[axis] = !base[axis][BASE_WIDTH-1] && (signed'(base[axis]) <= signed'(source_high[axis]));
      in_footprint[axis] = (signed'(base_wide[axis]) >= signed'(low_wide[axis])) && (signed'(base_wide[axis]) <= signed'(pass_fp_high[axis]));
      delta[axis] = base[axis][4:0] - pass_fp_low[axis][4:0];
    end
  end

  assign voxel_in_source = &in_source;
  assign voxel_in_footprint = &in_footprint;
  assign voxel_used = voxel_in_source && voxel_in_footprint && !pass_read_only;

  logic                       s1_need;
  logic                       s1_miss;
  logic [2:0]                 s1_parity;
  logic [2:0][FRAC_WIDTH-1:0] s1_frac;
  logic [7:0]                 s1_weight;
  logic [2:0][4:0]            s1_delta;

  always_ff @(posedge pipe_clk) begin
    s1_need <= voxel_used && (pass_weight != 8'd0);
    s1_miss <= voxel_in_source && !voxel_in_footprint && !pass_read_only;
    s1_weight <= voxel_used ? pass_weight : 8'd0;
    s1_delta <= delta;
    for (int axis = 0; axis < 3; axis++) begin
      s1_parity[axis] <= base[axis][0];
      s1_frac[axis] <= coord[axis][13:4];
    end
  end

  // stage 2: local indices for even and odd banks, row and plane offsets
  logic [1:0][3:0] local_x;
  logic [1:0][3:0] local_y;
  logic [1:0][3:0] local_z;

  always_comb begin
    local_x[0] = s1_delta[0][4:1] + 4'(s1_delta[0][0]);
    local_x[1] = s1_delta[0][4:1];
    local_y[0] = s1_delta[1][4:1] + 4'(s1_delta[1][0]);
    local_y[1] = s1_delta[1][4:1];
    local_z[0] = s1_delta[2][4:1] + 4'(s1_delta[2][0]);
    local_z[1] = s1_delta[2][4:1];
  end

  logic                       s2_need;
  logic                       s2_miss;
  logic [2:0]                 s2_parity;
  logic [2:0][FRAC_WIDTH-1:0] s2_frac;
  logic [7:0]                 s2_weight;
  logic [1:0][7:0]            s2_plane_offset;
  logic [1:0][5:0]            s2_row_offset;
  logic [1:0][1:0]            s2_x_word;
  logic [1:0][1:0]            s2_x_byte;

  always_ff @(posedge pipe_clk) begin
    s2_need <= s1_need;
    s2_miss <= s1_miss;
    s2_parity <= s1_parity;
    s2_frac <= s1_frac;
    s2_weight <= s1_weight;
    for (int side = 0; side < 2; side++) begin
      s2_plane_offset[side] <= 8'(local_z[side] * pass_plane_words);
      s2_row_offset[side] <= 6'(local_y[side] * pass_row_words);
      s2_x_word[side] <= local_x[side][3:2];
      s2_x_byte[side] <= local_x[side][1:0];
    end
  end

  // stage 3: word address in each bank
  logic [BANKS-1:0][7:0] word;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      word[bank] = s2_plane_offset[bank / 4] + 8'(s2_row_offset[(bank / 2) % 2]) + 8'(s2_x_word[bank % 2]);
    end
  end

  logic            s3_need;
  logic            s3_miss;
  logic [1:0][1:0] s3_x_byte;

  always_ff @(posedge pipe_clk) begin
    s3_need <= s2_need;
    s3_miss <= s2_miss;
    cand_parity <= s2_parity;
    cand_frac <= s2_frac;
    cand_weight <= s2_weight;
    cand_word <= word;
    s3_x_byte <= s2_x_byte;
  end

  assign cand_need = s3_need;
  assign cand_miss = s3_miss;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      cand_byte[bank] = s3_x_byte[bank % 2];
    end
  end

endmodule
