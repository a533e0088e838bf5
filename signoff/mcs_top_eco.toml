# ------------------------------------------------------------------
# mcs_top_eco.toml
# Sign-off configuration of the top level of release 1.3
# ------------------------------------------------------------------

include  = ["signoff/mcs_top_eco.limits.toml", "signoff/mcs_top_$partition.toml"]
design   = "design_eco.json"
patience = 4

# ==================================================================
# Built views
# ==================================================================

# The layout stage can be set for a check on an earlier database
# (-D stage=detail_place); sign-off reads the final one.
[vars]
stage     = "final"
partition = "eco_views"

# The release tree lays the patched RTL out with the 1.1 flow
[files]
synth = "build/release_1_3/mcs_top/synth.v"
def   = "build/release_1_3/mcs_top/$stage.def"
gds   = "build/release_1_3/mcs_top/final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mcs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mcs_top_shift.sdc"]

# ==================================================================
# Macros
# ==================================================================

[[macro]]
name = "fakeram_256x128"


# The release partition's views, and the register file's LEF as the
# layout used it, stand in signoff/mcs_top_eco_views.toml. An early
# run on the synthesized netlist takes signoff/mcs_top_rtl.toml
# instead (-D partition=rtl), where the partition has its RTL's ports
# and no arcs, because CI does not build its views.

# ==================================================================
# Port budgets
# ==================================================================

# Drivers and loads of every port, and the scan ports, which the
# specification leaves to the project. Each chain gets 30% of its own
# clock's period outside the block.

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct = [0.0, 29.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0.0, 29.0]

# In shift the tester compares scan_out alone and holds every
# functional input steady, so only the scan ports carry a budget there.
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# ==================================================================
# Crossings
# ==================================================================

# The link inputs are timed against clk_core and the status lanes
# against clk_ch<i> at the pins, as the specification gives them, so
# neither has an entry.

# The partitions take the raw reset pins and synchronize them inside,
# where their own sign-off judges the chains.
[[crossing]]
scheme = "other"
from   = ["rst_ring_n", "rst_ch*_n"]
to     = ["u_chan*.rst_ch_n", "u_chan*.rst_ring_n"]
reason = "raw reset into a partition pin, synchronized inside the partition by its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n", "rst_ch*_n"]
reason = "each reset pin is asynchronous and passes a two-stage reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slice*.u_queue.write_gray", "u_slice*.u_queue.read_gray"]
reason = "Gray-coded pointers of the request queue between clk_core and clk_ch<i>"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slice*.u_return_fifo.write_gray", "u_slice*.u_return_fifo.read_gray"]
reason = "Gray-coded pointers of the return FIFO between clk_ch<i> and clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slice*.u_fifo_reset.core_live", "u_slice*.u_fifo_reset.chan_live"]
reason = "live flags that keep both sides of a two-clock FIFO idle until the other side is out of reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_hit_cost_cdc.src_request", "u_regs.u_hit_cost_cdc.dst_acknowledge", "u_regs.u_hit_cost_cdc.dst_fresh"]
reason = "toggle handshake of the hit_cost copy from clk_ring into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.gen_discard*.u_discard_cdc.src_request", "u_regs.gen_discard*.u_discard_cdc.dst_acknowledge"]
reason = "toggle handshake of the discard count copies from clk_core into clk_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_reset_sync.u_sync.sync_stage2"]
to     = ["u_regs.u_ring_core_reset_sync.*"]
reason = "the ring reset, synchronized into clk_ring, into the reset synchronizer of the discard copies' clk_core side"

[[crossing]]
scheme = "qualified"
from   = ["u_slice*.u_return_fifo.gen_entry*.value"]
reason = "return FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_hit_cost_cdc.src_hold"]
reason = "configuration word held stable while the synchronized request loads it into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.gen_discard*.u_discard_cdc.src_hold"]
reason = "counter copies held stable while the synchronized request loads them into clk_ring, because their clk_core side is reset only by the ring reset taken from the ring side's synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan_en is held low in functional operation and changes only while the clocks are stopped"

# ==================================================================
# Structure
# ==================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where top scan chains 2 and 3 pass from one clock root to the next; transparent while their clock is low"

[[allow]]
what   = "unread_input"
names  = [
    "link*_req_data[0]", "link*_req_data[1]", "link*_req_data[2]", "link*_req_data[3]", "link*_req_data[4]", "link*_req_data[5]",
    "link*_req_data[65]", "link*_req_data[66]", "link*_req_data[67]", "link*_req_data[68]", "link*_req_data[69]", "link*_req_data[70]",
    "link*_req_data[71]", "link*_req_data[72]", "link*_req_data[73]", "link*_req_data[74]", "link*_req_data[75]", "link*_req_data[76]",
    "link*_req_data[77]", "link*_req_data[78]", "link*_req_data[79]", "link*_req_data[80]", "link*_req_data[81]", "link*_req_data[82]",
    "link*_req_data[83]", "link*_req_data[84]", "link*_req_data[85]", "link*_req_data[86]", "link*_req_data[87]", "link*_req_data[88]",
    "link*_req_data[89]", "link*_req_data[90]", "link*_req_data[91]", "link*_req_data[92]", "link*_req_data[93]", "link*_req_data[94]",
    "link*_req_data[95]", "link*_req_data[96]", "link*_req_data[97]", "link*_req_data[98]", "link*_req_data[99]", "link*_req_data[100]",
    "link*_req_data[101]", "link*_req_data[102]", "link*_req_data[103]", "link*_req_data[104]", "link*_req_data[105]", "link*_req_data[106]",
    "link*_req_data[107]", "link*_req_data[108]", "link*_req_data[109]", "link*_req_data[110]", "link*_req_data[111]", "link*_req_data[112]",
    "link*_req_data[113]", "link*_req_data[114]", "link*_req_data[115]", "link*_req_data[116]", "link*_req_data[117]", "link*_req_data[118]",
    "link*_req_data[119]", "link*_req_data[120]", "link*_req_data[121]", "link*_req_data[122]", "link*_req_data[123]", "link*_req_data[124]",
    "link*_req_data[125]", "link*_req_data[126]", "link*_req_data[127]",
]
reason = "byte offset and reserved bits of the request word, which the specification says are ignored"

# ==================================================================
# Frozen against release 1.1
# ==================================================================

# The top is laid out again on its 1.1 floorplan
[frozen]
start  = "build/mcs_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 changes the function of both levels and lays them out again, and keeps the top's ports, pins and outline for chip integration"

# ==================================================================
# Targets of release 1.3
# ==================================================================

# The setup target of release 1.1, at least the figure of release 1.0
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0193
