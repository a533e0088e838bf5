// ------------------------------------------------------------------
// mcs_ring_node.sv
// Configuration ring node with one register stage
// ------------------------------------------------------------------

module mcs_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic [1:0] byte_count;
  logic       frame_live;
  logic       byte_taken;
  logic       frame_target;
  logic       frame_write;
  logic [7:0] address;
  logic [7:0] write_high;
  logic [7:0] read_low;
  logic       read_frame;
  logic [3:0] hop_next;

  assign read_frame = frame_target & ~frame_write;
  assign hop_next = in_data[7:4] - 4'd1;

  // Byte position
  // The count runs through reset and restarts in every cycle without a
  // byte, so that the node keeps the framing of a frame that its reset cut.
  always_ff @(posedge clk) begin
    if (!in_valid) begin
      byte_count <= 2'd0;
    end else begin
      byte_count <= byte_count + 2'd1;
    end
  end

  // Frames whose first byte came in reset are dropped whole
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_live <= 1'b0;
    end else if (in_valid && byte_count == 2'd0) begin
      frame_live <= 1'b1;
    end
  end

  assign byte_taken = in_valid & (byte_count == 2'd0 | frame_live);

  // Frame header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_target <= 1'b0;
      frame_write <= 1'b0;
    end else if (in_valid && byte_count == 2'd0) begin
      frame_target <= in_data[7:4] == 4'd0;
      frame_write <= in_data[3];
    end
  end

  // Address and write data
  always_ff @(posedge clk) begin
    if (byte_taken && byte_count == 2'd1) begin
      address <= in_data;
    end
    if (byte_taken && byte_count == 2'd2) begin
      write_high <= in_data;
      read_low <= reg_rdata[7:0];
    end
  end

  // Register file strobes
  // reg_read and reg_addr are valid while byte 1 is at the input, so a
  // register file may answer from its own register or from a mux on reg_addr.
  assign reg_read = byte_taken & byte_count == 2'd1 & read_frame;
  assign reg_addr = (byte_taken && byte_count == 2'd1) ? in_data : address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= byte_taken & byte_count == 2'd3 & frame_target & frame_write;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_taken && byte_count == 2'd3) begin
      reg_wdata <= {write_high, in_data};
    end
  end

  // Pass-through stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= byte_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= 8'd0;
    end else if (byte_taken) begin
      case (byte_count)
        2'd0:    out_data <= {hop_next, in_data[3:0]};
        2'd2:    out_data <= read_frame ? reg_rdata[15:8] : in_data;
        2'd3:    out_data <= read_frame ? read_low : in_data;
        default: out_data <= in_data;
      endcase
    end
  end

endmodule
