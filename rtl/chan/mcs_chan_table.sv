// ------------------------------------------------------------------
// mcs_chan_table.sv
// Batch table with per-row lists and batch flags
// ------------------------------------------------------------------

module mcs_chan_table #(
  parameter int DEPTH = 48,
  parameter int IW    = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [47:0]           write_command,
  input  logic [19:0]           write_finish,

  output logic                  proposal_valid,
  output logic [4:0]            proposal_bank,
  output logic [IW-1:0]         proposal_index,
  output logic [19:0]           proposal_finish,

  input  logic                  release_valid,
  input  logic [IW-1:0]         release_index,
  output logic [47:0]           release_command,
  output logic [19:0]           release_finish,
  output logic                  batch_next_valid,
  output logic [IW-1:0]         batch_next_index,

  output logic [DEPTH-1:0]      entry_valid,
  output logic [DEPTH-1:0]      entry_candidate,
  output logic [DEPTH-1:0][4:0] entry_bank,
  output logic [DEPTH-1:0][19:0] entry_finish
);

  import mcs_chan_pkg::*;

  logic [DEPTH-1:0]           valid;
  logic [DEPTH-1:0]           head;
  logic [DEPTH-1:0]           tail;
  logic [DEPTH-1:0]           in_batch;
  logic [DEPTH-1:0][IW-1:0]   successor;
  logic [DEPTH-1:0][47:0]     command;
  logic [DEPTH-1:0][19:0]     finish;

  logic [DEPTH-1:0]           free;
  logic [DEPTH-1:0]           free_first;
  logic [DEPTH-1:0]           allocate;
  logic [IW-1:0]              write_index;
  logic [DEPTH-1:0]           same_row;
  logic [DEPTH-1:0]           link;
  logic                       link_any;
  logic [DEPTH-1:0]           release_select;
  logic                       link_released;
  logic                       new_head;

  logic [IW-1:0]              release_successor;
  logic                       release_tail;
  logic                       release_in_batch;
  logic                       successor_in_batch;
  logic                       close;
  logic [DEPTH-1:0]           close_bank;
  logic [DEPTH-1:0]           close_row;
  logic [DEPTH-1:0]           promote;

  // Free slot, lowest index first
  assign free = ~valid;
  assign free_first = free & (~free + 1'b1);
  assign allocate = free_first & {DEPTH{write_valid}};

  always_comb begin
    write_index = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (free_first[entry]) begin
        write_index = write_index | IW'(entry);
      end
    end
  end

  // Arrival joins the list of its bank and row
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign same_row[entry] = valid[entry] & (command[entry][COMMAND_BANK_MSB:COMMAND_ROW_LSB] == write_command[COMMAND_BANK_MSB:COMMAND_ROW_LSB]);
    assign release_select[entry] = release_valid & (release_index == IW'(entry));
    assign close_bank[entry] = valid[entry] & (command[entry][COMMAND_BANK_MSB:COMMAND_BANK_LSB] == release_command[COMMAND_BANK_MSB:COMMAND_BANK_LSB]);
    assign close_row[entry] = command[entry][COMMAND_ROW_MSB:COMMAND_ROW_LSB] == release_command[COMMAND_ROW_MSB:COMMAND_ROW_LSB];
    assign promote[entry] = release_valid & ~release_tail & (release_successor == IW'(entry));
  end

  assign link = same_row & tail & {DEPTH{write_valid}};
  assign link_any = |link;
  assign link_released = |(link & release_select);

  // A request whose predecessor leaves in the same cycle is a head at once
  assign new_head = ~link_any | link_released;

  // Released entry
  assign release_command = command[release_index];
  assign release_finish = finish[release_index];
  assign release_successor = successor[release_index];
  assign release_tail = tail[release_index];
  assign release_in_batch = in_batch[release_index];
  assign successor_in_batch = in_batch[release_successor];

  // A release outside the batch closes a new batch on its row
  assign close = release_valid & ~release_in_batch;

  assign batch_next_valid = release_valid & ~release_tail & (~release_in_batch | successor_in_batch);
  assign batch_next_index = release_successor;

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~release_select) | allocate;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [47:0] stored_command;
    logic [19:0] stored_finish;

    always_ff @(posedge clk) begin
      if (allocate[entry]) begin
        head[entry] <= new_head;
      end else if (promote[entry]) begin
        head[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[entry]) begin
        tail[entry] <= 1'b1;
      end else if (link[entry]) begin
        tail[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate[entry]) begin
        in_batch[entry] <= 1'b0;
      end else if (close && close_bank[entry]) begin
        in_batch[entry] <= close_row[entry];
      end
    end

    always_ff @(posedge clk) begin
      if (link[entry]) begin
        successor[entry] <= write_index;
      end
    end

    // Payload, written once per request
    mcs_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_command <= write_command;
      stored_finish <= write_finish;
    end

    assign command[entry] = stored_command;
    assign finish[entry] = stored_finish;

    assign entry_bank[entry] = command[entry][COMMAND_BANK_MSB:COMMAND_BANK_LSB];
  end

  assign entry_valid = valid;
  assign entry_candidate = valid & head & ~in_batch;
  assign entry_finish = finish;

  // New row list, offered to its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proposal_valid <= 1'b0;
    end else begin
      proposal_valid <= write_valid & ~link_any;
    end
  end

  always_ff @(posedge clk) begin
    proposal_bank <= write_command[COMMAND_BANK_MSB:COMMAND_BANK_LSB];
    proposal_index <= write_index;
    proposal_finish <= write_finish;
  end

  // Gate-level runs start every register at random, so the checks wait
  // for the first reset
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // Table rules
  release_of_valid_entry : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    release_valid |-> valid[release_index]
  );

  write_to_free_entry : assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    write_valid |-> free != '0
  );

endmodule
