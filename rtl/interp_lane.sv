module interp_lane (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0][7:0] lane_corner,
  input  logic            lane_valid,
  input  logic [2:0][9:0] lane_frac,
  input  logic [7:0]      lane_weight,
  input  logic [8:0]      lane_acc_addr,
  input  logic            lane_acc_bank,
  input  logic            lane_first,
  input  logic            lane_drain,
  input  logic            lane_write,

  output logic            valid,
  output logic [15:0]     update,
  output logic [7:0]      weight,
  output logic [8:0]      acc_addr,
  output logic            acc_bank,
  output logic            first,
  output logic            drain,
  output logic            write,
  output logic            busy
);

  logic [3:0][7:0] x_result;
  logic [1:0][7:0] y_result;
  logic [7:0]      z_result;
  logic [9:0]      frac_y;
  logic [1:0][9:0] frac_z;
  logic [2:0][7:0] weight_pipe;

  // x, then y, then z
  for (genvar n = 0; n < 4; n++) begin : g_x
    lerp u_lerp (
      .clk      (clk),
      .sample0  (lane_corner[2 * n]),
      .sample1  (lane_corner[2 * n + 1]),
      .fraction (lane_frac[0]),
      .result   (x_result[n])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : g_y
    lerp u_lerp (
      .clk      (clk),
      .sample0  (x_result[2 * n]),
      .sample1  (x_result[2 * n + 1]),
      .fraction (frac_y),
      .result   (y_result[n])
    );
  end

  lerp u_lerp_z (
    .clk      (clk),
    .sample0  (y_result[0]),
    .sample1  (y_result[1]),
    .fraction (frac_z[1]),
    .result   (z_result)
  );

  always_ff @(posedge clk) begin
    frac_y <= lane_frac[1];
    frac_z[0] <= lane_frac[2];
    frac_z[1] <= frac_z[0];
    weight_pipe[0] <= lane_weight;
    weight_pipe[1] <= weight_pipe[0];
    weight_pipe[2] <= weight_pipe[1];
  end

  // weight multiply
  always_ff @(posedge clk) begin
    update <= z_result * weight_pipe[2];
    weight <= weight_pipe[2];
  end

  // the token leaves after one stage, three cycles ahead of its update, so that the accumulator's read word
  // arrives together with the update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    acc_addr <= lane_acc_addr;
    acc_bank <= lane_acc_bank;
    first <= lane_first;
    drain <= lane_drain;
    write <= lane_write;
  end

  assign busy = lane_valid | valid;

endmodule
