// ------------------------------------------------------------------
// mcs_return_fifo.sv
// Two-clock FIFO of return messages, eight entries
// ------------------------------------------------------------------

module mcs_return_fifo (
  input  logic        scan_en,

  input  logic        clk_chan,
  input  logic        chan_rst_n,
  input  logic        chan_enable,
  input  logic        ret_valid,
  input  logic [35:0] ret_data,
  output logic        ret_ready,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_enable,
  output logic        available,
  output logic        half_full,
  output logic [35:0] message,
  input  logic        pop
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    return {value[3],
            value[3] ^ value[2],
            value[3] ^ value[2] ^ value[1],
            value[3] ^ value[2] ^ value[1] ^ value[0]};
  endfunction

  logic [7:0][35:0] entry;

  logic [3:0] read_gray;

  // ------------------------------------------------------------------
  // Write side, clk_chan
  // ------------------------------------------------------------------

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_gray_chan;
  logic       push;
  logic [3:0] write_next;
  logic [3:0] used_next;

  mcs_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (clk_chan),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // One stage past the synchronizer, so that a pointer cleared by the
  // other side's reset always arrives after that reset.
  always_ff @(posedge clk_chan) begin
    if (!chan_rst_n) begin
      read_gray_chan <= '0;
    end else begin
      read_gray_chan <= read_gray_sync;
    end
  end

  assign push       = ret_valid && ret_ready;
  assign write_next = write_pointer + 4'(push);
  assign used_next  = write_next - from_gray(read_gray_chan);

  always_ff @(posedge clk_chan) begin
    if (!chan_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      ret_ready     <= 1'b0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
      ret_ready     <= chan_enable && used_next <= 4'd7;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : gen_entry
    logic        entry_clock;
    logic [35:0] value;

    mcs_clock_gate u_gate (
      .clk         (clk_chan),
      .enable      (push && write_pointer[2:0] == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= ret_data;
    end

    assign entry[k] = value;
  end

  // ------------------------------------------------------------------
  // Read side, clk_core
  // ------------------------------------------------------------------

  logic [3:0] read_pointer;
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_core;
  logic [3:0] used;

  mcs_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (clk_core),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_gray_core <= '0;
    end else begin
      write_gray_core <= write_gray_sync;
    end
  end

  assign available = core_enable && (read_gray != write_gray_core);
  assign message   = entry[read_pointer[2:0]];
  assign used      = from_gray(write_gray_core) - read_pointer;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray    <= to_gray(read_pointer + 4'd1);
    end
  end

  // Occupancy of four or more, one cycle late
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      half_full <= 1'b0;
    end else begin
      half_full <= used >= 4'd4;
    end
  end

endmodule
