# ------------------------------------------------------------------
# mcs_chan_func.sdc
# Functional-mode constraints of the subchannel partition
# ------------------------------------------------------------------

# Times in ps and loads in fF, as in the kit's Liberty.

# ==================================================================
# Partition budgets
# ==================================================================
#
# The lane ports pass through the top's south strip, where each data
# bit has one port buffer and clk_ch passes the partition's clock
# multiplexer. The top is allowed these delays from its pins to the
# partition pins, at every corner:
#
#   data bit (buffer and strip wire)      15 to 60 ps
#   clk_ch (multiplexer and strip wire)   20 to 50 ps
#   clk_fwd (buffer and strip wire)       15 to 60 ps
#
# Status lane. The top's window is 450 ps (min) to 1217 ps (max)
# after the clk_ch rise at its pins. Seen from the partition's clk_ch
# pin, the data comes later by its own path and earlier by the clock's:
#
#   min  450 + 15 - 50 =  415 ps
#   max 1217 + 60 - 20 = 1257 ps
#
# Command lane. The top holds cmd to +/-180 ps around the clk_fwd
# rise at its pins. The data path may be slower and the clk_fwd path
# faster than each other by 60 - 15 ps, either way:
#
#   max  180 + 60 - 15 =  225 ps
#   min -180 + 15 - 60 = -225 ps
#
# Queue and return ports run on clk_ch between registers at both
# ends, over up to 300 um of the slice band. The top takes 60% of the
# period (1000 ps) and the partition keeps the rest. Ring ports get
# 4 ns each way, which leaves 2 ns of the 10 ns ring period for the
# wire between two partitions. Scan ports are timed in this mode to
# the clock of their chain (chains 0 to 2 on clk_ch, chain 3 on
# clk_ring) with 40% of the period outside.

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_ch   -period 1666  [get_ports clk_ch]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# clk_fwd is clk_ch inverted, sent out with the command lane
create_generated_clock -name clk_fwd -source [get_ports clk_ch] -divide_by 1 -invert [get_ports clk_fwd]

set_clock_uncertainty -setup 50  [get_clocks {clk_ch clk_fwd}]
set_clock_uncertainty -hold  8   [get_clocks {clk_ch clk_fwd}]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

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
# clk_ch: status lane
# ==================================================================

set status_ports [get_ports {sts_ready[*] sts_refresh sts_credit sts_parity}]
set_input_delay -clock clk_ch -min 415  $status_ports
set_input_delay -clock clk_ch -max 1257 $status_ports

# ==================================================================
# clk_fwd: command lane
# ==================================================================

set command_ports [get_ports {cmd_data[*] cmd_valid cmd_parity}]
set_output_delay -clock clk_fwd -max 225  $command_ports
set_output_delay -clock clk_fwd -min -225 $command_ports

# ==================================================================
# clk_ch: queue and return ports
# ==================================================================

set channel [at_mean_arrival clk_ch]

set slice_inputs [get_ports {q_valid q_data[*] ret_ready}]
set_input_delay {*}$channel -max 1000 $slice_inputs
set_input_delay {*}$channel -min 20   $slice_inputs

set slice_outputs [get_ports {q_ready ret_valid ret_data[*]}]
set_output_delay {*}$channel -max 1000 $slice_outputs
set_output_delay {*}$channel -min 0    $slice_outputs

# ==================================================================
# clk_ring: configuration ring
# ==================================================================

set ring [at_mean_arrival clk_ring]

set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_data[*] ring_out_valid}]

# ==================================================================
# Scan ports
# ==================================================================

set channel_chains [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$channel -max 666 $channel_chains
set_input_delay {*}$channel -min 20  $channel_chains
set channel_chains [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$channel -max 666 $channel_chains
set_output_delay {*}$channel -min 0   $channel_chains

set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[3]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[3]}]

# ==================================================================
# Asynchronous inputs
# ==================================================================

set_input_delay {*}$channel 0 [get_ports {rst_ch_n scan_en}]
set_input_delay {*}$ring    0 [get_ports rst_ring_n]

# Both resets are synchronized inside, so any arrival is safe and hold
# is not checked. Their wires are bounded to one clk_ch period so that
# a reset reaches every synchronizer within the same cycle.
set_max_delay 1666 -ignore_clock_latency -from [get_ports {rst_ch_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_ch_n rst_ring_n}]

# scan_en is held low in functional operation and changes only while
# the clocks are stopped between tests. It is bounded to 4 ns, half a
# scan_clk period, which sizes its buffer tree without taking a share
# of the functional period, and has no hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ==================================================================
# Crossings between clk_ch and clk_ring
# ==================================================================

# The two clocks are asynchronous. Configuration and counter copies
# cross by a toggle handshake with two-stage synchronizers, so hold is
# not checked. Setup is bounded to one clk_ch period to keep the skew
# of each copied bus below the two cycles that its toggle takes.
set_max_delay 1666 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_ch]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_ch]
set_max_delay 1666 -ignore_clock_latency -from [get_clocks clk_ch] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ch] -to [get_clocks clk_ring]
