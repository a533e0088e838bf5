# ------------------------------------------------------------------
# tree_report.tcl
# Insertion delay and skew of clk_ch at one corner
# ------------------------------------------------------------------

# One corner a session, because the register arrivals are read as
# pin properties, which hold the worst over all loaded corners.
set corners [list $env(CORNER)]
source flow/library.tcl

read_db $build/final.odb
set clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

source scripts/clock_report.tcl

# The specification's tree limits at the partition pin, in ps
set insertion_limit 350
set skew_limit      80

file mkdir $build/finish
if {![clock_report clk_ch $insertion_limit $skew_limit $build/finish/clock_clk_ch_$env(CORNER).txt]} {
    error "clk_ch misses its tree limits at the $env(CORNER) corner"
}
