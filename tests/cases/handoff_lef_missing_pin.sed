# ------------------------------------------------------------------
# handoff_lef_missing_pin.sed
# Drops cmd_valid from a copy of the partition abstract
# ------------------------------------------------------------------
/^  PIN cmd_valid$/,/^  END cmd_valid$/d
