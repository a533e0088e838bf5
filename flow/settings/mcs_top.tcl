# ------------------------------------------------------------------
# mcs_top.tcl
# Layout settings of the top level by stage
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

# Outline frozen at RTL freeze, 2.4:1
set floorplan(die_size)        {597.942 249.210}
set floorplan(site)            asap7sc7p5t
set floorplan(core_margin_x)   0.864
set floorplan(core_margin_y)   1.08
set floorplan(signal_layers)   M2-M7
set floorplan(clock_layers)    M4-M7

# Partitions and macros sit on a grid of 0.432 um, the least common
# multiple of the site width and the M2 to M6 track pitches, so that
# their pins and supply stripes fall on the top's tracks.
set floorplan(grid)            0.432

# Regions from south to north
set floorplan(south_strip)     15.12
set floorplan(north_strip)     8.1

# Partition row, west to east, with the intake area after partition 3
set floorplan(partitions)      {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}
set floorplan(intake_after)    u_chan3
set floorplan(channel)         12.0
set floorplan(intake_width)    80.0
set floorplan(partition_layers) {M1 M2 M3 M4 M5 M6}

# Slice cluster over partitions 2 to 5 and the intake area. Each slice
# has its two macros facing each other across its own logic, and
# neighbouring slices are mirrored so that macro backs abut.
set floorplan(cluster_from)    u_chan2
set floorplan(cluster_to)      u_chan5
set floorplan(slices)          8
set floorplan(slice_gap)       22.0
# The ? stands for the hierarchy divider of the netlist
set floorplan(vc_macro)        {u_slice%d?u_vc_ram?u_macro}
set floorplan(queue_macro)     {u_slice%d?u_queue_ram?u_macro}

# Rows beside a macro that are too narrow for a tap are removed. The
# least slice gap above keeps the rows between two macros, halos
# taken off, wider than that.
set floorplan(tap_cell)        TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)    24
set floorplan(row_min_width)   14.0

# The SRAM pins lie on every M4 track of their edge, so rows and the
# core grid's vias stay this far off, and the pins leave on M4 before
# they turn up.
set floorplan(macro_halo)      2.16

# Clock multiplexers, fixed beside the clock pins that they feed:
# clk_ch under the partition, clk_ring over it, roots under their ports
set floorplan(partition_muxes) {
    u_lane%d_clock_mux      clk_ch   south
    u_lane%d_ring_clock_mux clk_ring north
}
set floorplan(root_muxes) {
    u_core_clock_mux clk_core
    u_ring_clock_mux clk_ring
}
set floorplan(mux_distance)    2.0

# Pins
set floorplan(pin_layer)       M5
set floorplan(pin_size)        {0.024 0.24}

# Lane ports take the place of the partition pin that they feed or
# are fed from. The link ports share the intake area, link 0 first.
set floorplan(lane_ports) {
    cmd%d_data     cmd_data
    cmd%d_valid    cmd_valid
    cmd%d_parity   cmd_parity
    clk_fwd%d      clk_fwd
    clk_ch%d       clk_ch
    rst_ch%d_n     rst_ch_n
    sts%d_ready    sts_ready
    sts%d_refresh  sts_refresh
    sts%d_credit   sts_credit
    sts%d_parity   sts_parity
}
set floorplan(link_ports)      {link0_req_valid link0_req_data[*] link0_credit
                                link1_req_valid link1_req_data[*] link1_credit}
set floorplan(link_margin)     4.0

