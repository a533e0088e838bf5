# ------------------------------------------------------------------
# mcs_top_eco.limits.toml
# Sign-off limits of the top level after its ECO
# ------------------------------------------------------------------

# Kit and cell ceiling, twice the planned 36,000
kind = "block"
kit = "asap7"
cells = 72000

# Power and routing
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.0 }

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

[[timing.clock]]
name = "clk_ch*"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_fwd*"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface
[[timing.port]]
name = "link*_req_*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "link*_credit"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "sts*"
modes = ["func"]
input_ns = [0.450, 1.217]
against = "pin"

[[timing.port]]
name = "cmd*"
modes = ["func"]
output_ns = [-0.180, 0.180]
against = "pin"

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Throughput
[[goal]]
figure = "bench_accepted_per_kcycle"
min = 1900

# Die outline at RTL freeze, 597.942 x 249.210 um
[[goal]]
figure = "die_area_um2"
max = 149014
