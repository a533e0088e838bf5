# ------------------------------------------------------------------
# scan_shift_broken_chain.sed
# Ties one scan input of chain 1 low in a netlist copy
# ------------------------------------------------------------------
/^ SDFH[^ ]* \\u_busy\.g_bank\[12\]\.hold_count\[3\]\$_SDFFE_PP0P_ /,/);$/s/\.SI([^)]*)/.SI(1'b0)/
