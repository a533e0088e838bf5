# ------------------------------------------------------------------
# model.mk
# Murphi model checks, run outside CI
# ------------------------------------------------------------------

MODEL_THREADS ?= 4

.PHONY: model
model:
	MODEL_THREADS=$(MODEL_THREADS) sh formal/run.sh
