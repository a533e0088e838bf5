# ------------------------------------------------------------------
# mcs_slice.forward_older.sed
# Planted bug: bypass prefers the older pipeline word
# ------------------------------------------------------------------
# expect: clock update lost
s/^  FORWARD_OLDER_FIRST: 0;/  FORWARD_OLDER_FIRST: 1;/
