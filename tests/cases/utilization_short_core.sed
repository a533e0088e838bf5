# ------------------------------------------------------------------
# utilization_short_core.sed
# Drops the top rows of a partition layout copy
# ------------------------------------------------------------------
/^ROW ROW_4[0-9][0-9] /d
