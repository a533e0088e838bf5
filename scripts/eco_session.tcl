# ------------------------------------------------------------------
# eco_session.tcl
# A 1.1 report script run on the ECO layouts
# ------------------------------------------------------------------

# SCRIPT names a flow script that sources flow/library.tcl. It runs
# unchanged but for that one line, which sources scripts/eco_library.tcl
# instead, so that the script reads the folders given in LEVEL_DIR and
# CHAN_DIR. A script without exactly one such line is refused.

set script $env(SCRIPT)
set file [open $script]
set text [read $file]
close $file

set line "source flow/library.tcl"
set count [regexp -all -line "^$line\$" $text]
if {$count != 1} {
    puts "FAIL  eco_session: $script has $count lines '$line', expected one"
    exit 1
}
uplevel #0 [regsub -line "^$line\$" $text "source scripts/eco_library.tcl"]
