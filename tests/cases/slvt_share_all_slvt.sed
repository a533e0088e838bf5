# ------------------------------------------------------------------
# slvt_share_all_slvt.sed
# Turns every RVT cell of a netlist copy into SLVT
# ------------------------------------------------------------------
s/^\( *[A-Za-z0-9_]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /
