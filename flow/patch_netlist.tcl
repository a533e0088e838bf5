# ------------------------------------------------------------------
# patch_netlist.tcl
# Changed register cones copied into the 1.1 layout
# ------------------------------------------------------------------

source flow/patch_library.tcl
source flow/settings/$level.tcl
source flow/settings/${level}_eco.tcl

read_db $start/final.odb
source $build/netlist/cones.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix $patch(prefix)

set reports $build/netlist
file mkdir $reports

# ==================================================================
# Registers of the start layout by name
# ==================================================================

# The synthesized kind that ends a register's name may differ between
# the two syntheses, so registers are matched without it
proc base_name {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} base
    return $base
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
        dict set registers [base_name [$inst getName]] $inst
    }
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Nets of the patched synthesis, by name, once made in the layout
set nets [dict create]
set touched [dict create]

proc new_net {synth_name} {
    global block prefix nets
    if {![dict exists $nets $synth_name]} {
        set name "${prefix}net[string trim $synth_name _]"
        dict set nets $synth_name [odb::dbNet_create $block $name]
    }
    return [dict get $nets $synth_name]
}

proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

# ==================================================================
# Changed registers lose their data cone
# ==================================================================

set old_data {}
set changed {}
set new_flops {}
foreach entry $cones(registers) {
    lassign $entry kind base name master clock data synchronizer
    if {$kind ne "changed"} continue
    if {![dict exists $registers $base]} {
        error "changed register $base is not in the start layout"
    }
    set inst [dict get $registers $base]
    set pin [$inst findITerm D]
    set net [$pin getNet]
    $pin disconnect
    lappend old_data $net
    touch $net
    lappend changed [list $inst $data]
}

# ==================================================================
# New registers
# ==================================================================

# Synchronizer stages stay plain flip-flops, as in the 1.1 scan swap.
# The others are made as scan flip-flops of the same size and
# threshold, with SI and SE joined when they are stitched below.
foreach entry $cones(registers) {
    lassign $entry kind base name master clock data synchronizer
    if {$kind ne "new"} continue
    if {[dict exists $registers $base]} {
        error "new register $base is already in the start layout"
    }
    if {!$synchronizer} {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
            error "$name ($master) has no scan twin"
        }
        set master SDFHx${size}_ASAP7_75t_$vt
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    dict set registers $base $inst
    lappend new_flops [list $inst $clock $data $synchronizer]
}

# ==================================================================
# Leaves of the cones
# ==================================================================

# A register leaf is the output net of that register, a port leaf the
# net behind the port's input buffer
proc leaf_net {synth_net} {
    global cones registers block
    if {![dict exists $cones(leaves) $synth_net]} {
        return [new_net $synth_net]
    }
    lassign [dict get $cones(leaves) $synth_net] kind reference
    if {$kind eq "register"} {
        if {![dict exists $registers $reference]} {
            error "leaf register $reference is not in the layout"
        }
        set pin [[dict get $registers $reference] findITerm QN]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [new_net $synth_net]
            $pin connect $net
        }
        return $net
    }
    set bterm [$block findBTerm $reference]
    if {$bterm eq "NULL"} {
        error "leaf port $reference is not in the layout"
    }
    set net [$bterm getNet]
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $sinks] == 1} {
        set buffer [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

# New registers drive the nets of their own outputs
foreach entry $cones(registers) {
    lassign $entry kind base name
    if {$kind ne "new"} continue
    set pin [[dict get $registers $base] findITerm QN]
    foreach {net leaf} $cones(leaves) {
        lassign $leaf leaf_kind reference
        if {$leaf_kind eq "register" && $reference eq $base} {
            set made [new_net $net]
            $pin connect $made
        }
    }
}

# ==================================================================
# Copied cones
# ==================================================================

set copied {}
foreach entry $cones(cells) {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}[string trim $name _]"]
    foreach {pin synth_net} $pins {
        set net [leaf_net $synth_net]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend copied $inst
}

foreach entry $new_flops {
    lassign $entry inst clock data
    set net [leaf_net $data]
    [$inst findITerm D] connect $net
    touch $net
    touch [[$inst findITerm QN] getNet]
}

foreach entry $changed {
    lassign $entry inst data
    set net [leaf_net $data]
    [$inst findITerm D] connect $net
    touch $net
}

# ==================================================================
# Sweep of dead gates
# ==================================================================

# Gates whose outputs drive nothing once the changed registers left
# their old cones are removed, back to the first gate still in use
set removed {}
set queue $old_data
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[llength [$net getBTerms]]} continue
    set sinks 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks} continue
    foreach driver $drivers {
        set master [$driver getMaster]
        if {[regexp {^(SDFH|DFF|ICG|TAPCELL|FILLER)} [$master getName]] || [$driver isDoNotTouch]} continue
        set port_buffer 0
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && [llength [$input getBTerms]]} {
                set port_buffer 1
            }
        }
        if {$port_buffer} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
                lappend queue $input
                touch $input
            }
        }
        lappend removed "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

# ==================================================================
# First placement inside the window
# ==================================================================

