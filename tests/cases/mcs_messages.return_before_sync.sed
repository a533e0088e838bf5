# ------------------------------------------------------------------
# mcs_messages.return_before_sync.sed
# Partition sends an old return message before the sync word
# ------------------------------------------------------------------
# expect: return message while the slice waits for its FIFOs
s/^  RETURN_WAITS_FOR_SYNC: 1;/  RETURN_WAITS_FOR_SYNC: 0;/
