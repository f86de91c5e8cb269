module normalizer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sum_valid,
  input  logic [19:0] sum,
  input  logic [11:0] wsum,
  input  logic [7:0]  background,

  output logic        voxel_valid,
  output logic [7:0]  voxel,
  output logic        busy
);

  // one restoring step: subtract the divisor at this bit where it fits
  function automatic logic [20:0] divide_step(logic [19:0] remainder, logic [11:0] divisor, logic [2:0] position);
    logic [13:0] trial;
    logic [19:0] reduced;
    trial = {1'b0, remainder[{2'd0, position} +: 13]} - {2'b0, divisor};
    reduced = remainder;
    if (!trial[13]) begin
      reduced[{2'd0, position} +: 13] = trial[12:0];
    end
    return {~trial[13], reduced};
  endfunction

  logic [19:0] numerator;
  logic [11:0] divisor;
  logic [17:0] remainder_1_next;
  logic [1:0]  quotient_1_next;
  logic [14:0] remainder_2_next;
  logic [2:0]  quotient_2_next;
  logic [2:0]  quotient_3_next;

  logic [1:0]  valid_pipe;
  logic [1:0]  zero_pipe;
  logic [17:0] remainder_1;
  logic [11:0] divisor_1;
  logic [1:0]  quotient_1;
  logic [14:0] remainder_2;
  logic [11:0] divisor_2;
  logic [4:0]  quotient_2;

  // sum < 2^19 and wsum < 2^11 hold for every voxel of a tile
  assign numerator = {sum[18:0], 1'b0} + {8'd0, wsum};
  assign divisor = {wsum[10:0], 1'b0};

  // stage 1: quotient bits 7 and 6
  always_comb begin
    logic [20:0] step;
    step = divide_step(numerator, divisor, 3'd7);
    quotient_1_next[1] = step[20];
    step = divide_step(step[19:0], divisor, 3'd6);
    quotient_1_next[0] = step[20];
    remainder_1_next = step[17:0];
  end

  // stage 2: bits 5 to 3
  always_comb begin
    logic [20:0] step;
    step = {1'b0, 2'd0, remainder_1};
    for (int b = 5; b >= 3; b--) begin
      step = divide_step(step[19:0], divisor_1, 3'(b));
      quotient_2_next[b - 3] = step[20];
    end
    remainder_2_next = step[14:0];
  end

  // stage 3: bits 2 to 0
  always_comb begin
    logic [20:0] step;
    step = {1'b0, 5'd0, remainder_2};
    for (int b = 2; b >= 0; b--) begin
      step = divide_step(step[19:0], divisor_2, 3'(b));
      quotient_3_next[b] = step[20];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      voxel_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], sum_valid};
      voxel_valid <= valid_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    zero_pipe <= {zero_pipe[0], wsum == 12'd0};
    remainder_1 <= remainder_1_next;
    divisor_1 <= divisor;
    quotient_1 <= quotient_1_next;
    remainder_2 <= remainder_2_next;
    divisor_2 <= divisor_1;
    quotient_2 <= {quotient_1, quotient_2_next};
    voxel <= zero_pipe[1] ? background : {quotient_2, quotient_3_next};
  end

  assign busy = sum_valid | (|valid_pipe) | voxel_valid;

  // the quotient fits in 8 bits
  assert property (@(posedge clk) disable iff (!rst_n) (sum_valid && wsum != 12'd0 &&
    !(wsum < 12'd2048 && 32'(sum) * 2 + 32'(wsum) < 32'(wsum) * 512)) !== 1'b1);

endmodule
