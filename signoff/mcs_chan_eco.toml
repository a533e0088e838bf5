# ------------------------------------------------------------------
# mcs_chan_eco.toml
# Sign-off configuration of the partition of release 1.3
# ------------------------------------------------------------------

include  = "signoff/mcs_chan_eco.limits.toml"
design   = "designs/mcs_chan_eco.json"
patience = 2

# ==================================================================
# Built views
# ==================================================================

# The layout stage can be set for a check on an earlier database
# (-D stage=detail_place); sign-off reads the final one.
[vars]
stage = "final"

# The release tree lays the patched RTL out with the 1.1 flow
[files]
synth = "build/release_1_3/mcs_chan/synth.v"
def   = "build/release_1_3/mcs_chan/$stage.def"
gds   = "build/release_1_3/mcs_chan/final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mcs_chan_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcs_chan_shift.sdc"]

# ==================================================================
# Port budgets
# ==================================================================

# The partition's share of the top's budgets. Lane ports keep the
# specification's window at the pins. Slice ports get 1.0 ns of the
# clk_ch period for the slice register and the wire through the slice
# band. The ring and the clk_ring chain get 4 ns of the top's 5 ns.

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name     = "sts*"
modes    = ["func"]
input_ns = [0.450, 1.217]
against  = "pin"

[[timing.port]]
name      = "cmd*"
modes     = ["func"]
output_ns = [-0.180, 0.180]
against   = "pin"

[[timing.port]]
name     = "q_valid"
modes    = ["func"]
input_ns = [0.020, 1.0]

[[timing.port]]
name     = "q_data*"
modes    = ["func"]
input_ns = [0.020, 1.0]

[[timing.port]]
name     = "ret_ready"
modes    = ["func"]
input_ns = [0.020, 1.0]

[[timing.port]]
name      = "q_ready"
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "ret_*"
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]

# Chains 0 to 2 are on clk_ch and chain 3 on clk_ring
[[timing.port]]
name     = "scan_in[3]"
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out[3]"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.020, 0.666]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.666]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# ==================================================================
# Crossings
# ==================================================================

# The status lane is sampled on clk_ch with the input delays of the
# specification's window, so it is a synchronous input and has no entry.

[[crossing]]
scheme = "reset"
from   = ["rst_ch_n", "rst_ring_n"]
reason = "each reset pin is asynchronous and passes a two-stage reset synchronizer in each domain that uses it, rst_ring_n in clk_ring and, for the count copies, in clk_ch"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_hit_cost_cdc.src_request", "u_ring.u_hit_cost_cdc.dst_acknowledge", "u_ring.u_hit_cost_cdc.dst_fresh",
          "u_ring.u_miss_cost_cdc.src_request", "u_ring.u_miss_cost_cdc.dst_acknowledge", "u_ring.u_miss_cost_cdc.dst_fresh",
          "u_ring.u_hold_cycles_cdc.src_request", "u_ring.u_hold_cycles_cdc.dst_acknowledge", "u_ring.u_hold_cycles_cdc.dst_fresh",
          "u_ring.u_credit_init_cdc.src_request", "u_ring.u_credit_init_cdc.dst_acknowledge", "u_ring.u_credit_init_cdc.dst_fresh"]
reason = "toggle handshakes of the four configuration register copies from clk_ring into clk_ch"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset_sync.u_sync.sync_stage2"]
reason = "the ring reset, synchronized into clk_ring, into the reset synchronizer of the count copies' clk_ch side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_parity_cdc.src_request", "u_ring.u_parity_cdc.dst_acknowledge"]
reason = "toggle handshake of the parity error count copy from clk_ch into clk_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_outstanding_cdc.src_request", "u_ring.u_outstanding_cdc.dst_acknowledge"]
reason = "toggle handshake of the outstanding command count copy from clk_ch into clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_hit_cost_cdc.src_hold", "u_ring.u_miss_cost_cdc.src_hold", "u_ring.u_hold_cycles_cdc.src_hold",
          "u_ring.u_credit_init_cdc.src_hold"]
reason = "configuration registers held stable while the synchronized request loads them into clk_ch"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_parity_cdc.src_hold", "u_ring.u_outstanding_cdc.src_hold"]
reason = "counter copies held stable while the synchronized request loads them into clk_ring, because their clk_ch side is reset only by the ring reset taken from the ring side's synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan_en is held low in functional operation and changes only while the clocks are stopped"

# ==================================================================
# Bench at the partition's ports
# ==================================================================

# The top's bench reaches the partition only through the slices. This
# bench drives mcs_chan at its own ports and carries the port checker.
[[extra_bench]]
top       = "mcs_chan_tb"
files     = ["build/mcs_chan_eco/src/model/mcs_model_pkg.sv", "build/mcs_chan_eco/src/tb/mcs_backend.sv", "build/mcs_chan_eco/src/tb/mcs_chan_checker.sv", "build/mcs_chan_eco/src/tb/mcs_chan_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload",      "+test=release",       "+test=reset_chan", "+test=reset_ring",
             "+test=reset_core",    "+test=single_credit", "+test=bank_hold",  "+test=miss_only",
             "+test=parity",        "+test=row_order",     "+test=backpressure", "+test=random +seed=3"]

# ==================================================================
# Frozen against release 1.1
# ==================================================================

# The partition is laid out again in the 1.1 outline with the 1.1 pins,
# so that the top's floorplan, pins and partition abstract hold
[frozen]
start  = "build/mcs_chan/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 changes the partition's function and lays it out again, and keeps its ports, pins and outline for the top's floorplan"
