// ------------------------------------------------------------------
// mcs_sram_gating.sv
// Gated SRAM wrappers against ungated macros
// ------------------------------------------------------------------

// ==================================================================
// Virtual-clock SRAM
// ==================================================================

module mcs_vc_ram_gating (
  (* gclk *) input logic formal_clock,
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  input  logic [7:0]   witness
);

  logic [127:0] gated_read_data;
  logic [127:0] free_read_data;

  mcs_vc_ram u_gated (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (gated_read_data)
  );

  fakeram_256x128 u_free (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (free_read_data)
  );

  // Inputs settle away from the rising clock edge, as registers on the
  // same clock drive them. The witness is one address of each memory,
  // free at the start and then held.
  logic         started = 1'b0;
  logic         clk_last;
  logic [136:0] inputs_last;
  logic [7:0]   witness_last;

  always_ff @(posedge formal_clock) begin
    started      <= 1'b1;
    clk_last     <= clk;
    inputs_last  <= {enable, write, address, write_data};
    witness_last <= witness;
  end

  always_comb begin
    if (!started) begin
      assume (!clk);
    end else begin
      assume (witness == witness_last);
      if (clk && !clk_last) begin
        assume ({enable, write, address, write_data} == inputs_last);
      end
    end
  end


  // Address of the last access, which the read data holds
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (enable) begin
      read_address <= address;
    end
  end

  always_comb begin
    if (!started) begin
      assume (u_gated.u_macro.memory[witness] == u_free.memory[witness]);
      assume (gated_read_data == free_read_data);
    end else begin
      word_equal : assert (u_gated.u_macro.memory[witness] == u_free.memory[witness]);
      if (read_address == witness) begin
        read_equal : assert (gated_read_data == free_read_data);
      end
    end
  end

endmodule

// ==================================================================
// Queue SRAM
// ==================================================================

module mcs_queue_ram_gating (
  (* gclk *) input logic formal_clock,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic [6:0]  witness
);

  logic [63:0] gated_read_data;
  logic [63:0] free_read_data;

  mcs_queue_ram u_gated (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gated_read_data)
  );

  fakeregfile_128x64 u_free (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (free_read_data)
  );

  // Each port's inputs settle away from the rising edge of its clock,
  // and the two clocks are free of each other. The witness is one
  // address of each memory, free at the start and then held.
  logic        started = 1'b0;
  logic        write_clk_last;
  logic        read_clk_last;
  logic [71:0] write_last;
  logic [7:0]  read_last;
  logic [6:0]  witness_last;

  always_ff @(posedge formal_clock) begin
    started        <= 1'b1;
    write_clk_last <= write_clk;
    read_clk_last  <= read_clk;
    write_last     <= {write_enable, write_address, write_data};
    read_last      <= {read_enable, read_address};
    witness_last   <= witness;
  end

  always_comb begin
    if (!started) begin
      assume (!write_clk && !read_clk);
    end else begin
      assume (witness == witness_last);
      if (write_clk && !write_clk_last) begin
        assume ({write_enable, write_address, write_data} == write_last);
      end
      if (read_clk && !read_clk_last) begin
        assume ({read_enable, read_address} == read_last);
      end
    end
  end


  logic [6:0] last_read_address;

  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      last_read_address <= read_address;
    end
  end

  always_comb begin
    if (!started) begin
      assume (u_gated.u_macro.memory[witness] == u_free.memory[witness]);
      assume (gated_read_data == free_read_data);
    end else begin
      word_equal : assert (u_gated.u_macro.memory[witness] == u_free.memory[witness]);
      if (last_read_address == witness) begin
        read_equal : assert (gated_read_data == free_read_data);
      end
    end
  end

endmodule
