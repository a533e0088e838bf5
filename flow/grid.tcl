# ------------------------------------------------------------------
# grid.tcl
# Power grid from M1 to M6
# ------------------------------------------------------------------

source flow/library.tcl
open_stage floorplan

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Grid
# ==================================================================

# Rails on M1 and M2, upright M5 straps, M6 straps that carry the pins
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) \
    -spacing [expr {$grid(m5_pitch) / 2 - $grid(m5_width)}] \
    -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) \
    -spacing [expr {$grid(m6_pitch) / 2 - $grid(m6_width)}] \
    -pitch $grid(m6_pitch) -offset $grid(m6_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
