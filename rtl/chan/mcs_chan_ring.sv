// ------------------------------------------------------------------
// mcs_chan_ring.sv
// Ring node and configuration registers of the partition
// ------------------------------------------------------------------

module mcs_chan_ring (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        clk_ch,
  input  logic        rst_ch_n,
  input  logic [15:0] parity_errors,
  output logic [3:0]  hit_cost,
  output logic [8:0]  miss_cost,
  output logic [7:0]  hold_cycles,
  output logic [3:0]  credit_init
);

  // Register map
  localparam logic [7:0] ADDRESS_HIT_COST      = 8'h01;
  localparam logic [7:0] ADDRESS_MISS_COST     = 8'h02;
  localparam logic [7:0] ADDRESS_HOLD_CYCLES   = 8'h03;
  localparam logic [7:0] ADDRESS_CREDIT_INIT   = 8'h04;
  localparam logic [7:0] ADDRESS_PARITY_ERRORS = 8'h10;

  localparam logic [3:0] RESET_HIT_COST    = 4'd2;
  localparam logic [8:0] RESET_MISS_COST   = 9'd20;
  localparam logic [7:0] RESET_HOLD_CYCLES = 8'd6;
  localparam logic [3:0] RESET_CREDIT_INIT = 4'd8;

  logic        reg_write;
  logic [7:0]  reg_addr;
  // Only the low bits of each register are held
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] reg_rdata;

  logic [3:0]  ring_hit_cost;
  logic [8:0]  ring_miss_cost;
  logic [7:0]  ring_hold_cycles;
  logic [3:0]  ring_credit_init;
  logic [15:0] ring_parity_errors;
  logic        config_update;

  mcs_ring_node u_node (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .reg_write (reg_write),
    // Reads have no side effect in this node
    /* verilator lint_off PINCONNECTEMPTY */
    .reg_read  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // Registers in the ring domain
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_hit_cost <= RESET_HIT_COST;
      ring_miss_cost <= RESET_MISS_COST;
      ring_hold_cycles <= RESET_HOLD_CYCLES;
      ring_credit_init <= RESET_CREDIT_INIT;
    end else if (reg_write) begin
      case (reg_addr)
        ADDRESS_HIT_COST:    ring_hit_cost <= reg_wdata[3:0];
        ADDRESS_MISS_COST:   ring_miss_cost <= reg_wdata[8:0];
        ADDRESS_HOLD_CYCLES: ring_hold_cycles <= reg_wdata[7:0];
        ADDRESS_CREDIT_INIT: ring_credit_init <= reg_wdata[3:0];
        default:             ;
      endcase
    end
  end

  // Read data, unused bits zero
  always_comb begin
    case (reg_addr)
      ADDRESS_HIT_COST:      reg_rdata = {12'd0, ring_hit_cost};
      ADDRESS_MISS_COST:     reg_rdata = {7'd0, ring_miss_cost};
      ADDRESS_HOLD_CYCLES:   reg_rdata = {8'd0, ring_hold_cycles};
      ADDRESS_CREDIT_INIT:   reg_rdata = {12'd0, ring_credit_init};
      ADDRESS_PARITY_ERRORS: reg_rdata = ring_parity_errors;
      default:               reg_rdata = 16'd0;
    endcase
  end

  // Copy into the subchannel domain after each write and each subchannel reset
  assign config_update = reg_write & (reg_addr == ADDRESS_HIT_COST || reg_addr == ADDRESS_MISS_COST || reg_addr == ADDRESS_HOLD_CYCLES || reg_addr == ADDRESS_CREDIT_INIT);

  mcs_cfg_cdc #(
    .WIDTH       (25),
    .RESET_VALUE ({RESET_HIT_COST, RESET_MISS_COST, RESET_HOLD_CYCLES, RESET_CREDIT_INIT})
  ) u_config_cdc (
    .clk_src    (clk_ring),
    .rst_src_n  (rst_ring_n),
    .src_data   ({ring_hit_cost, ring_miss_cost, ring_hold_cycles, ring_credit_init}),
    .src_update (config_update),
    .clk_dst    (clk_ch),
    .rst_dst_n  (rst_ch_n),
    .dst_data   ({hit_cost, miss_cost, hold_cycles, credit_init})
  );

  mcs_count_cdc #(
    .WIDTH (16)
  ) u_parity_cdc (
    .clk_src   (clk_ch),
    .rst_src_n (rst_ch_n),
    .src_count (parity_errors),
    .clk_dst   (clk_ring),
    .rst_dst_n (rst_ring_n),
    .dst_count (ring_parity_errors)
  );

endmodule
