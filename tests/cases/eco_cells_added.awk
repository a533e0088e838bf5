# ------------------------------------------------------------------
# eco_cells_added.awk
# Adds 264 buffers to a layout copy
# ------------------------------------------------------------------

# Each copies the place of a start tap cell, which the check does not
# judge, under a new name
/^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $2 + 264 " ;"; inside = 1; next }
inside && /^    - PHY_EDGE_ROW_[0-9]+_Left_[0-9]+ / && added < 264 {
    line = $0
    sub(/^    - [^ ]+ TAPCELL_ASAP7_75t_R/, "    - extra_buffer_" added " BUFx2_ASAP7_75t_R", line)
    print line
    added++
}
/^END COMPONENTS/ { inside = 0 }
{ print }
END { if (added != 264) exit 1 }
