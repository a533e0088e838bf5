// ------------------------------------------------------------------
// mcs_fifo_reset.sv
// Joint reset of the two-clock FIFOs of one slice
// ------------------------------------------------------------------

module mcs_fifo_reset (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic rst_core_n,
  input  logic clk_chan,
  input  logic rst_chan_n,

  output logic chan_reset,
  output logic core_side_rst_n,
  output logic core_side_enable,
  output logic chan_side_rst_n,
  output logic chan_side_enable
);

  // Resets into each side
  logic chan_rst_core_n;
  logic chan_rst_chan_n;
  logic core_rst_chan_n;

  mcs_reset_sync u_chan_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_chan_n),
    .rst_n       (chan_rst_core_n)
  );

  mcs_reset_sync u_chan_reset_chan (
    .clk         (clk_chan),
    .rst_n_async (rst_chan_n),
    .rst_n       (chan_rst_chan_n)
  );

  mcs_reset_sync u_core_reset_chan (
    .clk         (clk_chan),
    .rst_n_async (rst_core_n),
    .rst_n       (core_rst_chan_n)
  );

  assign chan_reset      = !chan_rst_core_n;
  assign core_side_rst_n = core_rst_n && chan_rst_core_n;
  assign chan_side_rst_n = chan_rst_chan_n && core_rst_chan_n;

  // Live flags, exchanged so that neither side moves a word early
  logic core_live;
  logic chan_live;
  logic chan_live_core;
  logic core_live_chan;

  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= 1'b1;
    end
  end

  always_ff @(posedge clk_chan) begin
    if (!chan_side_rst_n) begin
      chan_live <= 1'b0;
    end else begin
      chan_live <= 1'b1;
    end
  end

  mcs_sync #(.WIDTH(1)) u_chan_live_sync (
    .clk      (clk_core),
    .async_in (chan_live),
    .sync_out (chan_live_core)
  );

  mcs_sync #(.WIDTH(1)) u_core_live_sync (
    .clk      (clk_chan),
    .async_in (core_live),
    .sync_out (core_live_chan)
  );

  // Live flags two stages late
  // A side raises its live flag after it has cleared its pointer, and the
  // pointer arrives here one register past its synchronizer. Two more
  // stages keep the flag behind it at any clock ratio, even where the two
  // synchronizers resolve a cycle apart.
  logic [1:0] chan_live_delay;
  logic [1:0] core_live_delay;

  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      chan_live_delay <= '0;
    end else begin
      chan_live_delay <= {chan_live_delay[0], chan_live_core};
    end
  end

  always_ff @(posedge clk_chan) begin
    if (!chan_side_rst_n) begin
      core_live_delay <= '0;
    end else begin
      core_live_delay <= {core_live_delay[0], core_live_chan};
    end
  end

  assign core_side_enable = core_live && chan_live_delay[1];
  assign chan_side_enable = chan_live && core_live_delay[1];

endmodule
