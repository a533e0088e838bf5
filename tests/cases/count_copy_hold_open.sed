# ------------------------------------------------------------------
# count_copy_hold_open.sed
# Counter copy hold register loading in every source cycle
# ------------------------------------------------------------------
s/^    if (src_capture) begin$/    if (1'b1) begin/
