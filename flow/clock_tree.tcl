# ------------------------------------------------------------------
# clock_tree.tcl
# Clock trees, port budgets and timing repair
# ------------------------------------------------------------------

set corners {slow fast}
source flow/library.tcl
source flow/modes.tcl
open_stage detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Lane leaf
# ==================================================================

# The command flip-flops and the first cell of the clk_fwd path get
# one buffer of their own ahead of the tree, so that the tree builder
# takes it as a single sink and the lane window sees one leaf.
set group [$block findGroup lane_registers]
set lane_pins {}
set held {}
set xs {}
set ys {}
foreach inst [$group getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL" || [[$clock_pin getNet] getName] ne "clk_ch"} continue
    lappend lane_pins [get_pins [$inst getName]/[[$clock_pin getMTerm] getName]]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
if {[llength $lane_pins] != 51} {
    error "lane leaf: expected 51 clock pins, found [llength $lane_pins]"
}

set centre [list \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
    [expr {([tcl::mathfunc::max {*}$ys]) / double($dbu) + 0.54}]]
set lane_buffer [insert_buffer -buffer_cell $clock_tree(lane_buffer) -load_pins $lane_pins \
    -buffer_name lane_clock -net_name lane_clock -location $centre]
foreach inst $held {
    $inst setDoNotTouch 1
}
set_dont_touch $lane_buffer
puts "Lane leaf: [get_full_name $lane_buffer] drives [llength $lane_pins] clock pins"

# ==================================================================
# Lane window
# ==================================================================

# The inverter behind each command flip-flop is sized alike and kept
# so by repair
set inverters {}
foreach port [get_ports $global_place(lane_ports)] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend inverters [$iterm getInst] }
    }
}
foreach inst $inverters {
    if {![string match INV* [[$inst getMaster] getName]]} {
        error "lane bit driven by [$inst getName], not an inverter"
    }
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $clock_tree(lane_inverter)
    $inst setDoNotTouch 1
}

# The clk_fwd delay cell stands for a command bit's clock-to-output
foreach inst [$group getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        replace_cell [$inst getName] $clock_tree(mirror_delay)
        $inst setDoNotTouch 1
    }
}

# ==================================================================
# Trees
# ==================================================================

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_tree(buffers) -root_buf $clock_tree(root_buffer) \
    -max_skew $clock_tree(max_skew) -no_inverters
detailed_placement

# ==================================================================
# Repair at both corners and in both modes
# ==================================================================

# Port budgets now follow the tree: the SDC is read again with the
# registers' mean clock arrival as reference.
read_modes
estimate_parasitics -placement

set max_util [expr {$clock_tree(max_util) * 100}]
repair_design -max_utilization $max_util
estimate_parasitics -placement
repair_timing -setup -setup_margin $clock_tree(setup_margin) -max_utilization $max_util
repair_timing -hold -hold_margin $clock_tree(hold_margin) -max_utilization $max_util
repair_timing -setup -setup_margin 0 -max_utilization $max_util

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==================================================================
# Reports
# ==================================================================

report_stage clock_tree
report_clock_skew > $build/clock_tree/clock_skew.txt
save_stage clock_tree
