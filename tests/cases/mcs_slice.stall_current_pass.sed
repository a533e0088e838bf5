# ------------------------------------------------------------------
# mcs_slice.stall_current_pass.sed
# Scrub stall measured from the current pass start
# ------------------------------------------------------------------
# expect: live clock outside the compare window
s/^  STALL_FROM_CURRENT_PASS: 0;/  STALL_FROM_CURRENT_PASS: 1;/
