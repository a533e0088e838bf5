// ------------------------------------------------------------------
// mcs_chan_vtime.sv
// Subchannel virtual time and least pending finish time
// ------------------------------------------------------------------

module mcs_chan_vtime #(
  parameter int DEPTH = 48,
  parameter int IW    = $clog2(DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [DEPTH-1:0]       entry_valid,
  input  logic [DEPTH-1:0][19:0] entry_finish,
  input  logic                   write_valid,
  input  logic [19:0]            write_finish,

  input  logic                   message_valid,
  input  logic [19:0]            message_finish,

  output logic [19:0]            virtual_time,
  output logic [14:0]            message_time
);

  import mcs_chan_pkg::*;

  localparam logic [19:0] WINDOW = 20'd4095;

  // Least pending finish time
  // The entries are read one per cycle. The bound is never above the true
  // least pending finish time, because arrivals are merged at once and
  // releases only raise the true value.
  logic [IW-1:0] position;
  logic          pass_end;
  logic          pass_valid;
  logic [19:0]   pass_finish;
  logic          pass_merge_valid;
  logic [19:0]   pass_merge_finish;
  logic          pass_next_valid;
  logic [19:0]   pass_next_finish;
  logic          bound_valid;
  logic [19:0]   bound_finish;
  logic          entry_read_valid;
  logic [19:0]   entry_read_finish;

  assign pass_end = position == IW'(DEPTH - 1);
  assign entry_read_valid = entry_valid[position];
  assign entry_read_finish = entry_finish[position];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (pass_end) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  always_comb begin
    pass_merge_valid = pass_valid;
    pass_merge_finish = pass_finish;
    if (entry_read_valid && (!pass_valid || finish_earlier(entry_read_finish, pass_finish))) begin
      pass_merge_valid = 1'b1;
      pass_merge_finish = entry_read_finish;
    end
  end

  always_comb begin
    pass_next_valid = pass_merge_valid;
    pass_next_finish = pass_merge_finish;
    if (write_valid && (!pass_merge_valid || finish_earlier(write_finish, pass_merge_finish))) begin
      pass_next_valid = 1'b1;
      pass_next_finish = write_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_end) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= pass_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_finish <= pass_next_finish;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
    end else if (pass_end) begin
      bound_valid <= pass_next_valid;
      bound_finish <= pass_next_finish;
    end else if (write_valid && (!bound_valid || finish_earlier(write_finish, bound_finish))) begin
      bound_valid <= 1'b1;
      bound_finish <= write_finish;
    end
  end

  // Virtual time
  // The largest released finish time, held to at most WINDOW above the bound
  logic [19:0] limit;
  logic [19:0] raised;
  logic [19:0] virtual_time_next;

  assign limit = bound_finish + WINDOW;

  always_comb begin
    raised = virtual_time;
    if (message_valid && finish_earlier(virtual_time, message_finish)) begin
      raised = message_finish;
    end
  end

  always_comb begin
    virtual_time_next = raised;
    if (bound_valid && finish_earlier(limit, raised)) begin
      virtual_time_next = finish_earlier(virtual_time, limit) ? limit : virtual_time;
    end
  end

  assign message_time = virtual_time_next[14:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      virtual_time <= '0;
    end else begin
      virtual_time <= virtual_time_next;
    end
  end

endmodule
