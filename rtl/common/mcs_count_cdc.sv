// ------------------------------------------------------------------
// mcs_count_cdc.sv
// Repeating copy of a counter into another clock domain
// ------------------------------------------------------------------

module mcs_count_cdc #(
  parameter int WIDTH = 16
) (
  input  logic             clk_src,
  input  logic             rst_src_n,
  input  logic [WIDTH-1:0] src_count,
  input  logic             clk_dst,
  input  logic             rst_dst_n,
  output logic [WIDTH-1:0] dst_count
);

  logic             src_request;
  logic [WIDTH-1:0] src_hold;
  logic             src_acknowledge_sync;
  logic             src_capture;
  logic             dst_acknowledge;
  logic             dst_request_sync;

  // Source side
  assign src_capture = ~src_request & ~src_acknowledge_sync;

  always_ff @(posedge clk_src) begin
    if (!rst_src_n) begin
      src_request <= 1'b0;
    end else if (src_capture) begin
      src_request <= 1'b1;
    end else if (src_acknowledge_sync) begin
      src_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_src) begin
    if (src_capture) begin
      src_hold <= src_count;
    end
  end

  mcs_sync #(
    .WIDTH(1)
  ) u_src_sync (
    .clk      (clk_src),
    .async_in (dst_acknowledge),
    .sync_out (src_acknowledge_sync)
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
      dst_count <= '0;
    end else if (dst_request_sync && !dst_acknowledge) begin
      dst_acknowledge <= 1'b1;
      dst_count <= src_hold;
    end else if (!dst_request_sync) begin
      dst_acknowledge <= 1'b0;
    end
  end

endmodule
