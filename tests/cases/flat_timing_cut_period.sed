# ------------------------------------------------------------------
# flat_timing_cut_period.sed
# Cuts the functional clock periods in a constraints copy
# ------------------------------------------------------------------
s/-period 1176 /-period 900 /
s/-period 1666 /-period 1400 /