# North edge: ring input and top chains west of centre, clk_core in
# the middle, partition chains over their partitions, ring output at
# the east end over partition 7.
set floorplan(north_centre)    {ring_in_data[*] ring_in_valid clk_ring rst_ring_n
                                scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                scan_clk scan_mode scan_en rst_core_n clk_core
                                scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set floorplan(north_pitch)     0.96
set floorplan(ring_out)        {ring_out_data[*] ring_out_valid}

# ==================================================================
# Power grid
# ==================================================================

# Rails on M1 and M2, upright M5 and flat M6 straps as in the
# partition, and upright M7 straps over the whole core that join the
# partitions' M6 pins and carry the top's own pins.
set grid(rail_width)     0.018
set grid(m5_width)       0.12
set grid(m5_pitch)       6.48
set grid(m5_offset)      1.0
set grid(m6_width)       0.288
set grid(m6_pitch)       6.48
set grid(m6_offset)      1.5
set grid(m7_width)       0.544
set grid(m7_pitch)       8.64
set grid(m7_offset)      2.0

# The default V6 arrays break the cut spacing rule
set grid(m6_m7_cut_pitch) {0.34 0.08}

# M5 straps over each SRAM join its M4 supply bars
set grid(macro_m5_width)  0.12
set grid(macro_m5_pitch)  2.16
set grid(macro_halo)      2.0

# Static drop budget of the top, of the 3% shared with the partitions
set grid(ir_limit_pct)    2.0

# ==================================================================
# Scan
# ==================================================================

set scan(synchronizers)  {*sync_stage1* *sync_stage2*}
set scan(enable)         scan_en

# Clock roots of each chain in stitch order. The top's flip-flops sit
# on ten roots, so two chains cross roots through lockup latches.
# clk_core is shared out so that the four chains come out near equal,
# about 2,250 flip-flops each: chains 2 and 3 take it ahead of their
# clk_ch roots.
set scan(chains) {
    0 {clk_core}
    1 {clk_core}
    2 {clk_core clk_ch0 clk_ch1 clk_ch2 clk_ch3}
    3 {clk_core clk_ch4 clk_ch5 clk_ch6 clk_ch7 clk_ring}
}
set scan(band)           4.32
set scan(lockup_latch)   DLLx1_ASAP7_75t_R

# A root is the functional clock port behind its multiplexer
set scan(mux_cells)      {*_clock_mux.u_select}
set scan(mux_input)      A1

# ==================================================================
# Global placement
# ==================================================================

set global_place(density)       0.45

# ==================================================================
# Detailed placement
# ==================================================================

set detail_place(setup_margin) 0.0
set detail_place(max_util)     0.70

# ==================================================================
# Clock tree
# ==================================================================

# RVT buffers gave 610 ps of clk_core insertion at the slow corner in a
# trial, so the trees are built of SLVT buffers.
set clock_tree(buffers)          {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_tree(root_buffer)      BUFx16f_ASAP7_75t_SL
set clock_tree(max_skew)         40
set clock_tree(macros)           {fakeram_256x128 fakeregfile_128x64}
set clock_tree(macro_clock_pins) {clk wclk rclk}

# Each SRAM clock pin has a driver of its own beside the pin, tapped
# from its tree so that the SRAM is clocked this many ps before the
# registers that launch into it at the fast corner. The registers' own
# clock-to-output delay then covers most of the SRAM's 50 ps hold. One
# BUFx4f drives the 25 fF pin at under 40 ps of slew at TT.
set clock_tree(macro_driver)     BUFx4f_ASAP7_75t_SL
set clock_tree(macro_lead)       10

# Where the RTL gates an SRAM clock pin, its clock gate takes the
# driver's place. The RTL's ICGx1 gives about 330 ps of slew on the
# 25 fF pin at SS, so the gate is sized up to one that gives about 50.
set clock_tree(macro_gate)       ICGx5_ASAP7_75t_SL

# Shift clock and period, and the port that switches the roots to it
set clock_tree(shift_clock)      {scan_clk 10000}
set clock_tree(shift_select)     scan_mode

set clock_tree(setup_margin)     20
set clock_tree(max_util)         0.80

# The specification's tree limits, in ps
set clock_tree(insertion_limit)  350
set clock_tree(skew_limit)       80

# Clocks of the tree report, and the partition's report of its own
# clk_ch insertion by corner, which the slice registers are balanced to
set clock_tree(clocks) {clk_core clk_ring clk_ch0 clk_ch1 clk_ch2 clk_ch3 clk_ch4 clk_ch5 clk_ch6 clk_ch7}
set clock_tree(partition_report) build/mcs_chan/finish/clock_clk_ch_%s.txt

# ==================================================================
# Global route
# ==================================================================

set global_route(adjustment)   {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set global_route(setup_margin) 10

# The kit's hold cells delay two to three times as much as the least
# buffer for 1.4 times its area. The *xp* pattern above bars them, so
# they are freed for hold repair alone.
set global_route(hold_cells)   {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Hold is repaired once, here. On 1.0 the worst hold endpoint lost
# 7.6 ps from global to extracted routes and the flow read 0.3 ps more
# than sign-off, so 8 ps covers both.
set global_route(hold_margin)  8

# ==================================================================
# Detailed route
# ==================================================================

set detail_route(bottom_layer) M2
set detail_route(top_layer)    M7

# ==================================================================
# ECO
# ==================================================================

set eco(setup_margin) 5

# Only what routing leaves, against the flow's 0.3 ps over sign-off
set eco(hold_margin)  1
set eco(max_util)     0.85

# ==================================================================
# Finish
# ==================================================================

# Fill without decap, as in the partition, one kind for each threshold
set finish(fill_cells) {}
foreach vt {R L SL} {
    lappend finish(fill_cells) FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ==================================================================
# Route and drop check
# ==================================================================

# Watts per SRAM for the drop estimate, and the slow corner's supply
set route_check(macro_power)     {fakeram_256x128 0.004 fakeregfile_128x64 0.002}
set route_check(supply)          0.63
set route_check(partition_power) build/mcs_top/mcs_chan_power.txt
