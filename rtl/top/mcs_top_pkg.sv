// ------------------------------------------------------------------
// mcs_top_pkg.sv
// Operation types of the slice pipeline
// ------------------------------------------------------------------

package mcs_top_pkg;

  typedef enum logic [1:0] {
    OP_INTAKE = 2'd0,
    OP_CHARGE = 2'd1,
    OP_SCRUB  = 2'd2,
    OP_SWEEP  = 2'd3
  } op_t;

endpackage
