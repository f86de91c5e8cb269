module fetch_ctrl
  import compounder_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  pass_start,
  input  logic                                  pass_half,

  // issue candidate
  input  logic                                  cand_valid,
  input  logic [LANES-1:0]                      cand_need,
  input  logic [LANES-1:0][BANKS-1:0][7:0]      cand_word,
  input  logic [LANES-1:0][BANKS-1:0][1:0]      cand_byte,
  output logic                                  fetch_conflict,

  // to the bank address registers
  output logic [BANKS-1:0]                      rd_en,
  output logic [BANKS-1:0][8:0]                 rd_addr,
  output logic [BANKS-1:0]                      rd_slot,
  output logic [BANKS-1:0][LANES-1:0]           lane_slot,
  output logic [BANKS-1:0][LANES-1:0][1:0]      lane_byte
);

  // held-word tags, one pair of slots per bank
  logic [BANKS-1:0][1:0][7:0] tag;
  logic [BANKS-1:0][1:0]      tag_valid;
  logic [BANKS-1:0]           older;

  logic [BANKS-1:0]           two_missing;
  logic [BANKS-1:0][7:0]      fetch_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0]      need;
    logic [LANES-1:0][1:0] hit;
    logic [LANES-1:0]      held;
    logic [LANES-1:0]      missing;
    logic [1:0]            used;
    logic                  victim;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        need[lane] = cand_valid && cand_need[lane];
        for (int slot = 0; slot < 2; slot++) begin
          hit[lane][slot] = need[lane] && tag_valid[bank][slot] && (tag[bank][slot] == cand_word[lane][bank]);
        end
        held[lane] = |hit[lane];
        missing[lane] = need[lane] && !held[lane];
      end
    end

    // a word wanted by both lanes is fetched once
    if (LANES == 2) begin : g_pair
      logic lane1_new;

      assign lane1_new = missing[1] && !(missing[0] && (cand_word[0][bank] == cand_word[1][bank]));
      assign two_missing[bank] = missing[0] && lane1_new;
      assign fetch_word[bank] = missing[0] ? cand_word[0][bank] : cand_word[1][bank];
      assign used = hit[0] | hit[1];
    end else begin : g_single
      assign two_missing[bank] = 1'b0;
      assign fetch_word[bank] = cand_word[0][bank];
      assign used = hit[0];
    end

    // never replace a slot whose word this pair needs
    always_comb begin
      if (two_missing[bank]) begin
        victim = older[bank];
      end else if (used[0]) begin
        victim = 1'b1;
      end else if (used[1]) begin
        victim = 1'b0;
      end else begin
        victim = older[bank];
      end
    end

    assign rd_en[bank] = |missing;
    assign rd_addr[bank] = {pass_half, fetch_word[bank]};
    assign rd_slot[bank] = victim;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_slot[bank][lane] = held[lane] ? hit[lane][1] : victim;
      assign lane_byte[bank][lane] = cand_byte[lane][bank];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[bank] <= 2'b00;
        older[bank] <= 1'b0;
      end else if (pass_start) begin
        tag_valid[bank] <= 2'b00;
        older[bank] <= 1'b0;
      end else if (rd_en[bank]) begin
        tag_valid[bank][victim] <= 1'b1;
        older[bank] <= !victim;
      end
    end

    always_ff @(posedge clk) begin
      if (rd_en[bank]) begin
        tag[bank][victim] <= fetch_word[bank];
      end
    end
  end

  assign fetch_conflict = |two_missing;

  // a slot is never replaced while the pair being decided still needs it
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assert property (@(posedge clk) disable iff (!rst_n) (rd_en[bank] && g_bank[bank].hit[lane][rd_slot[bank]]) !== 1'b1);
    end
  end

endmodule
