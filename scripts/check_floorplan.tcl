# ------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan plan
# ------------------------------------------------------------------

# openroad -exit -no_splash scripts/check_floorplan.tcl, with LEVEL,
# DEF and optionally SETTINGS and PARTITION_LEF in the environment.
# Exits 1 when any check fails.

set level    $env(LEVEL)
set def_file $env(DEF)
set settings_file [expr {[info exists env(SETTINGS)] ? $env(SETTINGS) : "flow/settings/$level.tcl"}]
set partition_lef [expr {[info exists env(PARTITION_LEF)] ? $env(PARTITION_LEF) : "build/mcs_chan/views/mcs_chan.lef"}]

# ==================================================================
# Plan figures by level
# ==================================================================

# Outlines frozen at RTL freeze, in um. Partition utilization is held
# between the start figure and the settings' own ceiling for repair.
set plan(mcs_chan,die)           {55.782 125.820}
set plan(mcs_top,die)            {597.942 249.210}
set plan(mcs_chan,utilization)   0.58
set plan(mcs_chan,top_layer)     M6
set plan(mcs_chan,chains)        4
set plan(mcs_chan,region)        lane_registers
set plan(mcs_top,aspect)         2.4
set plan(mcs_top,top_layer)      M7
set plan(mcs_top,chains)         4
set plan(mcs_top,root_crossing)  1
set plan(mcs_top,partition_layer) M6
set plan(mcs_top,channel)        12.0
set plan(mcs_top,intake)         80.0
set plan(mcs_top,partitions)     8

set plan(utilization_tolerance)  0.03
set plan(aspect_tolerance)       0.02
set plan(macro_orients)          {R0 MY}

# Interfaces by edge. Patterns use string match on port names.
set plan(mcs_chan,south) {cmd_data* cmd_valid cmd_parity clk_fwd clk_ch rst_ch_n sts_*}
set plan(mcs_chan,north) {q_* ret_* ring_* clk_ring rst_ring_n scan_*}
set plan(mcs_top,north)  {clk_core rst_core_n clk_ring rst_ring_n ring_* scan_*}
set plan(mcs_top,lane)   {cmd%d_* clk_fwd%d clk_ch%d rst_ch%d_n sts%d_*}
set plan(mcs_top,link)   {link*}

# ==================================================================
# Results
# ==================================================================

set passed 0
set failed 0

proc result {name ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name: $text"
    } else {
        incr failed
        puts "FAIL  $name: $text"
    }
}

# First few names of a list, for a failure line
proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
    return [join $shown ", "]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Highest layer of a range such as M2-M6, or of a list of layers
proc top_layer {layers} {
    set numbers {}
    foreach layer [split [string map {- " "} $layers]] {
        if {[regexp {^M(\d+)$} $layer -> number]} { lappend numbers $number }
    }
    return M[tcl::mathfunc::max {*}$numbers]
}

proc layer_number {layer} {
    regexp {(\d+)$} $layer -> number
    return $number
}

# ==================================================================
# Settings
# ==================================================================

# The settings are read in an interpreter of their own, where the
# tool commands that they call do nothing.
set settings [interp create]
foreach command {set_dont_use set_dont_touch} {
    interp alias $settings $command {} list
}
$settings eval [list source $settings_file]
foreach array {floorplan scan global_place detail_place grid} {
    if {[$settings eval [list array exists $array]]} {
        array set $array [$settings eval [list array get $array]]
    }
}
interp delete $settings

# ==================================================================
# Layout
# ==================================================================

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef
if {$level eq "mcs_top"} {
    read_lef $partition_lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc width_of {box} {
    return [expr {[$box xMax] - [$box xMin]}]
}

proc height_of {box} {
    return [expr {[$box yMax] - [$box yMin]}]
}

proc area_um2 {box} {
    return [expr {[um [width_of $box]] * [um [height_of $box]]}]
}

proc inside {box left bottom right top} {
    return [expr {[$box xMin] >= $left && [$box xMax] <= $right &&
                  [$box yMin] >= $bottom && [$box yMax] <= $top}]
}

proc overlaps {box left bottom right top} {
    return [expr {[$box xMin] < $right && [$box xMax] > $left &&
                  [$box yMin] < $top && [$box yMax] > $bottom}]
}

# Edge of the die that a port's shapes touch
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return none
}

