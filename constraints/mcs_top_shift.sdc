# ------------------------------------------------------------------
# mcs_top_shift.sdc
# Scan shift constraints of the Velan-MCS top level
# ------------------------------------------------------------------

# Times in ps and loads in fF, as in the kit's Liberty.

set lanes {0 1 2 3 4 5 6 7}

# ==================================================================
# Clocks
# ==================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Each clk_fwd follows its partition's clk_ch pin, which carries scan_clk
foreach i $lanes {
    create_generated_clock -name scan_fwd$i -source [get_ports scan_clk] -master_clock scan_clk \
        -divide_by 1 -invert [get_ports clk_fwd$i]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

# ==================================================================
# Mode
# ==================================================================

# Every clock multiplexer selects scan_clk
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_en high for the whole mode
set_case_analysis 1 [get_ports scan_en]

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
# scan_clk: chains
# ==================================================================

set shift [at_mean_arrival scan_clk]

# Inputs are closed against a minimum delay 20 ps below the budget.
# The cover dates from layouts whose flow picked one reference register
# for both corners, and it is kept as margin for the difference between
# the flow's extraction and sign-off's.
set hold_cover -20

set_input_delay  {*}$shift -max 3000        [get_ports {scan_in[*]}]
set_input_delay  {*}$shift -min $hold_cover [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0    [get_ports {scan_out[*]}]

# ==================================================================
# Functional ports in shift
# ==================================================================

# The tester holds every functional input steady and compares scan_out
# alone while it shifts, so no functional port has a shift budget. Each
# group below keeps a setup bound of one shift period and no hold
# check, as the resets do, so that shift adds no hold buffers at them.

# Request links, held idle by the tester
set link_requests [get_ports {link*_req_valid link*_req_data[*]}]
set_max_delay 10000 -ignore_clock_latency -from $link_requests
set_false_path -hold -from $link_requests

# Status lanes, held by the tester in place of the back ends
set status_lanes [get_ports {sts*}]
set_max_delay 10000 -ignore_clock_latency -from $status_lanes
set_false_path -hold -from $status_lanes

# Ring input, held idle by the tester
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_max_delay 10000 -ignore_clock_latency -from $ring_inputs
set_false_path -hold -from $ring_inputs

# Link credits, not compared in shift
set link_credits [get_ports {link*_credit}]
set_max_delay 10000 -ignore_clock_latency -to $link_credits
set_false_path -hold -to $link_credits

# Command lanes, not compared in shift
set command_lanes [get_ports {cmd*_data[*] cmd*_valid cmd*_parity}]
set_max_delay 10000 -ignore_clock_latency -to $command_lanes
set_false_path -hold -to $command_lanes

# Ring output, not compared in shift
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_max_delay 10000 -ignore_clock_latency -to $ring_outputs
set_false_path -hold -to $ring_outputs

# ==================================================================
# Asynchronous inputs
# ==================================================================

# Resets are synchronized inside, so hold is not checked. The bound is
# the functional mode's.
set resets [get_ports {rst_core_n rst_ring_n rst_ch*_n}]
set_max_delay 1176 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
