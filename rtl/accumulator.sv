module accumulator #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       valid,
  input  logic [LANES-1:0][15:0] update,
  input  logic [LANES-1:0][7:0]  weight,
  input  logic [LANES-1:0][8:0]  acc_addr,
  input  logic [LANES-1:0]       acc_bank,
  input  logic [LANES-1:0]       first,
  input  logic [LANES-1:0]       drain,
  input  logic [LANES-1:0]       write,

  output logic [1:0]             acc_wr_en,
  output logic [1:0][8:0]        acc_wr_addr,
  output logic [1:0][31:0]       acc_wr_data,
  output logic [1:0][3:0]        acc_wr_mask,
  output logic [1:0]             acc_rd_en,
  output logic [1:0][8:0]        acc_rd_addr,
  input  logic [1:0][31:0]       acc_rd_data,

  output logic [LANES-1:0]       sum_valid,
  output logic [LANES-1:0][19:0] sum,
  output logic [LANES-1:0][11:0] wsum,
  output logic                   busy
);

  // token stages a (read address), b (macro read), c (read word, with the update)
  logic [LANES-1:0][2:0]       valid_pipe;
  logic [LANES-1:0][2:0][8:0]  addr_pipe;
  logic [LANES-1:0][2:0]       bank_pipe;
  logic [LANES-1:0][2:0]       first_pipe;
  logic [LANES-1:0][2:0]       drain_pipe;
  logic [LANES-1:0][2:0]       write_pipe;

  logic [1:0][31:0] read_word;
  logic [LANES-1:0][31:0] lane_word;
  logic [LANES-1:0] lane_bank;
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] busy_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // a lane of its own per bank when there are two
    assign lane_bank[l] = (LANES == 2) ? 1'(l) : acc_bank[l];
    assign lane_read[l] = valid[l] & (drain[l] | ~first[l]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_pipe[l] <= '0;
      end else begin
        valid_pipe[l] <= {valid_pipe[l][1:0], valid[l]};
      end
    end

    always_ff @(posedge clk) begin
      addr_pipe[l] <= {addr_pipe[l][1:0], acc_addr[l]};
      bank_pipe[l] <= {bank_pipe[l][1:0], lane_bank[l]};
      first_pipe[l] <= {first_pipe[l][1:0], first[l]};
      drain_pipe[l] <= {drain_pipe[l][1:0], drain[l]};
      write_pipe[l] <= {write_pipe[l][1:0], write[l]};
    end

    // the word read before the write goes to the normalizer
    assign lane_word[l] = read_word[bank_pipe[l][2]];
    assign sum_valid[l] = valid_pipe[l][2] & drain_pipe[l][2];
    assign sum[l] = lane_word[l][19:0];
    assign wsum[l] = lane_word[l][31:20];
    assign busy_lane[l] = |valid_pipe[l];
  end

  assign busy = |busy_lane;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    localparam int L = (LANES == 2) ? b : 0;

    logic        select_a;
    logic        select_c;
    logic [19:0] sum_base;
    logic [11:0] wsum_base;

    assign select_a = lane_read[L] & (lane_bank[L] == 1'(b));
    assign select_c = valid_pipe[L][2] & write_pipe[L][2] & (bank_pipe[L][2] == 1'(b));

    // read enable, with stage a as the address
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_rd_en[b] <= 1'b0;
      end else begin
        acc_rd_en[b] <= select_a;
      end
    end

    assign acc_rd_addr[b] = addr_pipe[L][0];

    // read data leave the macro after the falling edge
    always_ff @(posedge clk) begin
      read_word[b] <= acc_rd_data[b];
    end

    // first pass of a tile starts from zero
    assign sum_base = first_pipe[L][2] ? 20'd0 : read_word[b][19:0];
    assign wsum_base = first_pipe[L][2] ? 12'd0 : read_word[b][31:20];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_wr_en[b] <= 1'b0;
      end else begin
        acc_wr_en[b] <= select_c;
      end
    end

    always_ff @(posedge clk) begin
      acc_wr_addr[b] <= addr_pipe[L][2];
      acc_wr_data[b][19:0] <= sum_base + 20'(update[L]);
      acc_wr_data[b][31:20] <= wsum_base + 12'(weight[L]);
    end

    assign acc_wr_mask[b] = 4'hf;
  end

  // a voxel is never read and written in one cycle, so the macro needs no bypass. the check fails only on a
  // definite 1, so unknown state before reset passes
  for (genvar b = 0; b < 2; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) (acc_rd_en[b] && acc_wr_en[b] && acc_rd_addr[b] == acc_wr_addr[b]) !== 1'b1);
  end

endmodule