set standard_cells {}
set macros {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mcs_chan"} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend standard_cells $inst
    }
}

# ==================================================================
# Utilization and outline
# ==================================================================

set core_area [area_um2 $core]
set cell_area 0.0
foreach inst $standard_cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The die must be the plan's frozen outline, in the settings and in
# the layout, to the database unit
set die_size [list [um [width_of $die]] [um [height_of $die]]]
set outline_faults {}
if {![info exists floorplan(die_size)] || [llength $floorplan(die_size)] != 2} {
    lappend outline_faults "settings give no die size"
    set floorplan(die_size) {0 0}
}
foreach source {settings layout} size [list $floorplan(die_size) $die_size] {
    foreach value $size frozen $plan($level,die) {
        if {abs($value - $frozen) > 0.5 / $dbu} {
            lappend outline_faults [format "%s %.3f x %.3f um" $source {*}$size]
            break
        }
    }
}
result outline [expr {[llength $outline_faults] == 0}] \
    [format "die %.3f x %.3f um, frozen %.3f x %.3f um%s" {*}$die_size {*}$plan($level,die) \
        [expr {[llength $outline_faults] ? ": [some $outline_faults]" : ""}]]

if {$level eq "mcs_chan"} {
    set start $plan(mcs_chan,utilization)
    set ceiling $detail_place(max_util)
    set measured [expr {$cell_area / $core_area}]
    set ok [expr {$measured >= $start - $plan(utilization_tolerance) && $measured <= $ceiling}]
    result utilization $ok [format "%.1f%% of a %.1f um2 core, allowed %.0f%% to %.0f%%" \
        [expr {100 * $measured}] $core_area [expr {100 * ($start - $plan(utilization_tolerance))}] [expr {100 * $ceiling}]]
} else {
    set aspect [expr {double([width_of $die]) / [height_of $die]}]
    set ok [expr {abs($aspect / $plan(mcs_top,aspect) - 1) <= $plan(aspect_tolerance)}]
    result aspect $ok [format "aspect %.3f, plan %.1f" $aspect $plan(mcs_top,aspect)]

    # The top's own cells over the core left free by partitions and macros
    set blocked 0.0
    foreach inst [concat $partitions $macros] {
        set blocked [expr {$blocked + [area_um2 [$inst getBBox]]}]
    }
    set free [expr {$core_area - $blocked}]
    set measured [expr {$cell_area / $free}]
    set ceiling $detail_place(max_util)
    result utilization [expr {$measured <= $ceiling}] [format "%.1f%% of the %.1f um2 left by partitions and macros, allowed %.0f%%" \
        [expr {100 * $measured}] $free [expr {100 * $ceiling}]]
}

# ==================================================================
# Keep-outs
# ==================================================================

# Follows a net back through buffers and inverters to its source cell
proc source_cell {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
            continue
        }
        return $inst
    }
    return ""
}

