# ------------------------------------------------------------------
# mcs_messages.live_two_stages.sed
# Planted bug: queue reader enabled straight from the live synchronizer
# ------------------------------------------------------------------
# expect: queue word read again after it was taken or cleared
s/^  LIVE_STAGES:    4;/  LIVE_STAGES:    2;/
s/^  CROSSING_STEPS: 0;/  CROSSING_STEPS: 1;/
