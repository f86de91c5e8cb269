module source_port (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        src_valid,
  output logic        src_ready,
  input  logic [63:0] src_data,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data
);

  logic        ready_q;
  logic        main_valid;
  logic        skid_valid;
  logic [63:0] main_data;
  logic [63:0] skid_data;
  logic        main_free;
  logic        accept;
  logic        skid_valid_next;

  assign main_free = ~main_valid | beat_ready;
  assign accept = src_valid & ready_q;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
    end
  end

  // both data registers load without looking at src_valid, to keep the pin paths short
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= src_data;
    end
    if (main_free) begin
      main_data <= skid_valid ? skid_data : src_data;
    end
  end

  assign src_ready = ready_q;
  assign beat_valid = main_valid;
  assign beat_data = main_data;

endmodule
