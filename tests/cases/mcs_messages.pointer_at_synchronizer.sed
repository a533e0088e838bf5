# ------------------------------------------------------------------
# mcs_messages.pointer_at_synchronizer.sed
# Planted bug: queue reader compares the synchronizer output directly
# ------------------------------------------------------------------
# expect: queue word read again after it was taken or cleared
s/^  POINTER_STAGES: 3;/  POINTER_STAGES: 2;/
s/^  CROSSING_STEPS: 0;/  CROSSING_STEPS: 1;/
