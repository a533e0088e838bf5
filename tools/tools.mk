# ------------------------------------------------------------------
# tools.mk
# Commands that run synthesis and layout steps
# ------------------------------------------------------------------

THREADS ?= 8

# Synthesis: gatesyn with the project's script
SYNTHESIS = gatesyn tools/synth.tcl -threads $(THREADS)
SYNTHESIS_VERSION := $(shell gatesyn --version)

# Layout: laypnr runs one stage script with the level in LEVEL
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_VERSION := $(shell laypnr --version)

# $(call synthesize,LEVEL,OUT_DIR,SDC,OPTIONS,SOURCES)
synthesize = $(SYNTHESIS) -top $(1) -out $(2) -sdc $(3) $(4) -- $(5) > $(2)/synth.log 2>&1

# $(call layout_stage,LEVEL,STAGE)
layout_stage = LEVEL=$(1) $(LAYOUT) -log build/$(1)/$(2).log flow/$(2).tcl > /dev/null

# GDS merge: KLayout's Python module with the project's script
PYTHON_EXE ?= python3
GDS_MERGE = $(PYTHON_EXE)
GDS_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)' 2>/dev/null)

# Pictures: OpenROAD's viewer without a display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Benches: poppy compiles and runs one run at a time, in four states. The
# sign-off command builds the same benches in Verilator.
# $(call run_bench,OUT_DIR,PLUSARGS[,FILE_LIST,TOP])
run_bench = poppy sim -f $(or $(3),tb/mcs_top_tb.f) --top $(or $(4),mcs_top_tb) --threads 1 --build-threads $(THREADS) --cache $(1)/cache $(2)
