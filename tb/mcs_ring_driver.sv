// ------------------------------------------------------------------
// mcs_ring_driver.sv
// Configuration ring frame driver and receiver
// ------------------------------------------------------------------
`timescale 1ns/1ps

module mcs_ring_driver (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid,
  input  logic       check_enable,
  output int         errors
);

  import mcs_model_pkg::*;

  localparam int TIMEOUT_CYCLES = 24;

  logic [31:0] received[$];
  logic [31:0] assembling;
  int          byte_count;

  initial begin
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;
    errors        = 0;
    byte_count    = 0;
    assembling    = '0;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR %0.3f ns: ring: %s", $realtime, message);
  endfunction

  // ----------------------------------------------------------------
  // Frame receiver
  // ----------------------------------------------------------------
  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      byte_count = 0;
    end else if (check_enable) begin
      if ($isunknown(ring_out_valid)) begin
        report("ring_out_valid unknown");
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data))
          report("ring_out_data unknown with ring_out_valid");
        assembling = {assembling[23:0], ring_out_data};
        byte_count++;
        if (byte_count == 4) begin
          received.push_back(assembling);
          byte_count = 0;
        end
      end else if (byte_count != 0) begin
        report($sformatf("ring_out_valid fell after %0d bytes of a frame", byte_count));
        byte_count = 0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Frame sender
  // ----------------------------------------------------------------
  // Drives byte 0 at once, so the caller chooses the first cycle.
  task automatic send_frame(input logic [31:0] frame);
    ring_in_valid = 1'b1;
    ring_in_data  = frame[31:24];
    for (int k = 1; k < 4; k++) begin
      @(negedge clk_ring);
      ring_in_data = frame[31 - 8 * k -: 8];
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  function automatic logic [31:0] frame_of(int node, bit write, int address, int data);
    return {4'(node), write, 3'b000, 8'(address), 16'(data)};
  endfunction

  // Checks the frame that left the ring against the one sent and
  // returns its data bytes.
  function automatic void check_return(logic [31:0] sent, logic [31:0] back, output int data);
    logic [3:0] hop;
    hop  = sent[31:28] - 4'(RING_NODES);
    data = int'(back[15:0]);
    if (back[31:28] !== hop || back[27:16] !== sent[27:16])
      report($sformatf("frame %h came back as %h, expected hop %0d", sent, back, hop));
    else if (sent[27] && back[15:0] !== sent[15:0])
      report($sformatf("write frame %h came back with data %h", sent, back[15:0]));
  endfunction

  task automatic wait_frame(output bit found, output logic [31:0] frame);
    found = 0;
    for (int k = 0; k < TIMEOUT_CYCLES && !found; k++) begin
      @(negedge clk_ring);
      if (received.size() > 0) begin
        frame = received.pop_front();
        found = 1;
      end
    end
  endtask

  task automatic transfer(input int node, input bit write, input int address, input int data,
                          output int read_data);
    logic [31:0] frame;
    logic [31:0] back;
    bit          found;
    expect_quiet("before a frame");
    frame = frame_of(node, write, address, data);
    @(negedge clk_ring);
    send_frame(frame);
    wait_frame(found, back);
    read_data = -1;
    if (!found)
      report($sformatf("frame %h never came back", frame));
    else
      check_return(frame, back, read_data);
  endtask

  // Drives a train of frames back to back from the current cycle on.
  task automatic send_train(input logic [31:0] frames[$]);
    foreach (frames[i])
      for (int k = 0; k < 4; k++) begin
        ring_in_valid = 1'b1;
        ring_in_data  = frames[i][31 - 8 * k -: 8];
        @(negedge clk_ring);
      end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // Waits for the frames of a train and checks each one that comes back.
  task automatic collect_train(input logic [31:0] frames[$], output int data[$]);
    logic [31:0] back;
    bit          found;
    int          value;
    data.delete();
    foreach (frames[i]) begin
      wait_frame(found, back);
      value = -1;
      if (!found)
        report($sformatf("frame %h never came back", frames[i]));
      else
        check_return(frames[i], back, value);
      data.push_back(value);
    end
  endtask

  task automatic expect_quiet(input string what);
    if (received.size() > 0) begin
      report($sformatf("%s: %0d frames arrived that were never sent or should have been dropped",
                       what, received.size()));
      received.delete();
    end
  endtask

  // Sends frames back to back and checks each one that comes back.
  task automatic transfer_block(input logic [31:0] frames[$], output int data[$]);
    expect_quiet("before a train");
    @(negedge clk_ring);
    send_train(frames);
    collect_train(frames, data);
  endtask

  task automatic write_register(input int node, input int address, input int data);
    int unused;
    transfer(node, 1'b1, address, data, unused);
  endtask

  task automatic read_register(input int node, input int address, output int data);
    transfer(node, 1'b0, address, 0, data);
  endtask

  task automatic expect_register(input int node, input int address, input int expected, input string name);
    int data;
    read_register(node, address, data);
    if (data != expected)
      report($sformatf("node %0d %s (0x%02h) reads %0d, expected %0d", node, name, address, data, expected));
  endtask

endmodule
