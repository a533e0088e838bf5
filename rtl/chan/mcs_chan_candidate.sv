// ------------------------------------------------------------------
// mcs_chan_candidate.sv
// Next request and key of each bank
// ------------------------------------------------------------------

module mcs_chan_candidate #(
  parameter int IW = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  pick_valid,
  input  logic [4:0]            pick_bank,

  input  logic                  result_valid,
  input  logic [4:0]            result_bank,
  input  logic                  result_found,
  input  logic [IW-1:0]         result_index,
  input  logic [20:0]           result_key,

  input  logic                  proposal_valid,
  input  logic [4:0]            proposal_bank,
  input  logic [IW-1:0]         proposal_index,
  input  logic [19:0]           proposal_finish,

  output logic [31:0]           candidate_valid,
  output logic [31:0][IW-1:0]   candidate_index,
  output logic [31:0][20:0]     candidate_key
);

  import mcs_chan_pkg::*;

  logic [31:0] searching;
  logic [20:0] proposal_key;
  logic [20:0] current_key;
  logic        proposal_wins;
  logic        proposal_take;

  // A new row list replaces the bank's candidate when it is earlier.
  // Banks under search take it from the search instead.
  assign proposal_key = {proposal_finish, 1'b1};
  assign current_key = candidate_key[proposal_bank];
  assign proposal_wins = ~candidate_valid[proposal_bank] | key_earlier(proposal_key, current_key);
  assign proposal_take = proposal_valid & ~searching[proposal_bank] & proposal_wins;

  for (genvar bank = 0; bank < 32; bank++) begin : g_bank
    logic picked;
    logic searched;
    logic proposed;
    logic          bank_clk;
    logic [IW-1:0] stored_index;
    logic [20:0]   stored_key;

    assign picked = pick_valid & (pick_bank == bank);
    assign searched = result_valid & (result_bank == bank);
    assign proposed = proposal_take & (proposal_bank == bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[bank] <= 1'b0;
        searching[bank] <= 1'b0;
      end else if (picked) begin
        candidate_valid[bank] <= 1'b0;
        searching[bank] <= 1'b1;
      end else if (searched) begin
        candidate_valid[bank] <= result_found;
        searching[bank] <= 1'b0;
      end else if (proposed) begin
        candidate_valid[bank] <= 1'b1;
      end
    end

    // Index and key, clocked only when they change
    mcs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (searched | proposed),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored_index <= searched ? result_index : proposal_index;
      stored_key <= searched ? result_key : proposal_key;
    end

    assign candidate_index[bank] = stored_index;
    assign candidate_key[bank] = stored_key;
  end

endmodule
