// ------------------------------------------------------------------
// mcs_top_regs.sv
// Ring node and registers of the top level
// ------------------------------------------------------------------

module mcs_top_regs (
  input  logic            clk_ring,
  input  logic            ring_rst_n,
  input  logic [7:0]      ring_in_data,
  input  logic            ring_in_valid,
  output logic [7:0]      ring_out_data,
  output logic            ring_out_valid,

  input  logic            clk_core,
  input  logic            core_rst_n,
  output logic [3:0]      hit_cost,
  input  logic [7:0]      discard_pulse,
  input  logic [7:0][7:0] discard_flush
);

  // ------------------------------------------------------------------
  // Ring node
  // ------------------------------------------------------------------

  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] reg_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] reg_rdata;

  mcs_ring_node u_ring_node (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // ------------------------------------------------------------------
  // hit_cost, 0x01
  // ------------------------------------------------------------------

  logic [3:0] hit_cost_ring;
  logic       hit_cost_update;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      hit_cost_ring   <= 4'd2;
      hit_cost_update <= 1'b0;
    end else begin
      hit_cost_update <= reg_write && reg_addr == 8'h01;
      if (reg_write && reg_addr == 8'h01) begin
        hit_cost_ring <= reg_wdata[3:0];
      end
    end
  end

  // The copy is taken the cycle after the write, once the register holds
  // the new value.
  mcs_cfg_cdc #(.WIDTH(4), .RESET_VALUE(4'd2)) u_hit_cost_cdc (
    .clk_src    (clk_ring),
    .rst_src_n  (ring_rst_n),
    .src_data   (hit_cost_ring),
    .src_update (hit_cost_update),
    .clk_dst    (clk_core),
    .rst_dst_n  (core_rst_n),
    .dst_data   (hit_cost)
  );

  // ------------------------------------------------------------------
  // discard_count0 to discard_count7, 0x10 to 0x17
  // ------------------------------------------------------------------

  logic [15:0] discard_count [8];
  logic [15:0] discard_copy [8];
  logic [16:0] discard_sum [8];

  // A dispatched request and the words cleared from a queue can be
  // counted in one cycle.
  for (genvar i = 0; i < 8; i++) begin : gen_discard
    assign discard_sum[i] = {1'b0, discard_count[i]} + 17'(discard_flush[i]) + 17'(discard_pulse[i]);

    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        discard_count[i] <= '0;
      end else if (discard_sum[i][16]) begin
        discard_count[i] <= 16'hFFFF;
      end else begin
        discard_count[i] <= discard_sum[i][15:0];
      end
    end

    mcs_count_cdc #(.WIDTH(16)) u_discard_cdc (
      .clk_src   (clk_core),
      .rst_src_n (core_rst_n),
      .src_count (discard_count[i]),
      .clk_dst   (clk_ring),
      .rst_dst_n (ring_rst_n),
      .dst_count (discard_copy[i])
    );
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read) begin
      reg_rdata <= '0;
      if (reg_addr == 8'h01) begin
        reg_rdata <= {12'd0, hit_cost_ring};
      end else if (reg_addr[7:3] == 5'b00010) begin
        reg_rdata <= discard_copy[reg_addr[2:0]];
      end
    end
  end

endmodule
