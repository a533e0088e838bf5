# ------------------------------------------------------------------
# mcs_chan_shift.sdc
# Scan shift constraints of the subchannel partition
# ------------------------------------------------------------------

# Times in ps and loads in fF, as in the kit's Liberty.

# ==================================================================
# Clocks
# ==================================================================

# The top switches both clock pins of the partition to scan_clk, each
# through a multiplexer and a tree of its own, so the two pins are timed
# as two clocks of one waveform.
create_clock -name scan_clk  -period 10000 [get_ports clk_ch]
create_clock -name scan_ring -period 10000 [get_ports clk_ring]

# clk_fwd still follows the clk_ch pin inverted
create_generated_clock -name scan_fwd -source [get_ports clk_ch] -master_clock scan_clk \
    -divide_by 1 -invert [get_ports clk_fwd]

set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_ring scan_fwd}]
set_clock_uncertainty -hold  8   [get_clocks {scan_clk scan_ring scan_fwd}]

# The top balances its shift tree to the registers, not to the pins, so
# clk_ring can reach its pin over 100 ps before or after clk_ch. Hold
# between the two domains is closed for 142 ps of pin skew either way.
set_clock_uncertainty -from scan_clk  -to scan_ring -setup 300
set_clock_uncertainty -from scan_ring -to scan_clk  -setup 300
set_clock_uncertainty -from scan_clk  -to scan_ring -hold  150
set_clock_uncertainty -from scan_ring -to scan_clk  -hold  150

# ==================================================================
# Mode
# ==================================================================

# Shift holds scan_en high for the whole mode
set_case_analysis 1 [get_ports scan_en]

# ==================================================================
# Variation, drivers and loads
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

source /opt/signoff/sdc.tcl

# ==================================================================
# scan_clk: chains
# ==================================================================

set shift [at_mean_arrival scan_clk]

set channel_chains [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$shift -max 4000 $channel_chains
set_input_delay  {*}$shift -min 0    $channel_chains

set channel_chains [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$shift -max 4000 $channel_chains
set_output_delay {*}$shift -min 0    $channel_chains

# ==================================================================
# scan_clk: functional ports held by the tester
# ==================================================================

set held_inputs [get_ports {sts_* q_valid q_data[*] ret_ready}]
set_input_delay {*}$shift -max 4000 $held_inputs
set_input_delay {*}$shift -min 0    $held_inputs

set held_outputs [get_ports {cmd_* q_ready ret_valid ret_data[*]}]
set_output_delay {*}$shift -max 4000 $held_outputs
set_output_delay {*}$shift -min 0    $held_outputs

# ==================================================================
# scan_ring: ring chain and ring ports
# ==================================================================

set ring [at_mean_arrival scan_ring]

set_input_delay  {*}$ring -max 4000 [get_ports scan_in[3]]
set_input_delay  {*}$ring -min 0    [get_ports scan_in[3]]
set_output_delay {*}$ring -max 4000 [get_ports scan_out[3]]
set_output_delay {*}$ring -min 0    [get_ports scan_out[3]]

set_input_delay  {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# ==================================================================
# Asynchronous inputs
# ==================================================================

set_input_delay {*}$shift 0 [get_ports rst_ch_n]
set_input_delay {*}$ring  0 [get_ports rst_ring_n]

# Resets are synchronized inside, so hold is not checked. The bound is
# the functional mode's.
set_max_delay 1666 -ignore_clock_latency -from [get_ports {rst_ch_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_ch_n rst_ring_n}]
