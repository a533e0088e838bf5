# ------------------------------------------------------------------
# count_age_short.sed
# Count read age cut from 15 to 5 ring cycles
# ------------------------------------------------------------------
s/localparam int COUNT_AGE_CYCLES  = 15;/localparam int COUNT_AGE_CYCLES  = 5;/
