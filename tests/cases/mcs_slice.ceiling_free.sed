# ------------------------------------------------------------------
# mcs_slice.ceiling_free.sed
# Saturation ceiling follows virtual time during a stall
# ------------------------------------------------------------------
# expect: live clock outside the compare window
s/^  FREEZE_CEILING: 1;/  FREEZE_CEILING: 0;/
