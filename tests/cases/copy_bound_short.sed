# ------------------------------------------------------------------
# copy_bound_short.sed
# Partition checker's copy bound cut from 12 to 3 cycles
# ------------------------------------------------------------------
s/localparam longint COPY_CYCLES  = 12;/localparam longint COPY_CYCLES  = 3;/
