// ------------------------------------------------------------------
// mcs_stamp.sv
// Virtual-clock word update of slice stage I4
// ------------------------------------------------------------------

module mcs_stamp
  import mcs_top_pkg::*;
(
  input  op_t          op,
  input  logic [2:0]   bank_group,
  input  logic [8:0]   operand,
  input  logic [10:0]  operand_triple,
  input  logic [11:0]  increment,
  input  logic [14:0]  offset,
  input  logic [14:0]  vt,
  input  logic [127:0] word,
  output logic [127:0] word_next,
  output logic [46:0]  charge
);

  // Word layout: stride in [7:0], clock j in [8+15j +: 15]
  logic [14:0] clock [8];
  logic [14:0] behind [8];
  logic [7:0]  raise;
  logic [14:0] clock_group;
  logic        later;
  logic [14:0] ahead;
  logic [14:0] distance_window;
  logic [14:0] finish;
  logic        saturate;
  logic [14:0] limit;
  logic [16:0] product;
  logic [10:0] multiple [4];
  logic [14:0] distance;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      clock[j]  = word[8+15*j +: 15];
      behind[j] = vt - clock[j];
      raise[j]  = !behind[j][14];
    end
  end

  assign clock_group = clock[bank_group];

  // Start and finish of a request. The offset is the increment less VT,
  // so a later clock needs one add to find the distance past VT.
  assign distance        = clock_group - vt;
  assign later           = !distance[14] && (distance[13:0] != 14'd0);
  assign ahead           = clock_group + 15'(increment);
  assign distance_window = clock_group + offset;
  assign saturate        = distance_window > 15'd4096;
  assign limit           = vt + 15'd4096;

  always_comb begin
    if (!later) begin
      finish = vt + 15'(increment);
    end else if (saturate) begin
      finish = limit;
    end else begin
      finish = ahead;
    end
  end

  // Charge terms, finished in I5. The stride arrives late from the SRAM
  // or the bypass, so its bit pairs only select among multiples of the
  // operand that I3 has prepared.
  always_comb begin
    product = '0;
    for (int k = 0; k < 4; k++) begin
      case (word[2*k +: 2])
        2'd0:    multiple[k] = '0;
        2'd1:    multiple[k] = 11'(operand);
        2'd2:    multiple[k] = {1'b0, operand, 1'b0};
        default: multiple[k] = operand_triple;
      endcase
      product = product + (17'(multiple[k]) << (2 * k));
    end
  end

  assign charge   = {product, distance, limit};

  // New word
  always_comb begin
    word_next[7:0] = word[7:0];
    if (op == OP_INTAKE) begin
      word_next[7:0] = operand[7:0];
    end else if (op == OP_SWEEP) begin
      word_next[7:0] = 8'd0;
    end
    for (int j = 0; j < 8; j++) begin
      word_next[8+15*j +: 15] = clock[j];
      if (op == OP_SWEEP || (op == OP_SCRUB && raise[j])) begin
        word_next[8+15*j +: 15] = vt;
      end else if (op == OP_INTAKE && bank_group == 3'(j)) begin
        word_next[8+15*j +: 15] = finish;
      end
    end
  end

endmodule
