// ------------------------------------------------------------------
// mcs_chan_release.sv
// Open row per bank and return message fields
// ------------------------------------------------------------------

module mcs_chan_release (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        release_valid,
  input  logic [4:0]  release_bank,
  input  logic [16:0] release_row,
  input  logic [7:0]  release_thread,
  input  logic [19:0] release_finish,
  input  logic [3:0]  hit_cost,
  input  logic [8:0]  miss_cost,

  output logic        message_valid,
  output logic [19:0] message_finish,
  output logic [8:0]  message_occupancy,
  output logic [2:0]  message_group,
  output logic [7:0]  message_thread
);

  import mcs_chan_pkg::*;

  logic [31:0]               row_open;
  logic [31:0][ROW_BITS-1:0] open_row;
  logic                      row_hit;

  assign row_hit = row_open[release_bank] & (open_row[release_bank] == release_row);

  // Open row of each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= '0;
    end else if (release_valid) begin
      row_open[release_bank] <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 32; bank++) begin : g_bank
    logic                bank_clk;
    logic [ROW_BITS-1:0] stored_row;

    mcs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (release_valid && release_bank == bank),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      stored_row <= release_row;
    end

    assign open_row[bank] = stored_row;
  end

  // R5 message register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    message_finish <= release_finish;
    message_occupancy <= row_hit ? {5'd0, hit_cost} : miss_cost;
    message_group <= release_bank[4:2];
    message_thread <= release_thread;
  end

endmodule
