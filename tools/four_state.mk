# ------------------------------------------------------------------
# four_state.mk
# Simulator commands of the four-state and scan checks
# ------------------------------------------------------------------

# Each command takes a file list as its last argument. poppy runs in
# four states, and the kit's cell models are read without their specify
# blocks, so netlists start from X and run at zero delay.
SIMULATOR_THREADS ?= 4

FOUR_STATE_SIMULATE = poppy sim --top four_state_tb -nospecify --seed 1 --threads $(SIMULATOR_THREADS) -f
SCAN_SHIFT_SIMULATE = poppy sim --top scan_shift_tb -nospecify --seed 1 --threads $(SIMULATOR_THREADS) -f
