// ------------------------------------------------------------------
// mcs_queue.sv
// Request queue pointers, two clocks, SRAM storage
// ------------------------------------------------------------------

module mcs_queue (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_enable,
  input  logic        reserve,
  output logic        space,
  output logic [7:0]  occupancy,
  input  logic        write,
  input  logic [62:0] write_data,

  input  logic        clk_chan,
  input  logic        chan_rst_n,
  input  logic        chan_enable,
  output logic        q_valid,
  output logic [63:0] q_data,
  input  logic        q_ready,
  output logic        sync_sent,

  output logic        ram_write_enable,
  output logic [6:0]  ram_write_address,
  output logic [63:0] ram_write_data,
  output logic        ram_read_enable,
  output logic [6:0]  ram_read_address,
  // Bit 63 of a stored word is the spare bit
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ram_read_data
  // verilator lint_on UNUSEDSIGNAL
);

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int b = 6; b >= 0; b--) begin
      result[b] = result[b+1] ^ value[b];
    end
    return result;
  endfunction

  logic [7:0] read_gray;

  // ------------------------------------------------------------------
  // Write side, clk_core
  // ------------------------------------------------------------------

  logic [7:0] write_pointer;
  logic [7:0] write_gray;
  logic [7:0] reserved;
  logic [7:0] read_gray_sync;
  logic [7:0] read_gray_core;
  logic [7:0] reserved_used;

  mcs_sync #(.WIDTH(8)) u_read_pointer_sync (
    .clk      (clk_core),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // One stage past the synchronizer, so that a pointer cleared by the
  // other side's reset always arrives after that reset.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_gray_core <= '0;
    end else begin
      read_gray_core <= read_gray_sync;
    end
  end

  // The reservation arrives late in the cycle, so it only selects
  // between results worked out from registers.
  assign reserved_used = reserved - from_gray(read_gray_core);
  assign occupancy     = reserved_used;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      reserved      <= '0;
      space         <= 1'b0;
    end else begin
      if (reserve) begin
        reserved <= reserved + 8'd1;
      end
      space <= core_enable && (reserve ? reserved_used <= 8'd126 : reserved_used <= 8'd127);
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
        write_gray    <= to_gray(write_pointer + 8'd1);
      end
    end
  end

  assign ram_write_enable  = write;
  assign ram_write_address = write_pointer[6:0];
  assign ram_write_data    = {1'b0, write_data};

  // ------------------------------------------------------------------
  // Read side, clk_chan
  // ------------------------------------------------------------------

  logic [7:0] read_pointer;
  logic [7:0] write_gray_sync;
  logic [7:0] write_gray_chan;
  logic       sync_pending;
  logic       sync_out;
  logic       out_free;
  logic       send_sync;

  mcs_sync #(.WIDTH(8)) u_write_pointer_sync (
    .clk      (clk_chan),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  always_ff @(posedge clk_chan) begin
    if (!chan_rst_n) begin
      write_gray_chan <= '0;
    end else begin
      write_gray_chan <= write_gray_sync;
    end
  end

  // q_data comes straight from the macro's output register, which holds
  // a word until the next read. A sync word is shown for one cycle only,
  // because the partition takes it whatever q_ready says.
  assign out_free         = !q_valid || q_ready || sync_out;
  assign send_sync        = sync_pending && chan_enable;
  assign ram_read_enable  = chan_enable && !sync_pending && (read_gray != write_gray_chan) && out_free;
  assign ram_read_address = read_pointer[6:0];
  assign q_data           = {sync_out, ram_read_data[62:0]};
  assign sync_sent        = sync_out;

  always_ff @(posedge clk_chan) begin
    if (!chan_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      sync_pending <= 1'b1;
      sync_out     <= 1'b0;
      q_valid      <= 1'b0;
    end else begin
      if (ram_read_enable) begin
        read_pointer <= read_pointer + 8'd1;
        read_gray    <= to_gray(read_pointer + 8'd1);
      end
      if (send_sync) begin
        sync_pending <= 1'b0;
      end
      sync_out <= send_sync;
      q_valid  <= send_sync || ram_read_enable || !out_free;
    end
  end

endmodule
