# ------------------------------------------------------------------
# mcs_chan_shift.sdc
# Scan shift constraints of the subchannel partition
# ------------------------------------------------------------------

# Times in ps and loads in fF, as in the kit's Liberty.

# ==================================================================
# Clocks
# ==================================================================

# The top switches both clock pins of the partition to scan_clk
create_clock -name scan_clk -period 10000 [get_ports {clk_ch clk_ring}]

# clk_fwd still follows the clk_ch pin inverted
create_generated_clock -name scan_fwd -source [get_ports clk_ch] -master_clock scan_clk \
    -divide_by 1 -invert [get_ports clk_fwd]

set_clock_uncertainty -setup 300 [get_clocks {scan_clk scan_fwd}]
set_clock_uncertainty -hold  8   [get_clocks {scan_clk scan_fwd}]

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

set_input_delay  {*}$shift -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$shift -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0    [get_ports {scan_out[*]}]

# ==================================================================
# scan_clk: functional ports held by the tester
# ==================================================================

set held_inputs [get_ports {sts_* q_valid q_data[*] ret_ready ring_in_*}]
set_input_delay {*}$shift -max 4000 $held_inputs
set_input_delay {*}$shift -min 0    $held_inputs

set held_outputs [get_ports {cmd_* q_ready ret_valid ret_data[*] ring_out_*}]
set_output_delay {*}$shift -max 4000 $held_outputs
set_output_delay {*}$shift -min 0    $held_outputs

# ==================================================================
# Asynchronous inputs
# ==================================================================

set_input_delay {*}$shift 0 [get_ports {rst_ch_n rst_ring_n}]

# Resets are synchronized inside, so hold is not checked. The bound is
# the functional mode's.
set_max_delay 1666 -ignore_clock_latency -from [get_ports {rst_ch_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_ch_n rst_ring_n}]
