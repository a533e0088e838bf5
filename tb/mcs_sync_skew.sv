// ------------------------------------------------------------------
// mcs_sync_skew.sv
// Synchronizer model with a random extra cycle
// ------------------------------------------------------------------
`timescale 1ns/1ps

// Stands in for the RTL synchronizer of the same name. With +sync_skew,
// each instance draws once whether it resolves a cycle late, so that two
// synchronizers that the RTL treats as equal can differ by one cycle as
// they may in silicon. The draw hashes the instance name with +seed, so
// a run is repeatable. Without +sync_skew the model is the RTL's two
// stages.
module mcs_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] sync_stage3;
  bit               late = 1'b0;

  function automatic int unsigned name_hash(string name, int unsigned seed);
    int unsigned hash;
    hash = 32'h811c_9dc5 ^ (seed * 32'h9e37_79b9);
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ int'(name[i])) * 32'h0100_0193;
    hash ^= hash >> 15;
    hash *= 32'h2c1b_3c6d;
    hash ^= hash >> 12;
    return hash;
  endfunction

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($test$plusargs("sync_skew")) begin
      late = name_hash($sformatf("%m"), seed)[7];
      $display("NOTE sync skew: %m resolves in %0d cycles", late ? 3 : 2);
    end
  end

  always_ff @(posedge clk) begin
    sync_stage1 <= async_in;
    sync_stage2 <= sync_stage1;
    sync_stage3 <= sync_stage2;
  end

  assign sync_out = late ? sync_stage3 : sync_stage2;

endmodule
