# ------------------------------------------------------------------
# four_state_floating_valid.sed
# Leaves cmd_valid's driver input open in a netlist copy
# ------------------------------------------------------------------
/\.Y(cmd_valid),$/{
n
s/\.A([^)]*)/.A(1'bz)/
}
