// ------------------------------------------------------------------
// mcs_chan_pkg.sv
// Shared sizes and finish-time compare of the partition
// ------------------------------------------------------------------

package mcs_chan_pkg;

  localparam int FINISH_BITS = 20;
  localparam int KEY_BITS    = FINISH_BITS + 1;
  localparam int ROW_BITS    = 17;

  // Command word fields
  localparam int COMMAND_BANK_MSB = 46;
  localparam int COMMAND_BANK_LSB = 42;
  localparam int COMMAND_ROW_MSB  = 41;
  localparam int COMMAND_ROW_LSB  = 25;
  localparam int THREAD_MSB       = 17;
  localparam int THREAD_LSB       = 10;

  // Finish times are compared modulo 2^20, so a is earlier than b when
  // (a - b) mod 2^20 lies in the upper half of the range.
  function automatic logic finish_earlier(
    input logic [FINISH_BITS-1:0] a,
    input logic [FINISH_BITS-1:0] b
  );
    logic [FINISH_BITS-1:0] difference;
    difference = a - b;
    return difference[FINISH_BITS-1];
  endfunction

  // A key is the finish time and a low bit that is 0 for a batch member,
  // so that the open row's batch wins a tie.
  function automatic logic key_earlier(
    input logic [KEY_BITS-1:0] a,
    input logic [KEY_BITS-1:0] b
  );
    logic [KEY_BITS-1:0] difference;
    difference = a - b;
    return difference[KEY_BITS-1];
  endfunction

endpackage
