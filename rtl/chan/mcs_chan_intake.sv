// ------------------------------------------------------------------
// mcs_chan_intake.sv
// Queue port and finish-time extension
// ------------------------------------------------------------------

module mcs_chan_intake #(
  parameter int DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        q_valid,
  input  logic [63:0] q_data,
  output logic        q_ready,

  input  logic [19:0] virtual_time,
  input  logic        release_valid,

  output logic        write_valid,
  output logic [47:0] write_command,
  output logic [19:0] write_finish,
  output logic        sync_request
);

  localparam int CW = $clog2(DEPTH + 1);

  logic          accept;
  logic          accept_request;
  logic          sync_valid;
  logic          sync_last;
  logic          word_valid;
  logic [63:0]   word;
  logic [CW-1:0] used;
  logic [CW-1:0] used_next;
  logic [14:0]   finish_offset;

  // Queue word register
  // A sync word is taken whatever q_ready says, so that a full table can't
  // hold back the answer. It takes no entry, and it is taken once even where
  // the slice holds it valid for several cycles, to avoid a second answer.
  assign sync_valid = q_valid & q_data[63];
  assign accept_request = q_valid & q_ready & ~q_data[63];
  assign accept = accept_request | (sync_valid & ~sync_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      sync_last <= 1'b0;
    end else begin
      word_valid <= accept;
      sync_last <= sync_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word <= q_data;
    end
  end

  // Request or sync word
  assign write_valid = word_valid & ~word[63];
  assign sync_request = word_valid & word[63];
  assign write_command = word[47:0];

  // Finish time, extended to 20 bits around the virtual time
  assign finish_offset = word[62:48] - virtual_time[14:0];
  assign write_finish = virtual_time + {{5{finish_offset[14]}}, finish_offset};

  // Table occupancy
  // q_ready is registered, so a word accepted in this cycle is counted
  // before the next one is allowed in.
  assign used_next = used + CW'(write_valid) - CW'(release_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      q_ready <= 1'b0;
    end else begin
      used <= used_next;
      q_ready <= (used_next + CW'(accept_request)) < CW'(DEPTH);
    end
  end

endmodule
