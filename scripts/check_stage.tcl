# ------------------------------------------------------------------
# check_stage.tcl
# Constraints, macros and supplies of one layout stage
# ------------------------------------------------------------------

# LEVEL, STAGE and MODE come from the environment. Exits 1 when any
# check fails.

source flow/library.tcl

set stage $env(STAGE)
set mode  $env(MODE)
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

proc report_lines {text} {
    return [lsearch -all -inline -not -regexp [split $text \n] {^\s*$}]
}

# ==================================================================
# Constraints
# ==================================================================

# Every message while the SDC is read is a fault: a name that matches
# nothing, or an exception that covers no path.
set sdc [expr {[info exists env(SDC)] ? $env(SDC) : "constraints/${level}_${mode}.sdc"}]
sta::redirect_string_begin
read_sdc $sdc
set messages [report_lines [sta::redirect_string_end]]
result sdc_read [expr {[llength $messages] == 0}] \
    "$sdc read with [llength $messages] messages[expr {[llength $messages] ? ": [join [lrange $messages 0 4] { | }]" : ""}]"

source $platform/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers, missing port delays,
# combinational loops and the like
sta::redirect_string_begin
check_setup -verbose
set lines [report_lines [sta::redirect_string_end]]

# A forwarded clock leaves on an output port that is the source of a
# generated clock, and has no output delay by design.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set messages {}
set heading ""
foreach line $lines {
    if {![string match " *" $line]} {
        set heading $line
    } elseif {[string trim $line] ni $clock_ports} {
        if {$heading ne ""} { lappend messages $heading }
        set heading ""
        lappend messages $line
    }
}
result constrained [expr {[llength $messages] == 0}] \
    "check_setup gives [llength $messages] lines[expr {[llength $messages] ? ": [join [lrange $messages 0 5] { | }]" : ""}]"

# ==================================================================
# Macros
# ==================================================================

set die   [$block getDieArea]
set core  [$block getCoreArea]
set tech  [[ord::get_db] getTech]
set manufacturing [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
        lappend faults "$name off the manufacturing grid"
    }
    set master [[$inst getMaster] getName]
    if {$master ne "mcs_chan" && [$inst getOrient] ni {R0 MY}} {
        lappend faults "$name [$inst getOrient]"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
result macros [expr {[llength $faults] == 0}] \
    "[llength $macros] macros and partitions, [llength $faults] faults[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {, }]" : ""}]"

# ==================================================================
# Supplies
# ==================================================================

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set supply_nets [lmap net [$block getNets] { if {[$net getSigType] in {POWER GROUND}} { $net getName } else continue }]
set unfed {}
foreach name $supply_nets {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} { lappend unfed $name }
}
result supplies [expr {[llength $open_supplies] == 0 && [llength $unfed] == 0 && [llength $supply_nets] > 0}] \
    "nets [join $supply_nets { }], [llength $open_supplies] supply pins open, [llength $unfed] nets without pins or grid[expr {[llength $open_supplies] ? ": [join [lrange $open_supplies 0 4] {, }]" : ""}][expr {[llength $unfed] ? ": [join $unfed {, }]" : ""}]"

# ==================================================================
# Verdict
# ==================================================================

puts "stage $level/$stage $mode: $passed passed, $failed failed"
exit [expr {$failed > 0}]
