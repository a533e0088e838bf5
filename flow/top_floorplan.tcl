# ------------------------------------------------------------------
# top_floorplan.tcl
# Top outline, partitions, SRAM cluster, rows and pins
# ------------------------------------------------------------------

source flow/library.tcl

read_verilog $build/synth.v
link_design $level
read_sdc constraints/${level}_func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up   {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc microns   {value}      { expr {$value / double($::dbu)} }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name in the netlist" }
    return $inst
}

# The one instance whose name matches a pattern
proc match_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "pattern $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

# ==================================================================
# Outline
# ==================================================================

set grid_step  $floorplan(grid)
set partitions $floorplan(partitions)
set partition  [[find_inst [lindex $partitions 0]] getMaster]
set part_w     [microns [$partition getWidth]]
set part_h     [microns [$partition getHeight]]

foreach lib [$db getLibs] {
    set site [$lib findSite $floorplan(site)]
    if {$site ne "NULL"} break
}
set site_w [microns [$site getWidth]]
set row_h  [microns [$site getHeight]]

# Partition origins from the west core edge, on the grid. Channels
# come out at most as wide as set, the intake area at least as wide.
set margin_x $floorplan(core_margin_x)
set margin_y $floorplan(core_margin_y)
set step     [snap_down [expr {$part_w + $floorplan(channel)}] $grid_step]
set x        $margin_x
set part_x   [dict create]
foreach name $partitions {
    dict set part_x $name $x
    if {$name eq $floorplan(intake_after)} {
        set intake_x0 [expr {$x + $part_w}]
        set x [expr {$x + [snap_up [expr {$part_w + $floorplan(intake_width)}] $grid_step]}]
        set intake_x1 $x
    } else {
        set x [expr {$x + $step}]
    }
}

# The outline is a set value, and the partition row must fit its core
lassign $floorplan(die_size) die_w die_h
set core_w [expr {$die_w - 2 * $margin_x}]
set core_h [expr {$die_h - 2 * $margin_y}]
set row_end [expr {[dict get $part_x [lindex $partitions end]] + $part_w}]
if {$row_end > $margin_x + $core_w + 1e-6} {
    error [format "partition row ends at %.3f um, past the core's east edge at %.3f um" \
        $row_end [expr {$margin_x + $core_w}]]
}
set rows [expr {$core_h / $row_h}]
if {abs($rows - round($rows)) > 1e-6 || abs($core_w / $site_w - round($core_w / $site_w)) > 1e-6} {
    error [format "core %.3f x %.3f um is not whole sites and rows" $core_w $core_h]
}

set part_y [expr {$margin_y + $floorplan(south_strip)}]
set band_y0 [expr {$part_y + $part_h}]
set band_y1 [expr {$margin_y + $core_h - $floorplan(north_strip)}]
set band_h  [expr {$band_y1 - $band_y0}]

puts [format "Partition %.3f x %.3f um, channel %.3f um, intake area %.3f um" \
    $part_w $part_h [expr {$step - $part_w}] [expr {$intake_x1 - $intake_x0}]]
puts [format "Die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, slice band %.3f um" \
    $die_w $die_h [expr {$die_w / $die_h}] $core_w $core_h $band_h]

initialize_floorplan -site $floorplan(site) \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)

# ==================================================================
# Partition row
# ==================================================================

