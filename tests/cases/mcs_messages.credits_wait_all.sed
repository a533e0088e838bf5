# ------------------------------------------------------------------
# mcs_messages.credits_wait_all.sed
# Credits after a core reset wait for every slice
# ------------------------------------------------------------------
# expect: liveness property "link credits come back" violated
s/^  CREDITS_SKIP_HELD: 1;/  CREDITS_SKIP_HELD: 0;/
