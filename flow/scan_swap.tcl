# ------------------------------------------------------------------
# scan_swap.tcl
# Flip-flops swapped for scan flip-flops
# ------------------------------------------------------------------

source flow/library.tcl
open_stage grid

set block [ord::get_db_block]
set db    [ord::get_db]

# ==================================================================
# Scan enable
# ==================================================================

set enable_port [$block findBTerm $scan(enable)]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan(enable)]
    $enable_port connect $enable_net
}

# ==================================================================
# Swap
# ==================================================================

# DFFHQN and SDFH share CLK, D and QN, but the masters differ in their
# pins, so each flip-flop is made anew under its own name. SI is left
# open until the chains are stitched after global placement.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue

    set name [$inst getName]
    set synchronizer 0
    foreach pattern $scan(synchronizers) {
        if {[string match $pattern $name]} { set synchronizer 1 }
    }
    if {$synchronizer} {
        lappend kept $name
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
}

global_connect

puts "Scan swap: $swapped flip-flops swapped, [llength $kept] synchronizer flip-flops kept"
set report [open $build/scan_kept.txt w]
puts $report [join [lsort $kept] \n]
close $report

# Every other flip-flop must have a scan twin by now
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && [$inst getName] ni $kept} {
        error "[$inst getName] ($master) has no scan twin"
    }
}

report_design_area
save_stage scan_swap