foreach name $partitions {
    set inst [find_inst $name]
    $inst setOrient R0
    $inst setLocation [expr {round([dict get $part_x $name] * $dbu)}] [expr {round($part_y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Channels hold no cells. Over each partition M1 to M6 are blocked, so
# that the top routes there on M7 alone, except for the 0.5 um along
# its north and south edges where its pins are reached.
set previous ""
foreach name $partitions {
    set x0 [dict get $part_x $name]
    if {$previous ne "" && $previous ne $floorplan(intake_after)} {
        create_blockage -region [list [expr {[dict get $part_x $previous] + $part_w}] $part_y \
            $x0 [expr {$part_y + $part_h}]]
    }
    foreach layer_name $floorplan(partition_layers) {
        set layer [[$db getTech] findLayer $layer_name]
        odb::dbObstruction_create $block $layer \
            [expr {round($x0 * $dbu)}] [expr {round(($part_y + 0.5) * $dbu)}] \
            [expr {round(($x0 + $part_w) * $dbu)}] [expr {round(($part_y + $part_h - 0.5) * $dbu)}]
    }
    set previous $name
}

# ==================================================================
# Slice cluster
# ==================================================================

set cluster_x0 [dict get $part_x $floorplan(cluster_from)]
set cluster_x1 [expr {[dict get $part_x $floorplan(cluster_to)] + $part_w}]

set vc_insts    {}
set queue_insts {}
for {set slice 0} {$slice < $floorplan(slices)} {incr slice} {
    lappend vc_insts    [match_inst [format $floorplan(vc_macro) $slice]]
    lappend queue_insts [match_inst [format $floorplan(queue_macro) $slice]]
}
set vc_w    [microns [[[lindex $vc_insts 0] getMaster] getWidth]]
set vc_h    [microns [[[lindex $vc_insts 0] getMaster] getHeight]]
set queue_w [microns [[[lindex $queue_insts 0] getMaster] getWidth]]
set queue_h [microns [[[lindex $queue_insts 0] getMaster] getHeight]]

if {$band_h < $vc_h + 4 * $floorplan(macro_halo)} {
    error "slice band of $band_h um cannot hold a $vc_h um macro"
}

# Each slice gets the same gap for its logic between its two macros.
# Where partitions 2 to 5 are too narrow for the least gap, the cluster
# grows evenly past their outer edges.
set slices  $floorplan(slices)
set macro_w [expr {$slices * ($vc_w + $queue_w)}]
set least   [expr {$macro_w + $slices * $floorplan(slice_gap)}]
if {$cluster_x1 - $cluster_x0 < $least} {
    set grow [snap_up [expr {($least - ($cluster_x1 - $cluster_x0)) / 2}] $grid_step]
    set cluster_x0 [expr {$cluster_x0 - $grow}]
    set cluster_x1 [expr {$cluster_x1 + $grow}]
}
set gap     [snap_down [expr {($cluster_x1 - $cluster_x0 - $macro_w) / $slices}] $grid_step]
set used    [expr {$macro_w + $slices * $gap}]
set x       [expr {$cluster_x0 + [snap_down [expr {($cluster_x1 - $cluster_x0 - $used) / 2}] $grid_step]}]

# The macros' M4 pins lie on the track pitch from their origin, so
# both rows of macros and every pin edge are put on the grid, or the
# router finds no access to the pins.
set vc_y    [snap_down [expr {$band_y0 + ($band_h - $vc_h) / 2}] $grid_step]
set queue_y [snap_down [expr {$vc_y + ($vc_h - $queue_h) / 2}] $grid_step]

# Even slices: VC (pins east), logic, queue (pins west).
# Odd slices:  queue (pins east), logic, VC (pins west).
# Returns the macro's east edge.
proc place_sram {inst x y orient} {
    global dbu grid_step
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$orient eq "MY"} {
        set x [expr {[snap_up [expr {$x + $width}] $grid_step] - $width}]
    } else {
        set x [snap_up $x $grid_step]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "  %-28s %-2s at (%8.3f, %8.3f)" [$inst getName] $orient $x $y]
    return [expr {$x + $width}]
}

puts [format "Slice cluster %.3f to %.3f um, logic gap %.3f um per slice" $cluster_x0 $cluster_x1 $gap]
for {set slice 0} {$slice < $slices} {incr slice} {
    set vc    [lindex $vc_insts $slice]
    set queue [lindex $queue_insts $slice]
    if {$slice % 2 == 0} {
        set x [expr {[place_sram $vc $x $vc_y MY] + $gap}]
        set x [place_sram $queue $x $queue_y R0]
    } else {
        set x [expr {[place_sram $queue $x $queue_y MY] + $gap}]
        set x [place_sram $vc $x $vc_y R0]
    }
}

# ==================================================================
# Rows and tap cells
# ==================================================================

# Row pieces narrower than a tap spacing allows, as in the channels,
# are dropped, so that no cell is placed far from a tap.
tapcell -distance $floorplan(tap_distance) \
    -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo) \
    -row_min_width $floorplan(row_min_width)

# ==================================================================
# Clock multiplexers
# ==================================================================

# Cells are put in the row nearest to (x, y), as close to x as the
# cells already in that row allow, and fixed there.
proc place_beside {insts x y} {
    global dbu
    set block [ord::get_db_block]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no row near ($x, $y)" }
    set box   [$best getBBox]
    set site  [[$best getSite] getWidth]
    set taken {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE" || [[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        lappend taken [list [$other_box xMin] [$other_box xMax]]
    }
    set start [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / $site) * $site}]
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        for {set step 0} {$step < 400} {incr step} {
            set left [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            set free [expr {$left >= [$box xMin] && $left + $width <= [$box xMax]}]
            foreach span $taken {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set free 0 }
            }
            if {$free} break
        }
        if {!$free} { error "no room for [$inst getName] near ($x, $y)" }
        $inst setOrient [$best getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        lappend taken [list $left [expr {$left + $width}]]
        set start [expr {$left + $width}]
    }
}

proc cells_of {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix?* [$inst getName]]} { lappend found $inst }
    }
    if {![llength $found]} { error "no cells of $prefix" }
    return $found
}

