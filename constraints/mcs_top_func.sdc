# ------------------------------------------------------------------
# mcs_top_func.sdc
# Functional-mode constraints of the Velan-MCS top level
# ------------------------------------------------------------------

# Times in ps and loads in fF, as in the kit's Liberty.

set lanes {0 1 2 3 4 5 6 7}

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_core -period 1176  [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
foreach i $lanes {
    create_clock -name clk_ch$i -period 1666 [get_ports clk_ch$i]
}

# Each clk_fwd is its lane's clk_ch inverted, made inside the partition
foreach i $lanes {
    create_generated_clock -name clk_fwd$i -source [get_ports clk_ch$i] -divide_by 1 -invert \
        [get_ports clk_fwd$i]
}

set_clock_uncertainty -setup 35.3 [get_clocks clk_core]
set_clock_uncertainty -setup 50   [get_clocks {clk_ch* clk_fwd*}]
set_clock_uncertainty -setup 300  [get_clocks clk_ring]
set_clock_uncertainty -hold  8    [all_clocks]

# ==================================================================
# Mode
# ==================================================================

# Every clock multiplexer selects its functional clock
set_case_analysis 0 [get_ports scan_mode]

# ==================================================================
# Variation, drivers and loads
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have typical-corner Liberty only, so they take 10%
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ==================================================================
# clk_core: request links
# ==================================================================

set core [at_mean_arrival clk_core]

set link_inputs [get_ports {link*_req_valid link*_req_data[*]}]
set_input_delay {*}$core -max 530 $link_inputs
set_input_delay {*}$core -min 0   $link_inputs

set_output_delay {*}$core -max 470 [get_ports link*_credit]
set_output_delay {*}$core -min 0   [get_ports link*_credit]

# ==================================================================
# clk_ch<i> and clk_fwd<i>: status and command lanes
# ==================================================================

# Both lanes are timed against the clock at the pin, not the mean
# arrival, because the back end sees the pins.
foreach i $lanes {
    set status_ports [get_ports "sts${i}_ready[*] sts${i}_refresh sts${i}_credit sts${i}_parity"]
    set_input_delay -clock clk_ch$i -min 450  $status_ports
    set_input_delay -clock clk_ch$i -max 1217 $status_ports

    set command_ports [get_ports "cmd${i}_data[*] cmd${i}_valid cmd${i}_parity"]
    set_output_delay -clock clk_fwd$i -max 180  $command_ports
    set_output_delay -clock clk_fwd$i -min -180 $command_ports
}

# ==================================================================
# clk_ring: configuration ring
# ==================================================================

set ring [at_mean_arrival clk_ring]

set_input_delay  {*}$ring -max 5000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_data[*] ring_out_valid}]

# ==================================================================
# Scan ports
# ==================================================================

# Top chains 0 and 1 run on clk_core. Chain 2 starts on clk_core and
# ends on clk_ch3, chain 3 starts on clk_core and ends on clk_ring, as
# the layout stitches them. Partition i has chains 4 + 4i to 6 + 4i on
# clk_ch<i> and 7 + 4i on clk_ring. Each gets 30% of its period
# outside, which leaves the top its wire to the partition within the
# partition's own 40%.
set_input_delay  {*}$core -max 350 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 350 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1]}]

set chain_end [at_mean_arrival clk_ch3]
set_output_delay {*}$chain_end -max 500 [get_ports {scan_out[2]}]
set_output_delay {*}$chain_end -min 0   [get_ports {scan_out[2]}]

set ring_chains {}
set ring_outputs [list scan_out[3]]
foreach i $lanes {
    set channel [at_mean_arrival clk_ch$i]
    set first [expr {4 + 4 * $i}]
    set chains {}
    set outputs {}
    foreach j {0 1 2} {
        lappend chains scan_in[[expr {$first + $j}]]
        lappend outputs scan_out[[expr {$first + $j}]]
    }
    set_input_delay  {*}$channel -max 500 [get_ports $chains]
    set_input_delay  {*}$channel -min 0   [get_ports $chains]
    set_output_delay {*}$channel -max 500 [get_ports $outputs]
    set_output_delay {*}$channel -min 0   [get_ports $outputs]
    lappend ring_chains scan_in[[expr {$first + 3}]]
    lappend ring_outputs scan_out[[expr {$first + 3}]]
}
set_input_delay  {*}$ring -max 3000 [get_ports $ring_chains]
set_input_delay  {*}$ring -min 0    [get_ports $ring_chains]
set_output_delay {*}$ring -max 3000 [get_ports $ring_outputs]
set_output_delay {*}$ring -min 0    [get_ports $ring_outputs]

# ==================================================================
# Asynchronous inputs
# ==================================================================

# Every reset is synchronized inside each level that uses it, so hold
# is not checked. The wires are bounded to one clk_core period so that
# a reset reaches all of its synchronizers within one cycle.
set resets [get_ports {rst_core_n rst_ring_n rst_ch*_n}]
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan_en is held low in functional operation and changes only while
# the clocks are stopped between tests. It is bounded to 4 ns, half a
# scan_clk period, which sizes its buffer tree without taking a share
# of the functional period, and has no hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ==================================================================
# Crossings
# ==================================================================

# Functional clocks are asynchronous to each other. Queue and return
# FIFOs cross with Gray-coded pointers and two-stage synchronizers,
# configuration and counters with a toggle handshake. Hold is not
# checked on any crossing, and setup is bounded to the shorter of the
# two periods, which keeps the skew between the bits of a pointer or
# a copied bus within one cycle of either side.
proc bound_crossing {from to limit} {
    # asynchronous clocks: bounded skew for synchronized pointers and handshakes
    set_max_delay $limit -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # asynchronous clocks: every capture passes a synchronizer, so hold is free
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

bound_crossing clk_core clk_ring 1176
bound_crossing clk_ring clk_core 1176
foreach i $lanes {
    bound_crossing clk_core clk_ch$i 1176
    bound_crossing clk_ch$i clk_core 1176
}

# Top chains 2 and 3 pass from one clock root to the next through a
# lockup latch. These hops carry no functional data, but the scan
# multiplexers keep them as paths in this mode, so each is bounded like
# a crossing. They are the only paths between these pairs of clocks.
foreach {from to} {clk_ch0 clk_ch1  clk_ch1 clk_ch2  clk_ch2 clk_ch3
                   clk_ch4 clk_ch5  clk_ch5 clk_ch6  clk_ch6 clk_ch7} {
    bound_crossing $from $to 1666
}
bound_crossing clk_ch7 clk_ring 1666