if {$level eq "mcs_chan"} {
    # Lane region as the settings define it, centred on the lane pins
    set lane_ports {}
    set xs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pattern_hit [matches_any $name [lmap pattern $global_place(lane_ports) { string map {[ \\[ ] \\]} $pattern }]]
        if {$pattern_hit} { lappend lane_ports $bterm }
        if {$pattern_hit || $name eq $global_place(lane_clock)} {
            lappend xs [[$bterm getBBox] xCenter]
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set width  [expr {min($global_place(lane_width) * $dbu, [width_of $core])}]
    set bottom [expr {[$core yMin] + $global_place(lane_row_base) * $row_height}]
    set top    [expr {$bottom + $global_place(lane_rows) * $row_height}]

    # After global placement each bit's cells stand over its pin in
    # the slot rows, which may be more than the placer's region
    set slot_rows [expr {[info exists global_place(slot_rows)] ? $global_place(slot_rows) : $global_place(lane_rows)}]
    set slot_top  [expr {$bottom + $slot_rows * $row_height}]

    # The flow's region must have the settings' rows and width and
    # cover the middle of the lane pins; where it is missing, the
    # window centred on the pins stands in.
    set left  [expr {max([$core xMin], $centre - $width / 2)}]
    set right [expr {min([$core xMax], $left + $width)}]
    set region_faults {}
    set region [$block findRegion $plan(mcs_chan,region)]
    if {$region eq "NULL"} {
        lappend region_faults "no region $plan(mcs_chan,region)"
    } else {
        set box [lindex [$region getBoundaries] 0]
        set left  [$box xMin]
        set right [$box xMax]
        if {[$box yMin] != $bottom || [$box yMax] != $top} {
            lappend region_faults "region rows [um [$box yMin]] to [um [$box yMax]] um"
        }
        if {abs([width_of $box] - $width) > 1} {
            lappend region_faults "region [um [width_of $box]] um wide"
        }
        if {$centre < $left || $centre > $right} {
            lappend region_faults "region misses the lane pins"
        }
    }

    set outside {}
    set flops 0
    foreach bterm $lane_ports {
        set inst [source_cell [$bterm getNet]]
        if {$inst eq "" || ![string match *DF* [[$inst getMaster] getName]]} {
            lappend outside "[$bterm getName] (no flip-flop)"
            continue
        }
        incr flops
        if {![inside [$inst getBBox] $left $bottom $right $slot_top]} {
            lappend outside [$inst getName]
        }
    }
    result lane_region [expr {[llength $region_faults] == 0}] \
        [format "%.1f to %.1f um, rows %.2f to %.2f um%s" [um $left] [um $right] [um $bottom] [um $top] \
            [expr {[llength $region_faults] ? ": [some $region_faults]" : ""}]]
    result lane_registers [expr {[llength $outside] == 0 && $flops > 0}] \
        [format "%d lane flip-flops for %d ports, %d outside the %d rows of %.1f um at the lane pins%s" \
            $flops [llength $lane_ports] [llength $outside] $slot_rows [um [expr {$right - $left}]] \
            [expr {[llength $outside] ? ": [some $outside]" : ""}]]
} else {
    # Partition row, west to east, with channels and the intake area
    set row [lsort -real -index 1 [lmap inst $partitions { list $inst [[$inst getBBox] xMin] }]]
    set names [lmap entry $row { [lindex $entry 0] getName }]
    set expected [lmap index [lsort -integer [lmap name $names { string range $name 6 end }]] { string cat u_chan $index }]
    set ok [expr {[llength $row] == $plan(mcs_top,partitions) && $names eq $expected}]
    result partition_row $ok "west to east: [join $names { }]"

    set bad_orient [lmap inst $partitions { if {[$inst getOrient] ne "R0"} { string cat [$inst getName] " " [$inst getOrient] } else continue }]
    result partition_orientation [expr {[llength $bad_orient] == 0}] \
        [expr {[llength $bad_orient] ? [some $bad_orient] : "every partition R0"}]

    set gaps {}
    set bad_gaps {}
    set channels {}
    for {set index 0} {$index < [llength $row] - 1} {incr index} {
        set this [[lindex $row $index 0] getBBox]
        set next [[lindex $row [expr {$index + 1}] 0] getBBox]
        set gap [um [expr {[$next xMin] - [$this xMax]}]]
        lappend gaps [format %.2f $gap]
        set name [[lindex $row $index 0] getName]
        if {$name eq $floorplan(intake_after)} {
            if {$gap < $plan(mcs_top,intake) - 0.5} { lappend bad_gaps "intake $gap um" }
        } else {
            if {$gap > $plan(mcs_top,channel) + 0.5} { lappend bad_gaps "after $name $gap um" }
            lappend channels [list [$this xMax] [$this yMin] [$next xMin] [$this yMax]]
        }
    }
    result channel_widths [expr {[llength $bad_gaps] == 0}] \
        "gaps [join $gaps { }] um, channels at most $plan(mcs_top,channel), intake at least $plan(mcs_top,intake)[expr {[llength $bad_gaps] ? ": [some $bad_gaps]" : ""}]"

    # Top cells and macros inside partitions or channels
    set in_partitions {}
    set in_channels {}
    foreach inst [concat $standard_cells $macros] {
        set box [$inst getBBox]
        foreach partition $partitions {
            set other [$partition getBBox]
            if {[overlaps $box [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
                lappend in_partitions [$inst getName]
            }
        }
        foreach channel $channels {
            if {[overlaps $box {*}$channel]} { lappend in_channels [$inst getName] }
        }
    }
    result partition_keepout [expr {[llength $in_partitions] == 0}] \
        "[llength $in_partitions] top cells over partitions[expr {[llength $in_partitions] ? ": [some $in_partitions]" : ""}]"
    result channel_keepout [expr {[llength $in_channels] == 0}] \
        "[llength $in_channels] cells in the channels[expr {[llength $in_channels] ? ": [some $in_channels]" : ""}]"
}

# ==================================================================
# Pin sides
# ==================================================================

set wrong {}
set counted 0
if {$level eq "mcs_chan"} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr counted
        set edge [pin_edge $bterm]
        if {[matches_any $name $plan(mcs_chan,south)]} {
            if {$edge ne "south"} { lappend wrong "$name on $edge" }
        } elseif {[matches_any $name $plan(mcs_chan,north)]} {
            if {$edge ne "north"} { lappend wrong "$name on $edge" }
        } else {
            lappend wrong "$name has no interface"
        }
    }

    # Settings name each port on the plan's edge
    set misplaced {}
    foreach edge {south north} {
        foreach name $floorplan(${edge}_pins) {
            if {![matches_any [string map {\\ ""} $name] $plan(mcs_chan,$edge)]} { lappend misplaced "$name on $edge" }
        }
    }
    result pin_settings [expr {[llength $misplaced] == 0}] \
        "[llength $misplaced] settings entries off their plan edge[expr {[llength $misplaced] ? ": [some $misplaced]" : ""}]"
} else {
    set spans {}
    foreach inst $partitions {
        regexp {(\d+)$} [$inst getName] -> lane
        dict set spans $lane [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
    set half_channel [expr {$plan(mcs_top,channel) * $dbu / 2.0}]
    set lane_x [dict create]
    set link_x {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr counted
        set edge [pin_edge $bterm]
        set x [[$bterm getBBox] xCenter]
        set lane ""
        for {set index 0} {$index < $plan(mcs_top,partitions)} {incr index} {
            set patterns [lmap pattern $plan(mcs_top,lane) { format $pattern $index }]
            if {[matches_any $name $patterns]} { set lane $index }
        }
        if {$lane ne ""} {
            dict lappend lane_x $lane $x
            lassign [dict get $spans $lane] left right
            if {$edge ne "south"} {
                lappend wrong "$name on $edge"
            } elseif {$x < $left - $half_channel || $x > $right + $half_channel} {
                lappend wrong "$name not under u_chan$lane"
            }
        } elseif {[matches_any $name $plan(mcs_top,link)]} {
            lappend link_x $x
            if {$edge ne "south"} { lappend wrong "$name on $edge" }
        } elseif {[matches_any $name $plan(mcs_top,north)]} {
            if {$edge ne "north"} { lappend wrong "$name on $edge" }
        } else {
            lappend wrong "$name has no interface"
        }
    }
    if {[dict exists $lane_x 3] && [dict exists $lane_x 4] && [llength $link_x]} {
        set after_three [tcl::mathfunc::max {*}[dict get $lane_x 3]]
        set before_four [tcl::mathfunc::min {*}[dict get $lane_x 4]]
        if {[tcl::mathfunc::min {*}$link_x] <= $after_three || [tcl::mathfunc::max {*}$link_x] >= $before_four} {
            lappend wrong "link ports not between lanes 3 and 4"
        }
    } else {
        lappend wrong "lane 3, lane 4 or link ports missing"
    }
}
result pin_sides [expr {[llength $wrong] == 0}] \
    "$counted ports, [llength $wrong] off their interface's place[expr {[llength $wrong] ? ": [some $wrong]" : ""}]"

# ==================================================================
# Macro orientation
# ==================================================================

set bad_orient {}
foreach inst $macros {
    if {[$inst getOrient] ni $plan(macro_orients)} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
}
result macro_orientation [expr {[llength $bad_orient] == 0}] \
    "[llength $macros] macros, [llength $bad_orient] not R0 or MY[expr {[llength $bad_orient] ? ": [some $bad_orient]" : ""}]"

# ==================================================================
# Scan chains
# ==================================================================

# Clock pin of a flip-flop and the port behind it. The pin is the port
# or the first cell other than a buffer, inverter or clock gate on the
# way back, such as a clock multiplexer, whose functional input leads
# on to the port.
proc clock_source {inst} {
    set pin ""
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {$pin eq ""} { set pin "port [$bterm getName]" }
                return [list $pin [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match AO22* $master]} {
            if {$pin eq ""} { set pin "cell [$driver getName]" }
            set net [[$driver findITerm A1] getNet]
        } else {
            if {$pin eq ""} { set pin "cell [$driver getName]" }
            return [list $pin ""]
        }
    }
    return [list [expr {$pin eq "" ? "undriven" : $pin}] ""]
}

# Scan inputs and scan outputs that a net reaches through buffers
proc scan_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[regexp {^D[HL]L} $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend sinks [list latch $inst]
                lappend queue [[$inst findITerm Q] getNet]
            }
        }
    }
    return $sinks
}

