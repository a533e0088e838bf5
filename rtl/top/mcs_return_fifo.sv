// ------------------------------------------------------------------
// mcs_return_fifo.sv
// Two-clock FIFO of return messages, eight entries and head
// ------------------------------------------------------------------

module mcs_return_fifo (
  input  logic        scan_en,

  input  logic        clk_chan,
  input  logic        chan_rst_n,
  input  logic        chan_enable,
  input  logic        sync_sent,
  input  logic        ret_valid,
  input  logic [35:0] ret_data,
  output logic        ret_ready,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_enable,
  output logic        available,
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
  logic [1:0] sync_age;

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

  // ret_ready stays low until two cycles after the sync word, so that no
  // message that the partition held over the reset gets in before its
  // answer to the sync word.
  always_ff @(posedge clk_chan) begin
    if (!chan_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      sync_age      <= '0;
      ret_ready     <= 1'b0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
      sync_age      <= {sync_age[0], sync_age[0] || sync_sent};
      ret_ready     <= chan_enable && sync_age[1] && used_next <= 4'd7;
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
  logic       stored;
  logic       load;
  logic       head_clock;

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

  // Head register, refilled whenever it is empty or popped, so that the
  // slice decides on a message from a register and not through the mux
  assign stored = core_enable && (read_gray != write_gray_core);
  assign load   = stored && (!available || pop);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      available    <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer + 4'd1;
        read_gray    <= to_gray(read_pointer + 4'd1);
      end
      available <= load || (available && !pop);
    end
  end

  mcs_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    message <= entry[read_pointer[2:0]];
  end

endmodule