# Each new cell goes to the mean place of the cells it connects to,
# inside the window, which leaves legal sites to the placement stage.
# Clock, scan enable and supply nets do not count.
lassign [lmap value $patch(window) { expr {round($value * $dbu)} }] window_x0 window_y0 window_x1 window_y1
set new_cells [concat $copied [lmap entry $new_flops { lindex $entry 0 }]]
set places [dict create]
foreach inst $new_cells {
    dict set places $inst [list [expr {($window_x0 + $window_x1) / 2}] [expr {($window_y0 + $window_y1) / 2}]]
}

proc neighbour_places {inst} {
    global places
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            if {[dict exists $places $cell]} {
                lappend points [dict get $places $cell]
            } elseif {[$cell isPlaced]} {
                lappend points [$cell getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
    }
    return $points
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set points [neighbour_places $inst]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set x [expr {min(max($x / [llength $points], $window_x0), $window_x1 - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y / [llength $points], $window_y0), $window_y1 - [[$inst getMaster] getHeight])}]
        dict set places $inst [list $x $y]
    }
}
dict for {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# ==================================================================
# Clock of the new flip-flops
# ==================================================================

# Each new flip-flop joins the clock leaf of the nearest flip-flop that
# the same port clocks through buffers alone, so that no clock gate or
# new tree cell is needed
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {[string match BUF* [[$cell getMaster] getName]]} {
                set next [[$cell findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set leaves [dict create]
set flops_by_port [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]] || $inst in $new_cells} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [list $net [clock_port $net]]
    }
    lassign [dict get $leaves [$net getName]] net port
    if {$port ne ""} {
        dict lappend flops_by_port $port $inst
    }
}

proc nearest {inst candidates} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach other $candidates {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

foreach entry $new_flops {
    lassign $entry inst clock
    if {![dict exists $flops_by_port $clock]} {
        error "no flip-flop of the layout is clocked by $clock through buffers alone"
    }
    set neighbour [nearest $inst [dict get $flops_by_port $clock]]
    set net [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    touch $net
}

# ==================================================================
# Scan stitch
# ==================================================================

# The 1.1 chains as stitched, scan input first
set chains [dict create]
set chain_of [dict create]
set file [open $start/scan_chains.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+):} $line -> chain]} {
        dict set chains $chain {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend chains $chain $name
        dict set chain_of $name $chain
    }
}
close $file
set start_lengths [dict map {chain names} $chains { llength $names }]

# The new scan flip-flops of each clock pin follow one flip-flop of a
# chain of that pin, the one nearest to their mean place, and the
# flip-flop after it then follows the last new one. The SI net is
# taken over as it stands, with any hold buffers of the 1.1 chain.
set stitched [dict create]
dict for {port chain_ids} $scan(chains) {
    set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap entry $new_flops {
            lassign $entry inst clock data synchronizer
            if {$clock ne $port || $synchronizer} continue
            set inst
        }]]
    if {![llength $flops]} continue

    set x 0
    set y 0
    foreach inst $flops {
        incr x [lindex [$inst getLocation] 0]
        incr y [lindex [$inst getLocation] 1]
    }
    set probe [lindex $flops 0]
    set candidates {}
    dict for {chain names} $chains {
        if {$chain ni $chain_ids} continue
        foreach name [lrange $names 0 end-1] {
            lappend candidates [$block findInst $name]
        }
    }
    set saved [$probe getLocation]
    $probe setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    set anchor [nearest $probe $candidates]
    $probe setLocation {*}$saved

    set chain [dict get $chain_of [$anchor getName]]
    set names [dict get $chains $chain]
    set position [lsearch -exact $names [$anchor getName]]
    set after [$block findInst [lindex $names [expr {$position + 1}]]]

    set scan_input [$after findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    touch $net
    set enable [[$anchor findITerm SE] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $enable
        touch $enable
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${prefix}[base_name [$inst getName]]_scan"]
            [$inst findITerm QN] connect $net
        }
    }
    $scan_input connect $net
    touch $net

    set names [linsert $names [expr {$position + 1}] {*}[lmap inst $flops { $inst getName }]]
    dict set chains $chain $names
    dict set stitched $chain [list [$anchor getName] [$after getName] [lmap inst $flops { $inst getName }]]
}

global_connect

# ==================================================================
# Reports
# ==================================================================

set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-6s %8s %8s" chain clock "1.1" patched]
dict for {port chain_ids} $scan(chains) {
    foreach chain $chain_ids {
        puts $report [format "%-6s %-6s %8d %8d" $chain $port [dict get $start_lengths $chain] \
            [llength [dict get $chains $chain]]]
    }
}
dict for {chain entry} $stitched {
    lassign $entry anchor after names
    puts $report "\nchain $chain: [llength $names] flip-flops after $anchor, ahead of $after"
    foreach name $names { puts $report "  $name" }
}
close $report

set report [open $reports/cells.txt w]
puts $report "window $patch(window) um (x0 y0 x1 y1)"
puts $report "registers changed: [llength $changed], new: [llength $new_flops]"
puts $report "gates copied: [llength $copied], removed: [llength $removed]"
puts $report "\nremoved"
foreach line [lsort $removed] { puts $report "  $line" }
close $report

set file [open $reports/new_cells.txt w]
puts $file [join [lsort [lmap inst $new_cells { $inst getName }]] \n]
close $file

set file [open $reports/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

puts "Patch: [llength $changed] registers changed, [llength $new_flops] new, [llength $copied] gates copied, [llength $removed] removed, [dict size $touched] nets touched"

write_db $build/netlist.odb
write_def $build/netlist.def
