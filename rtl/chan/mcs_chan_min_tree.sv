// ------------------------------------------------------------------
// mcs_chan_min_tree.sv
// Least-key select tree with modular key compare
// ------------------------------------------------------------------

module mcs_chan_min_tree #(
  parameter int COUNT     = 8,
  parameter int KEY_BITS  = 20,
  parameter int DATA_BITS = 6
) (
  input  logic [COUNT-1:0]                in_valid,
  input  logic [COUNT-1:0][KEY_BITS-1:0]  in_key,
  input  logic [COUNT-1:0][DATA_BITS-1:0] in_data,
  output logic                            out_valid,
  output logic [KEY_BITS-1:0]             out_key,
  output logic [DATA_BITS-1:0]            out_data
);

  localparam int LEVELS = $clog2(COUNT);
  localparam int WIDTH  = 1 << LEVELS;

  // Levels of the tree, leaves padded to a power of two
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0]                valid;
    logic [NODES-1:0][KEY_BITS-1:0]  key;
    logic [NODES-1:0][DATA_BITS-1:0] data;

    if (level == 0) begin : g_leaf
      for (genvar node = 0; node < NODES; node++) begin : g_node
        if (node < COUNT) begin : g_used
          assign valid[node] = in_valid[node];
          assign key[node] = in_key[node];
          assign data[node] = in_data[node];
        end else begin : g_pad
          assign valid[node] = 1'b0;
          assign key[node] = '0;
          assign data[node] = '0;
        end
      end
    end else begin : g_merge
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic                left_valid;
        logic                right_valid;
        logic [KEY_BITS-1:0] left_key;
        logic [KEY_BITS-1:0] right_key;
        logic [KEY_BITS-1:0] difference;
        logic                take_right;

        assign left_valid = g_level[level-1].valid[2*node];
        assign right_valid = g_level[level-1].valid[2*node+1];
        assign left_key = g_level[level-1].key[2*node];
        assign right_key = g_level[level-1].key[2*node+1];
        assign difference = right_key - left_key;

        // Ties go to the left, the lower position
        assign take_right = right_valid & (~left_valid | difference[KEY_BITS-1]);

        assign valid[node] = left_valid | right_valid;
        assign key[node] = take_right ? right_key : left_key;
        assign data[node] = take_right ? g_level[level-1].data[2*node+1] : g_level[level-1].data[2*node];
      end
    end
  end

  assign out_valid = g_level[LEVELS].valid[0];
  assign out_key = g_level[LEVELS].key[0];
  assign out_data = g_level[LEVELS].data[0];

endmodule
