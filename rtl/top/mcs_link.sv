// ------------------------------------------------------------------
// mcs_link.sv
// Request link input register, buffer and credits
// ------------------------------------------------------------------

module mcs_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [64:6] req_data,
  output logic        credit,
  input  logic        credit_enable,

  output logic [7:0]  pending,
  input  logic [7:0]  grant,
  output logic        dispatch_valid,
  output logic [2:0]  dispatch_subchannel,
  output logic [55:0] dispatch_data
);

  // ------------------------------------------------------------------
  // I1 input register
  // ------------------------------------------------------------------

  logic        input_valid;
  logic [64:6] input_data;
  logic [58:0] input_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= req_data;
  end

  // Address map
  assign input_entry = {input_data[8:6],
                        input_data[54:47],
                        input_data[38],
                        input_data[11:9],
                        input_data[13:12],
                        input_data[37:21],
                        input_data[20:14],
                        input_data[46:39],
                        input_data[64:55]};

  // ------------------------------------------------------------------
  // Buffer of six entries with age order
  // ------------------------------------------------------------------

  // Row k of the age matrix marks the entries that are older than entry
  // k. Entries are written once and never move.
  logic [5:0]       entry_valid;
  logic [5:0][58:0] entry;
  logic [5:0][5:0]  older;

  // Candidates, the I1 request youngest
  logic [6:0]       candidate_valid;
  logic [6:0][58:0] candidate;
  logic [6:0]       eligible;
  logic [6:0]       pick;

  assign candidate       = {input_entry, entry};
  assign candidate_valid = {input_valid, entry_valid};

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      eligible[k] = candidate_valid[k] && grant[candidate[k][58:56]];
    end
    for (int s = 0; s < 8; s++) begin
      pending[s] = 1'b0;
      for (int k = 0; k < 7; k++) begin
        pending[s] = pending[s] || (candidate_valid[k] && candidate[k][58:56] == 3'(s));
      end
    end
  end

  // Oldest eligible candidate
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      pick[k] = eligible[k] && !(|(eligible[5:0] & older[k]));
    end
    pick[6] = eligible[6] && !(|eligible[5:0]);
  end

  always_comb begin
    dispatch_subchannel = '0;
    dispatch_data = '0;
    for (int k = 0; k < 7; k++) begin
      dispatch_subchannel = dispatch_subchannel | ({3{pick[k]}} & candidate[k][58:56]);
      dispatch_data = dispatch_data | ({56{pick[k]}} & candidate[k][55:0]);
    end
  end

  assign dispatch_valid = |eligible;

  // Allocation of a free entry to the I1 request. One is always free
  // while I1 holds a request, because the mesh holds no more than six
  // credits.
  logic       append;
  logic [5:0] free_first;
  logic [5:0] allocate;
  logic [5:0] remaining;

  assign append     = input_valid && !pick[6];
  assign free_first = ~entry_valid & (entry_valid + 6'd1);
  assign allocate   = {6{append}} & free_first;
  assign remaining  = entry_valid & ~pick[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      older       <= '0;
    end else begin
      entry_valid <= remaining | allocate;
      for (int k = 0; k < 6; k++) begin
        if (allocate[k]) begin
          older[k] <= remaining;
        end else begin
          older[k] <= older[k] & ~allocate;
        end
      end
    end
  end

  for (genvar k = 0; k < 6; k++) begin : gen_entry
    logic        entry_clock;
    logic [58:0] value;

    mcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= input_entry;
    end

    assign entry[k] = value;
  end

  // ------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------

  // The six credits of the buffer are owed from reset and returned once
  // the slices have settled, then one for every entry that leaves.
  logic [2:0] owed;
  logic       pulse;

  assign pulse = credit_enable && (owed != 3'd0 || dispatch_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed   <= 3'd6;
      credit <= 1'b0;
    end else begin
      owed   <= owed + 3'(dispatch_valid) - 3'(pulse);
      credit <= pulse;
    end
  end

endmodule
