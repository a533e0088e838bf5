# ------------------------------------------------------------------
# layout_settings.tcl
# Router settings outside OpenROAD's commands
# ------------------------------------------------------------------

# Sourced by the top's timed layout stages once the database is read.
# The settings are kept in the database.

# Noise cures off. Left on, repair_design put 4,169 buffers on nets
# into or over the partitions and SRAMs of release 1.0 (RSZ-9972),
# where no slew, capacitance or fanout limit was broken; neither the
# specification nor sign-off times crosstalk.
set_signoff_parts -noise_cures 0
