// ------------------------------------------------------------------
// mcs_link_driver.sv
// Credited request link driver on the mesh side
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mcs_link_driver #(
  parameter int LINK = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         link_credit,
  input  logic         check_enable,
  input  logic         pause,
  output logic         link_req_valid,
  output logic [127:0] link_req_data
);

  import mcs_model_pkg::*;

  int           credits;
  logic [127:0] backlog[$];
  mcs_random    random;

  initial begin
    random         = new(32'h5eed_0000 + 32'(LINK));
    credits        = 0;
    link_req_valid = 1'b0;
    link_req_data  = '0;
  end

  task automatic push(input logic [127:0] word);
    backlog.push_back(word);
  endtask

  task automatic flush();
    backlog.delete();
  endtask

  // Requests change at the falling edge. The mesh end holds no credit
  // while rst_core_n is low.
  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      credits        = 0;
      link_req_valid = 1'b0;
    end else begin
      if (check_enable && link_credit === 1'b1)
        credits++;
      if (credits > 0 && !pause && backlog.size() > 0) begin
        link_req_valid = 1'b1;
        link_req_data  = backlog.pop_front();
        credits--;
      end else begin
        link_req_valid = 1'b0;
        link_req_data  = {random.next(), random.next(), random.next(), random.next()};
      end
    end
  end

endmodule
