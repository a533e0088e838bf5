# ------------------------------------------------------------------
# lane_window_top_late_bit.sed
# Slows bit 17 of every lane at the top's ports
# ------------------------------------------------------------------
# The cell that drives each cmd<i>_data[17] port becomes a delay cell
# with the same pins, so the wires and their parasitics still match.
/^ [A-Za-z0-9_]* [^ ]* (\.A([^)]*),$/{
N
s/^ [A-Za-z0-9_]* \(.*\n *\.Y(cmd[0-7]_data\[17\]));\)$/ HB4xp67_ASAP7_75t_R \1/
}
