# ------------------------------------------------------------------
# floorplan_bad_settings.tcl
# Partition settings with a routing layer fault
# ------------------------------------------------------------------

# ==================================================================
# Floorplan
# ==================================================================

set floorplan(die_size)      {55.782 125.820}
set floorplan(signal_layers) M2-M7
set floorplan(clock_layers)  M4-M6
set floorplan(pin_layer)     M5
set floorplan(south_pins)    {cmd_valid clk_fwd cmd_parity clk_ch}
set floorplan(north_pins)    {cmd_data[0] clk_ring scan_en scan_in[*] scan_out[*]}

# ==================================================================
# Scan
# ==================================================================

set scan(synchronizers)  {*sync_stage1* *sync_stage2*}
set scan(enable)         scan_en
set scan(chains)         {clk_ch {0 1 2} clk_ring {3}}

# ==================================================================
# Global placement
# ==================================================================

set global_place(lane_ports)    {cmd_data[*] cmd_valid cmd_parity}
set global_place(lane_clock)    clk_fwd
set global_place(lane_rows)     2
set global_place(lane_width)    6.0
set global_place(lane_row_base) 1

# ==================================================================
# Detailed placement
# ==================================================================

set detail_place(max_util)      0.80
