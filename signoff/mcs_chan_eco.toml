# ------------------------------------------------------------------
# mcs_chan_eco.toml
# Sign-off configuration of the partition after its ECO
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

# The ECO's netlist is the patched RTL synthesized again, so that
# equivalence compares the layout with the functional change.
[files]
synth = "build/mcs_chan_eco/synth.v"
def   = "build/mcs_chan_eco/$stage.def"
gds   = "build/mcs_chan_eco/final.gds"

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
from   = ["u_ring.u_config_cdc.src_request", "u_ring.u_config_cdc.dst_acknowledge", "u_ring.u_config_cdc.dst_fresh"]
reason = "toggle handshake of the configuration copy from clk_ring into clk_ch"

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
from   = ["u_ring.u_config_cdc.src_hold"]
reason = "configuration word held stable while the synchronized request loads it into clk_ch"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_parity_cdc.src_hold", "u_ring.u_outstanding_cdc.src_hold"]
reason = "counter copies held stable while the synchronized request loads them into clk_ring"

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

# The start is the 1.1 final database, rebuilt by make. Only the
# ECO's own cells and the fill of its window may differ.
[frozen]
start  = "build/mcs_chan/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # New flip-flops of the outstanding count copy and of the ring reset
    # synchronizer in clk_ch, which join clock leaves as new sinks
    "u_ring.u_outstanding_cdc.*", "u_ring_ch_reset_sync.*",
    # Gates of the old read data cones of read_low[0] to read_low[4] and
    # of the parity copy's source request, removed once their registers
    # took the patched cones
    "_25293_", "_25294_", "_25295_", "_25296_", "_25297_", "_25298_", "_25299_", "_25300_",
    "_25301_", "_25302_", "_25303_", "_25304_", "_25305_", "_25306_", "_38356_",
]
reason = "the 18 new flip-flops of the outstanding count copy and the ring reset synchronizer are new clock tree sinks, and the 15 gates that fed the changed read data and parity request registers are removed by the patch"

# ==================================================================
# Targets of the ECO
# ==================================================================

# Each slack may lie at most 5 ps below its release 1.1 figure (R20)
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0572

[[goal]]
figure = "setup_slack_func_TT_ns"
min    = 0.2463

[[goal]]
figure = "setup_slack_func_FF_ns"
min    = 0.3442

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 1.3982

[[goal]]
figure = "setup_slack_shift_TT_ns"
min    = 1.4719

[[goal]]
figure = "setup_slack_shift_FF_ns"
min    = 1.5118

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.0203

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0.0144

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0077

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.0203

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0.0144

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0077

# No start cell moves
[[goal]]
figure = "cells_moved"
max    = 0
