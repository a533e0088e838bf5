// ------------------------------------------------------------------
// mcs_chan_select.sv
// Two-stage release select across the 32 banks
// ------------------------------------------------------------------

module mcs_chan_select #(
  parameter int IW = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [31:0]         bank_ready,
  input  logic [31:0]         busy,
  input  logic [31:0]         candidate_valid,
  input  logic [31:0][IW-1:0] candidate_index,
  input  logic [31:0][20:0]   candidate_key,
  input  logic                pick_allowed,

  output logic                pick_valid,
  output logic [4:0]          pick_bank,

  output logic                release_valid,
  output logic [4:0]          release_bank,
  output logic [IW-1:0]       release_index,
  output logic [19:0]         release_key_finish
);

  import mcs_chan_pkg::*;

  logic [31:0] eligible;

  // R2: eligible banks
  assign eligible = bank_ready & ~busy & candidate_valid;

  // R2: best and second-best bank of each group
  logic [7:0]           best_valid;
  logic [7:0][1:0]      best_position;
  logic [7:0][20:0]     best_key;
  logic [7:0][IW-1:0]   best_index;
  logic [7:0]           second_valid;
  logic [7:0][1:0]      second_position;
  logic [7:0][20:0]     second_key;
  logic [7:0][IW-1:0]   second_index;

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [3:0]         valid;
    logic [3:0][20:0]   key;
    logic [3:0][IW-1:0] index;
    logic [2:0][3:0]    earlier_first;
    logic [3:0][3:0]    beats;
    logic [3:0][1:0]    wins;
    logic [3:0]         is_best;
    logic [3:0]         is_second;

    assign valid = eligible[4*group +: 4];
    assign key = candidate_key[4*group +: 4];
    assign index = candidate_index[4*group +: 4];

    // Pairwise order, ties to the lower bank
    for (genvar first = 0; first < 4; first++) begin : g_first
      for (genvar second = 0; second < 4; second++) begin : g_second
        if (first < second) begin : g_lower
          assign earlier_first[first][second] = valid[first] & (~valid[second] | ~key_earlier(key[second], key[first]));
          assign beats[first][second] = earlier_first[first][second];
        end else if (first > second) begin : g_upper
          assign beats[first][second] = valid[first] & ~earlier_first[second][first];
        end else begin : g_self
          assign beats[first][second] = 1'b0;
        end
        if (first < 3 && first >= second) begin : g_unused
          assign earlier_first[first][second] = 1'b0;
        end
      end
    end

    // Three wins make the best, two the second
    for (genvar bank = 0; bank < 4; bank++) begin : g_rank
      assign wins[bank] = 2'(beats[bank][0]) + 2'(beats[bank][1]) + 2'(beats[bank][2]) + 2'(beats[bank][3]);
      assign is_best[bank] = valid[bank] & (beats[bank] == (4'hf & ~(4'b1 << bank)));
      assign is_second[bank] = valid[bank] & ~is_best[bank] & (wins[bank] == 2'd2);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        best_valid[group] <= 1'b0;
        second_valid[group] <= 1'b0;
      end else begin
        best_valid[group] <= |is_best;
        second_valid[group] <= |is_second;
      end
    end

    always_ff @(posedge clk) begin
      best_position[group] <= '0;
      best_key[group] <= '0;
      best_index[group] <= '0;
      second_position[group] <= '0;
      second_key[group] <= '0;
      second_index[group] <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (is_best[bank]) begin
          best_position[group] <= 2'(bank);
          best_key[group] <= key[bank];
          best_index[group] <= index[bank];
        end
        if (is_second[bank]) begin
          second_position[group] <= 2'(bank);
          second_key[group] <= key[bank];
          second_index[group] <= index[bank];
        end
      end
    end
  end

  // R3: a group whose best bank was picked in the previous cycle offers its second
  logic [7:0]                 offer_valid;
  logic [7:0][20:0]           offer_key;
  logic [7:0][4+IW:0]         offer_data;
  logic                       choice_valid;
  // The tie bit of the chosen key is not needed after R3
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]                choice_key;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4+IW:0]              choice_data;

  for (genvar group = 0; group < 8; group++) begin : g_offer
    logic repeat_bank;

    assign repeat_bank = release_valid & (release_bank == {3'(group), best_position[group]});
    assign offer_valid[group] = repeat_bank ? second_valid[group] : best_valid[group];
    assign offer_key[group] = repeat_bank ? second_key[group] : best_key[group];
    assign offer_data[group] = repeat_bank ? {3'(group), second_position[group], second_index[group]} : {3'(group), best_position[group], best_index[group]};
  end

  mcs_chan_min_tree #(
    .COUNT     (8),
    .KEY_BITS  (21),
    .DATA_BITS (5 + IW)
  ) u_tree (
    .in_valid  (offer_valid),
    .in_key    (offer_key),
    .in_data   (offer_data),
    .out_valid (choice_valid),
    .out_key   (choice_key),
    .out_data  (choice_data)
  );

  assign pick_valid = choice_valid & pick_allowed;
  assign pick_bank = choice_data[4+IW:IW];

  // R4 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_bank <= choice_data[4+IW:IW];
    release_index <= choice_data[IW-1:0];
    release_key_finish <= choice_key[20:1];
  end

endmodule
