# ------------------------------------------------------------------
# mcs_chan_eco.limits.toml
# Sign-off limits of the partition after its ECO
# ------------------------------------------------------------------

# Kit and cell ceiling
kind = "block"
kit = "asap7"
cells = 48000

# Power and routing
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# Clocks by mode
[[timing.clock]]
name = "clk_ch"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_fwd"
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

# Throughput
[[goal]]
figure = "bench_release_per_kcycle"
min = 950

# Partition outline at RTL freeze, 55.782 x 125.820 um
[[goal]]
figure = "die_area_um2"
max = 7019
