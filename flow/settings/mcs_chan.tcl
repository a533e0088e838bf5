# ------------------------------------------------------------------
# mcs_chan.tcl
# Layout settings of the subchannel partition by stage
# ------------------------------------------------------------------

# ==================================================================
# All stages
# ==================================================================

set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4* DFFLQx4* DFFASRH* DHL* DLL*
}

# ==================================================================
# Floorplan
# ==================================================================

# Outline frozen at RTL freeze, where the synthesized cells, counted
# as scan flip-flops, filled 58% of its core
set floorplan(die_size)      {55.782 125.820}
set floorplan(core_margin)   1.08
set floorplan(site)          asap7sc7p5t
set floorplan(signal_layers) M2-M6
set floorplan(clock_layers)  M4-M6
set floorplan(tap_cell)      TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)  24

# Lane pins on the south edge, west to east, clk_fwd amid the command
set floorplan(south_pins) {}
for {set bit 0} {$bit < 32} {incr bit} { lappend floorplan(south_pins) sts_ready\[$bit\] }
lappend floorplan(south_pins) sts_refresh sts_credit sts_parity rst_ch_n clk_ch
for {set bit 0} {$bit < 24} {incr bit} { lappend floorplan(south_pins) cmd_data\[$bit\] }
lappend floorplan(south_pins) clk_fwd
for {set bit 24} {$bit < 48} {incr bit} { lappend floorplan(south_pins) cmd_data\[$bit\] }
lappend floorplan(south_pins) cmd_valid cmd_parity

# Ring enters from the west neighbour and leaves to the east
set floorplan(north_pins) [concat \
    ring_in_data\[*\] ring_in_valid clk_ring rst_ring_n \
    scan_en scan_in\[*\] scan_out\[*\] \
    q_valid q_data\[*\] q_ready \
    ret_valid ret_data\[*\] ret_ready \
    ring_out_data\[*\] ring_out_valid]

set floorplan(pin_layer)     M5
set floorplan(pin_edge_gap)  1.0

# ==================================================================
# Power grid
# ==================================================================

set grid(rail_width)     0.018
set grid(m5_width)       0.12
set grid(m5_pitch)       6.48
set grid(m5_offset)      1.0
set grid(m6_width)       0.288
set grid(m6_pitch)       6.48
set grid(m6_offset)      1.5

# ==================================================================
# Scan
# ==================================================================

# Both stages of every synchronizer stay plain flip-flops
set scan(synchronizers)  {*sync_stage1* *sync_stage2*}
set scan(enable)         scan_en

# Chains by clock pin: clk_ch holds almost every flip-flop
set scan(chains)         {clk_ch {0 1 2} clk_ring {3}}
set scan(band)           4.32

# ==================================================================
# Global placement
# ==================================================================

set global_place(density)       0.68

# Command flip-flops and the clk_fwd cells in two rows at the lane pins
# for the placer, then with their inverters in three
set global_place(lane_ports)    {cmd_data[*] cmd_valid cmd_parity}
set global_place(lane_clock)    clk_fwd
set global_place(lane_rows)     2
set global_place(slot_rows)     3
set global_place(lane_width)    38.0
set global_place(lane_row_base) 1

# The strongest scan flip-flop launches every command bit. Its shorter
# clock-to-output leaves less delay past the lane leaf for OCV to
# spread, 18 ps against 25 ps of the smallest at the slow corner.
set global_place(lane_flop)     SDFHx4_ASAP7_75t_R

# ==================================================================
# Detailed placement
# ==================================================================

set detail_place(setup_margin)  0.0
set detail_place(max_util)      0.80
set detail_place(output_buffer) BUFx4f_ASAP7_75t_R
set detail_place(fixed_buffers) {cmd_data[*] cmd_valid cmd_parity}

# Clock of each output port's budget, for the slack report
set detail_place(port_clocks) {
    clk_fwd  {cmd_data[*] cmd_valid cmd_parity}
    clk_ch   {q_ready ret_valid ret_data[*] scan_out[0] scan_out[1] scan_out[2]}
    clk_ring {ring_out_data[*] ring_out_valid scan_out[3]}
}

# ==================================================================
# Clock tree
# ==================================================================

# One threshold for every tree cell, so that both corners scale alike
set clock_tree(buffers)       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree(root_buffer)   BUFx12f_ASAP7_75t_L
set clock_tree(max_skew)      40

# The 50 command flip-flops and the clk_fwd inverter share this leaf
set clock_tree(lane_buffer)   BUFx12f_ASAP7_75t_L

# Every lane bit gets the same strong inverter between its flip-flop
# and its port buffer, so that wire lengths move the window less. The
# mirror's delay cell is sized to the lane's strong flip-flops, where
# the slowest of its kind left clk_fwd 27 ps late at the slow corner.
set clock_tree(lane_inverter) INVx3_ASAP7_75t_R
set clock_tree(mirror_delay)  HB3xp67_ASAP7_75t_R

# Hold is repaired past sign-off, because flat timing at the top reads
# a partition's hold 4 to 6 ps worse than its own run
set clock_tree(setup_margin)  20
set clock_tree(hold_margin)   12
set clock_tree(max_util)      0.80

# ==================================================================
# Global route
# ==================================================================

set global_route(adjustment)   {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set global_route(setup_margin) 10
set global_route(hold_margin)  12

# ==================================================================
# Detailed route
# ==================================================================

set detail_route(bottom_layer) M2
set detail_route(top_layer)    M6

# ==================================================================
# ECO
# ==================================================================

set eco(setup_margin) 5
set eco(hold_margin)  10
set eco(max_util)     0.85

# ==================================================================
# Finish
# ==================================================================

# Fill without decap, placed after routing, so that no cell metal
# comes near the router's wires. Each threshold needs its own fill to
# keep its implant whole.
set finish(fill_cells) {}
foreach vt {R L SL} {
    lappend finish(fill_cells) FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
