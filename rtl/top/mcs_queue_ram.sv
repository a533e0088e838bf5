// ------------------------------------------------------------------
// mcs_queue_ram.sv
// Request queue SRAM, 128 words of 64 bits
// ------------------------------------------------------------------

module mcs_queue_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_gated_clk;
  logic read_gated_clk;

  // Port clock gates. No scan flip-flop follows them, so their test
  // enables are tied low.
  mcs_clock_gate u_write_clock_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (write_gated_clk)
  );

  mcs_clock_gate u_read_clock_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (read_gated_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_gated_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_gated_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
