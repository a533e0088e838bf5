// ------------------------------------------------------------------
// mcs_chan_scan.sv
// Search for a released bank's next candidate
// ------------------------------------------------------------------

module mcs_chan_scan #(
  parameter int DEPTH = 48,
  parameter int IW    = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   request_valid,
  input  logic [4:0]             request_bank,
  input  logic                   batch_valid,
  input  logic [IW-1:0]          batch_index,
  input  logic [19:0]            batch_finish,

  input  logic [DEPTH-1:0]       entry_candidate,
  input  logic [DEPTH-1:0][4:0]  entry_bank,
  input  logic [DEPTH-1:0][19:0] entry_finish,

  input  logic                   proposal_valid,
  input  logic [4:0]             proposal_bank,
  input  logic [IW-1:0]          proposal_index,
  input  logic [19:0]            proposal_finish,

  output logic                   result_valid,
  output logic [4:0]             result_bank,
  output logic                   result_found,
  output logic [IW-1:0]          result_index,
  output logic [20:0]            result_key
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = (DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED     = GROUPS * GROUP_SIZE;

  // S1 request, taken at the end of the release cycle
  logic          s1_valid;
  logic [4:0]    s1_bank;
  logic          s1_batch_valid;
  logic [IW-1:0] s1_batch_index;
  logic [19:0]   s1_batch_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_bank <= request_bank;
    s1_batch_valid <= batch_valid;
    s1_batch_index <= batch_index;
    s1_batch_finish <= batch_finish;
  end

  // S1: heads of the bank outside its batch, least finish per group
  logic [PADDED-1:0]             s1_match;
  logic [PADDED-1:0][19:0]       s1_finish;
  logic [GROUPS-1:0]             s1_group_valid;
  logic [GROUPS-1:0][19:0]       s1_group_finish;
  logic [GROUPS-1:0][IW-1:0]     s1_group_index;

  for (genvar entry = 0; entry < PADDED; entry++) begin : g_mask
    if (entry < DEPTH) begin : g_used
      assign s1_match[entry] = entry_candidate[entry] & (entry_bank[entry] == s1_bank);
      assign s1_finish[entry] = entry_finish[entry];
    end else begin : g_pad
      assign s1_match[entry] = 1'b0;
      assign s1_finish[entry] = '0;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_SIZE-1:0][IW-1:0] index;

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_member
      assign index[member] = IW'(group * GROUP_SIZE + member);
    end

    mcs_chan_min_tree #(
      .COUNT     (GROUP_SIZE),
      .KEY_BITS  (20),
      .DATA_BITS (IW)
    ) u_tree (
      .in_valid  (s1_match[group*GROUP_SIZE +: GROUP_SIZE]),
      .in_key    (s1_finish[group*GROUP_SIZE +: GROUP_SIZE]),
      .in_data   (index),
      .out_valid (s1_group_valid[group]),
      .out_key   (s1_group_finish[group]),
      .out_data  (s1_group_index[group])
    );
  end

  // S2 register
  logic                      s2_valid;
  logic [4:0]                s2_bank;
  logic                      s2_batch_valid;
  logic [IW-1:0]             s2_batch_index;
  logic [19:0]               s2_batch_finish;
  logic [GROUPS-1:0]         s2_group_valid;
  logic [GROUPS-1:0][19:0]   s2_group_finish;
  logic [GROUPS-1:0][IW-1:0] s2_group_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_bank <= s1_bank;
    s2_batch_valid <= s1_batch_valid;
    s2_batch_index <= s1_batch_index;
    s2_batch_finish <= s1_batch_finish;
    s2_group_valid <= s1_group_valid;
    s2_group_finish <= s1_group_finish;
    s2_group_index <= s1_group_index;
  end

  // S2: least finish across groups
  logic          s2_tree_valid;
  logic [19:0]   s2_tree_finish;
  logic [IW-1:0] s2_tree_index;

  mcs_chan_min_tree #(
    .COUNT     (GROUPS),
    .KEY_BITS  (20),
    .DATA_BITS (IW)
  ) u_group_tree (
    .in_valid  (s2_group_valid),
    .in_key    (s2_group_finish),
    .in_data   (s2_group_index),
    .out_valid (s2_tree_valid),
    .out_key   (s2_tree_finish),
    .out_data  (s2_tree_index)
  );

  // S3 register
  // A new row list that arrived during S1 is missing from the search,
  // so its proposal seen in S2 is carried along and merged in S3.
  logic          s3_valid;
  logic [4:0]    s3_bank;
  logic          s3_batch_valid;
  logic [IW-1:0] s3_batch_index;
  logic [19:0]   s3_batch_finish;
  logic          s3_tree_valid;
  logic [IW-1:0] s3_tree_index;
  logic [19:0]   s3_tree_finish;
  logic          s3_late_valid;
  logic [IW-1:0] s3_late_index;
  logic [19:0]   s3_late_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_bank <= s2_bank;
    s3_batch_valid <= s2_batch_valid;
    s3_batch_index <= s2_batch_index;
    s3_batch_finish <= s2_batch_finish;
    s3_tree_valid <= s2_tree_valid;
    s3_tree_index <= s2_tree_index;
    s3_tree_finish <= s2_tree_finish;
    s3_late_valid <= proposal_valid & (proposal_bank == s2_bank);
    s3_late_index <= proposal_index;
    s3_late_finish <= proposal_finish;
  end

  // S3: batch successor, search result and late proposals
  // The batch successor has key bit 0 and wins a tie on finish time.
  logic [3:0]           final_valid;
  logic [3:0][20:0]     final_key;
  logic [3:0][IW-1:0]   final_index;

  assign final_valid[0] = s3_batch_valid;
  assign final_key[0] = {s3_batch_finish, 1'b0};
  assign final_index[0] = s3_batch_index;
  assign final_valid[1] = s3_tree_valid;
  assign final_key[1] = {s3_tree_finish, 1'b1};
  assign final_index[1] = s3_tree_index;
  assign final_valid[2] = s3_late_valid;
  assign final_key[2] = {s3_late_finish, 1'b1};
  assign final_index[2] = s3_late_index;
  assign final_valid[3] = proposal_valid & (proposal_bank == s3_bank);
  assign final_key[3] = {proposal_finish, 1'b1};
  assign final_index[3] = proposal_index;

  mcs_chan_min_tree #(
    .COUNT     (4),
    .KEY_BITS  (21),
    .DATA_BITS (IW)
  ) u_final_tree (
    .in_valid  (final_valid),
    .in_key    (final_key),
    .in_data   (final_index),
    .out_valid (result_found),
    .out_key   (result_key),
    .out_data  (result_index)
  );

  assign result_valid = s3_valid;
  assign result_bank = s3_bank;

endmodule