set scan_flops {}
set plain_synchronizers 0
set scanned_synchronizers {}
foreach inst $standard_cells {
    set master [[$inst getMaster] getName]
    set synchronizer [matches_any [$inst getName] $scan(synchronizers)]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
        if {$synchronizer} { lappend scanned_synchronizers [$inst getName] }
    } elseif {$synchronizer && [string match DFF* $master]} {
        incr plain_synchronizers
    }
}

set chains {}
set chain_faults {}
set in_chains [dict create]
for {set chain 0} {$chain < $plan($level,chains)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        continue
    }
    set cells {}
    set net [$port getNet]
    set end ""
    while {$end eq ""} {
        set sinks [scan_sinks $net]
        set flops [lsearch -all -inline -index 0 $sinks flop]
        set ports [lsearch -all -inline -index 0 $sinks port]
        foreach latch [lsearch -all -inline -index 0 $sinks latch] {
            lappend latches($chain) [[lindex $latch 1] getName]
        }
        set sinks [concat $flops $ports]
        if {[llength $flops] == 1 && [llength $ports] == 0} {
            set inst [lindex $flops 0 1]
            if {[dict exists $in_chains [$inst getName]]} {
                set end "loops back at [$inst getName]"
                break
            }
            dict set in_chains [$inst getName] $chain
            lappend cells $inst
            set net [[$inst findITerm QN] getNet]
        } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0 1]
        } elseif {[llength $sinks] == 0} {
            set end "open"
        } else {
            set end "forks into [llength $sinks] scan inputs and outputs"
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain [expr {[llength $cells] ? "after [llength $cells] flip-flops " : ""}]ends: $end"
    }
    if {[llength $cells] == 0} {
        lappend chain_faults "chain $chain holds no flip-flop"
    }
    dict set chains $chain $cells
}
set lengths [lmap {chain cells} $chains { llength $cells }]
result scan_chains [expr {[llength $chain_faults] == 0}] \
    "[dict size $chains] of $plan($level,chains) chains traced, lengths [join $lengths { }][expr {[llength $chain_faults] ? ": [some $chain_faults]" : ""}]"

