# ------------------------------------------------------------------
# lane_window_late_bit.sed
# Slows one command bit's port buffer in a netlist copy
# ------------------------------------------------------------------
# The port buffer of cmd_data[17] becomes a delay cell with the same
# pins, so the wires and their parasitics still match.
/^ BUFx4f_ASAP7_75t_R [^ ]* (\.A([^)]*),$/{
N
s/^ BUFx4f_ASAP7_75t_R \(.*\n *\.Y(cmd_data\[17\]));\)$/ HB4xp67_ASAP7_75t_R \1/
}
