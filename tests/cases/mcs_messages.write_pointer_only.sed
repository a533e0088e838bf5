# ------------------------------------------------------------------
# mcs_messages.write_pointer_only.sed
# Planted bug: core reset clears only the queue write pointer
# ------------------------------------------------------------------
# expect: queue word read again after it was taken or cleared
s/^  QUEUE_RESET_AS_UNIT: 1;/  QUEUE_RESET_AS_UNIT: 0;/