# Each partition's multiplexers beside its clock pins
foreach name $partitions {
    regexp {(\d+)$} $name -> lane
    set inst [find_inst $name]
    foreach {pattern pin side} $floorplan(partition_muxes) {
        set box [[$inst findITerm $pin] getBBox]
        set y [expr {$side eq "south" ? $part_y - $floorplan(mux_distance) \
                                      : $band_y0 + $floorplan(mux_distance)}]
        place_beside [cells_of [format $pattern $lane]] [microns [$box xCenter]] $y
    }
}

# ==================================================================
# Pins by interface
# ==================================================================

proc put_pin {name x y} {
    global floorplan
    place_pin -pin_name $name -layer $floorplan(pin_layer) -location [list $x $y] \
        -pin_size $floorplan(pin_size) -force_to_die_boundary
    return $name
}

# Ports of a bus pattern in index order
proc ports_of {pattern} {
    set names {}
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $pattern} { return [list $name] }
        if {[string match $glob $name] && [regexp {\[(\d+)\]$} $name -> index]} {
            lappend names [list $index $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }]
}

# Spreads pins evenly between x0 and x1 on one edge
proc spread_pins {names x0 x1 y} {
    set pitch [expr {($x1 - $x0) / [llength $names]}]
    set x [expr {$x0 + $pitch / 2}]
    set placed {}
    foreach name $names {
        lappend placed [put_pin $name $x $y]
        set x [expr {$x + $pitch}]
    }
    return $placed
}

# Centres a group of pins on x at a fixed pitch
proc centre_pins {names x pitch y} {
    set x0 [expr {$x - $pitch * [llength $names] / 2.0}]
    return [spread_pins $names $x0 [expr {$x0 + $pitch * [llength $names]}] $y]
}

set placed {}

# South edge: each lane port right under the partition pin it serves
foreach name $partitions {
    set inst [find_inst $name]
    regexp {(\d+)$} $name -> lane
    foreach {top_pattern chan_pin} $floorplan(lane_ports) {
        set top_base [format $top_pattern $lane]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq $chan_pin} {
                set port $top_base
            } elseif {[regexp {^(.*)(\[\d+\])$} $pin -> base index] && $base eq $chan_pin} {
                set port $top_base$index
            } else {
                continue
            }
            set box [$iterm getBBox]
            lappend placed [put_pin $port [microns [$box xCenter]] 0.0]
        }
    }
}

# South edge: both links under the intake area
set link_names {}
foreach pattern $floorplan(link_ports) {
    set link_names [concat $link_names [ports_of $pattern]]
}
set placed [concat $placed [spread_pins $link_names \
    [expr {$intake_x0 + $floorplan(link_margin)}] [expr {$intake_x1 - $floorplan(link_margin)}] 0.0]]

# North edge: core, ring input and the top's chains at the centre
set centre_names {}
foreach pattern $floorplan(north_centre) {
    set centre_names [concat $centre_names [ports_of $pattern]]
}
set placed [concat $placed [centre_pins $centre_names [expr {$die_w / 2}] $floorplan(north_pitch) $die_h]]

# Clock roots under their ports
foreach {prefix port} $floorplan(root_muxes) {
    set box [[$block findBTerm $port] getBBox]
    place_beside [cells_of $prefix] [microns [$box xCenter]] [expr {$die_h - $margin_y - $floorplan(mux_distance)}]
}

# North edge: each partition's chains over it, ring output at the east
foreach name $partitions {
    regexp {(\d+)$} $name -> lane
    set chain_names {}
    for {set chain [expr {4 + 4 * $lane}]} {$chain < 8 + 4 * $lane} {incr chain} {
        lappend chain_names scan_in\[$chain\] scan_out\[$chain\]
    }
    set x [expr {[dict get $part_x $name] + $part_w / 2}]
    set placed [concat $placed [centre_pins $chain_names $x $floorplan(north_pitch) $die_h]]
}
set ring_names {}
foreach pattern $floorplan(ring_out) {
    set ring_names [concat $ring_names [ports_of $pattern]]
}
set east [expr {[dict get $part_x [lindex $partitions end]] + $part_w}]
set placed [concat $placed [spread_pins $ring_names \
    [expr {$east - $floorplan(north_pitch) * ([llength $ring_names] + 2)}] \
    [expr {$east - 2 * $floorplan(north_pitch)}] $die_h]]

foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] has no place in the floorplan settings"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "a port is placed twice"
}

# ==================================================================
# Save
# ==================================================================

set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set own_area [expr {$own_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "Top cells %.1f um2 on %.1f um2 of rows: %.1f%%" $own_area $row_area \
    [expr {100.0 * $own_area / $row_area}]]

report_design_area
save_stage floorplan