set unstitched [lmap inst $scan_flops { if {![dict exists $in_chains [$inst getName]]} { $inst getName } else continue }]
result scan_coverage [expr {[llength $unstitched] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flip-flops, [llength $unstitched] in no chain[expr {[llength $unstitched] ? ": [some $unstitched]" : ""}]"

# One clock pin per chain, and the port that the settings give it.
# The settings list either each root with its chains or each chain
# with its roots. At the top a chain may run through several roots in
# the settings' order, with a lockup latch at each change of root. A
# partition chain never does, because the top feeds its clock pins
# through separate multiplexers.
set mixed {}
set clock_of {}
if {[info exists scan(chains)]} {
    dict for {key value} $scan(chains) {
        if {[string is integer -strict $key]} {
            dict set clock_of $key $value
        } else {
            foreach id $value { dict lappend clock_of $id $key }
        }
    }
}
set crossing [info exists plan($level,root_crossing)]
dict for {chain cells} $chains {
    set sources [lsort -unique [lmap inst $cells { clock_source $inst }]]
    set pins  [lsort -unique [lmap source $sources { lindex $source 0 }]]
    set ports [lsort -unique [lmap source $sources { lindex $source 1 }]]
    set order {}
    foreach inst $cells {
        set port [lindex [clock_source $inst] 1]
        if {$port ne [lindex $order end]} { lappend order $port }
    }
    set crossings [expr {[info exists latches($chain)] ? [llength $latches($chain)] : 0}]
    if {$crossing && [dict exists $clock_of $chain] && [llength [dict get $clock_of $chain]] > 1} {
        if {$order ne [dict get $clock_of $chain] || $crossings != [llength $order] - 1} {
            lappend mixed "chain $chain runs through [join $order {, }] with $crossings lockup latches, settings [join [dict get $clock_of $chain] {, }]"
        }
    } elseif {[llength $pins] > 1} {
        set through [expr {[info exists latches($chain)] ? " through [llength $latches($chain)] lockup latches" : ""}]
        lappend mixed "chain $chain mixes [llength $pins] clock pins$through ([join [lrange $pins 0 3] {, }])"
    } elseif {[dict exists $clock_of $chain] && [llength $ports] == 1 && $ports ne [dict get $clock_of $chain]} {
        lappend mixed "chain $chain on [lindex $ports 0], settings [dict get $clock_of $chain]"
    }
}
dict for {chain roots} $clock_of {
    if {[llength $roots] > 1 && !$crossing} { lappend mixed "settings put chain $chain on [join $roots {, }]" }
}
if {[dict size $clock_of] != $plan($level,chains)} {
    lappend mixed "settings give [dict size $clock_of] chains"
}
result scan_clocks [expr {[llength $mixed] == 0}] \
    "[expr {[llength $mixed] ? [some $mixed] : "every chain on its roots, as the settings give them"}]"

set chained_synchronizers [lmap name [dict keys $in_chains] { if {[matches_any $name $scan(synchronizers)]} { set name } else continue }]
set bad [lsort -unique [concat $scanned_synchronizers $chained_synchronizers]]
result scan_synchronizers [expr {[llength $bad] == 0}] \
    "$plain_synchronizers synchronizer flip-flops kept plain, [llength $bad] scanned or chained[expr {[llength $bad] ? ": [some $bad]" : ""}]"

# ==================================================================
# Routing layers
# ==================================================================

set limit $plan($level,top_layer)
set faults {}
set signal_top [top_layer $floorplan(signal_layers)]
set clock_top  [top_layer $floorplan(clock_layers)]
if {$signal_top ne $limit} { lappend faults "signal layers end on $signal_top" }
if {[layer_number $clock_top] > [layer_number $limit]} { lappend faults "clock layers end on $clock_top" }
if {[layer_number $floorplan(pin_layer)] > [layer_number $limit]} { lappend faults "pins on $floorplan(pin_layer)" }
if {$level eq "mcs_top"} {
    set partition_top [top_layer $floorplan(partition_layers)]
    if {$partition_top ne $plan(mcs_top,partition_layer)} { lappend faults "partitions blocked up to $partition_top" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[layer_number $layer] > [layer_number $limit]} {
                lappend faults "[$bterm getName] on $layer"
            }
        }
    }
}
result routing_layers [expr {[llength $faults] == 0}] \
    "signal $floorplan(signal_layers), clock $floorplan(clock_layers), pins $floorplan(pin_layer), plan up to $limit[expr {[llength $faults] ? ": [some $faults]" : ""}]"

# ==================================================================
# Verdict
# ==================================================================

puts "floorplan $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
