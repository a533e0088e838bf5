# ------------------------------------------------------------------
# top_grid.tcl
# Top power grid from M1 to M7 with macro grids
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
# Core grid
# ==================================================================

# Rails on M1 and M2, the partition's M5 and M6 straps, and upright M7
# straps over the whole core that carry the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $grid(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $grid(m5_width) \
    -spacing [expr {$grid(m5_pitch) / 2 - $grid(m5_width)}] \
    -pitch $grid(m5_pitch) -offset $grid(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $grid(m6_width) \
    -spacing [expr {$grid(m6_pitch) / 2 - $grid(m6_width)}] \
    -pitch $grid(m6_pitch) -offset $grid(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $grid(m7_width) \
    -spacing [expr {$grid(m7_pitch) / 2 - $grid(m7_width)}] \
    -pitch $grid(m7_pitch) -offset $grid(m7_offset)

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)

# ==================================================================
# Partitions
# ==================================================================

# The core's M7 straps cross each partition's M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {mcs_chan}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $grid(m6_m7_cut_pitch)

# ==================================================================
# SRAMs
# ==================================================================

# M5 straps over each macro join its M4 supply bars to the core's M6.
# The halo keeps the core grid's straps and vias clear of the pin edge.
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeregfile_128x64} -halo $grid(macro_halo)
add_pdn_stripe -grid srams -layer M5 -width $grid(macro_m5_width) \
    -spacing [expr {$grid(macro_m5_pitch) / 2 - $grid(macro_m5_width)}] \
    -pitch $grid(macro_m5_pitch) -offset [expr {$grid(macro_m5_pitch) / 2}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
