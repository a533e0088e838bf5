# ------------------------------------------------------------------
# handoff_pins.tcl
# Pin map, supply pins and placements of a routed level
# ------------------------------------------------------------------

# LEVEL and FIGURES (the report folder) come from the environment.
# LAYOUT_DB and CHAN_LEF can name another routed database and the
# partition abstract that it instantiates.

set level   $env(LEVEL)
set figures $env(FIGURES)
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $figures

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "mcs_top"} {
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef build/mcs_top/fakeregfile_128x64.lef
    read_lef [expr {[info exists env(CHAN_LEF)] ? $env(CHAN_LEF) : "build/mcs_chan/views/mcs_chan.lef"}]
}
set layout_db [expr {[info exists env(LAYOUT_DB)] ? $env(LAYOUT_DB) : "build/$level/final.odb"}]
read_db $layout_db

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width  [expr {[$die xMax] / $micron}]
set height [expr {[$die yMax] / $micron}]

# ==================================================================
# Signal pins by interface
# ==================================================================

# Interface of a port name; a lane's digit is kept at the top
set interfaces {
    {^(?:cmd|sts)(\d?)_}     lane
    {^clk_fwd(\d?)$}         lane
    {^clk_ch(\d?)$}          lane
    {^rst_ch(\d?)_n$}        lane
    {^link(\d)_}             link
    {^q_}                    queue
    {^ret_}                  return
    {^ring_in_}              "ring in"
    {^ring_out_}             "ring out"
    {^(?:clk_ring|rst_ring_n)$} "ring clock"
    {^(?:clk_core|rst_core_n)$} core
    {^scan_(?:in|out)\[}     "scan chains"
    {^scan_}                 "scan control"
}

proc interface_of {name} {
    global interfaces
    foreach {pattern kind} $interfaces {
        if {[regexp $pattern $name -> index]} {
            return [string trim "$kind [expr {[info exists index] ? $index : ""}]"]
        }
    }
    return other
}

proc edge_of {box} {
    global micron width height
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set distances [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
    set edge south
    foreach {name distance} $distances {
        if {$distance < [dict get $distances $edge]} { set edge $name }
    }
    return [list $edge $x $y]
}

set groups {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend supplies $name [list [[$box getTechLayer] getName] \
                    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                    [expr {[$box getDX] / $micron}] [expr {[$box getDY] / $micron}]]
            }
        }
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [edge_of $box] edge x y
    set layer [[$box getTechLayer] getName]
    set key [list $edge [interface_of $name]]
    dict lappend groups $key [list $name $x $y $layer]
}

# Each edge's groups in order, west to east or south to north
set edge_order {south 0 west 1 north 2 east 3}
set rows {}
foreach key [dict keys $groups] {
    lassign $key edge kind
    set pins [dict get $groups $key]
    set along [expr {$edge in {south north} ? 1 : 2}]
    set sorted [lsort -real -index $along $pins]
    set first [lindex $sorted 0 $along]
    set last  [lindex $sorted end $along]
    set layers [lsort -unique [lmap pin $pins { lindex $pin 3 }]]
    set pitch [expr {[llength $pins] > 1 ? ($last - $first) / ([llength $pins] - 1) : 0.0}]
    set position [expr {[dict get $edge_order $edge] * 1e6 + $first}]
    lappend rows [list $position $edge $kind [llength $pins] $first $last $pitch [join $layers ,]]
}
set rows [lsort -real -index 0 $rows]

set report [open $figures/pins_$level.txt w]
puts $report [format "Pins of %s, outline %.3f x %.3f um, from %s" $level $width $height $layout_db]
puts $report ""
puts $report [format "%-6s %-12s %5s %10s %10s %9s  %s" edge interface pins from_um to_um pitch_um layers]
foreach row $rows {
    puts $report [format "%-6s %-12s %5d %10.3f %10.3f %9.3f  %s" {*}[lrange $row 1 end]]
}

# ==================================================================
# Supply pins
# ==================================================================

puts $report ""
puts $report [format "%-6s %-6s %7s %10s %10s %10s" net layer shapes width_um pitch_um length_um]
foreach net [dict keys $supplies] {
    set shapes [dict get $supplies $net]
    foreach layer [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] {
        set on_layer [lsearch -all -inline -index 0 $shapes $layer]
        lassign [lindex $on_layer 0] - x y dx dy
        set vertical [expr {$dy > $dx}]
        set starts [lsort -real [lmap shape $on_layer { lindex $shape [expr {$vertical ? 1 : 2}] }]]
        set pitch [expr {[llength $starts] > 1 ? ([lindex $starts end] - [lindex $starts 0]) / ([llength $starts] - 1) : 0.0}]
        puts $report [format "%-6s %-6s %7d %10.3f %10.3f %10.3f" $net $layer [llength $on_layer] \
            [expr {$vertical ? $dx : $dy}] $pitch [expr {$vertical ? $dy : $dx}]]
    }
}

# ==================================================================
# Blocks and macros
# ==================================================================

puts $report ""
puts $report [format "%-28s %-20s %-6s %10s %10s" instance master orient x_um y_um]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getOrigin] x y
    puts $report [format "%-28s %-20s %-6s %10.3f %10.3f" [$inst getName] [$master getName] \
        [$inst getOrient] [expr {$x / $micron}] [expr {$y / $micron}]]
}
close $report
puts "pins of $level written to $figures/pins_$level.txt"
