// ------------------------------------------------------------------
// mcs_cfg_cdc.sv
// Configuration copy into another clock domain
// ------------------------------------------------------------------

module mcs_cfg_cdc #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk_src,
  input  logic             rst_src_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_update,
  input  logic             clk_dst,
  input  logic             rst_dst_n,
  output logic [WIDTH-1:0] dst_data
);

  logic             src_request;
  logic             src_dirty;
  logic [WIDTH-1:0] src_hold;
  logic             src_acknowledge_sync;
  logic             src_fresh_sync;
  logic             src_capture;
  logic             dst_acknowledge;
  logic             dst_fresh;
  logic             dst_request_sync;

  // Source side
  // src_data is captured from the cycle after src_update on, because the
  // register behind it loads on the same edge as the pulse.
  assign src_capture = src_dirty & ~src_request & ~src_acknowledge_sync;

  always_ff @(posedge clk_src) begin
    if (!rst_src_n) begin
      src_dirty <= 1'b0;
    end else if (src_capture) begin
      src_dirty <= src_update;
    end else begin
      src_dirty <= src_dirty | src_update | src_fresh_sync;
    end
  end

  always_ff @(posedge clk_src) begin
    if (!rst_src_n) begin
      src_request <= 1'b0;
    end else if (src_capture) begin
      src_request <= 1'b1;
    end else if (src_acknowledge_sync) begin
      src_request <= 1'b0;
    end
  end

  // The hold register has no reset: the destination loads it only while
  // the request is high, and a source reset alone must not disturb a copy.
  always_ff @(posedge clk_src) begin
    if (src_capture) begin
      src_hold <= src_data;
    end
  end

  mcs_sync #(
    .WIDTH(2)
  ) u_src_sync (
    .clk      (clk_src),
    .async_in ({dst_acknowledge, dst_fresh}),
    .sync_out ({src_acknowledge_sync, src_fresh_sync})
  );

  // Destination side
  mcs_sync #(
    .WIDTH(1)
  ) u_dst_sync (
    .clk      (clk_dst),
    .async_in (src_request),
    .sync_out (dst_request_sync)
  );

  always_ff @(posedge clk_dst) begin
    if (!rst_dst_n) begin
      dst_acknowledge <= 1'b0;
      dst_fresh <= 1'b1;
      dst_data <= RESET_VALUE;
    end else if (dst_request_sync && !dst_acknowledge) begin
      dst_acknowledge <= 1'b1;
      dst_fresh <= 1'b0;
      dst_data <= src_hold;
    end else if (!dst_request_sync) begin
      dst_acknowledge <= 1'b0;
    end
  end

endmodule
