# Tool commands of the flow. flow/flow.mk calls only the variables and macros
# defined here, so another set of tools needs only another copy of this file.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Versions, folded into every stage's input sum
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null | head -1; \
                   $(LAYOUT_TOOL) --version 2>/dev/null | head -1)

# Synthesis script and its own inputs
SYNTHESIS_SCRIPT := tools/synth.tcl

# $(call run_synthesis,BLOCK,OUT_DIR,RTL,SDC)
# Each step ends non-zero unless the tool's own end-of-run checks pass.
define run_synthesis
mkdir -p $(2)
env SYNTH_TOP=$(1) SYNTH_OUT=$(2) THREADS=$(THREADS) \
  SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_LIBS="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIB_FILES)" \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEF_FILES)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SIGNOFF_MODE=func \
  $(SYNTHESIS_TOOL) --run-record $(2)/synth.record.json $(SYNTHESIS_SCRIPT) \
  > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
endef

# $(call run_layout,SCRIPT,LOG)
define run_layout
$(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) \
  > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Four-state simulation of the bench
SIM_FOUR_STATE ?= $(SIMULATOR_TOOL) sim --timescale 1ns/1ps --build-threads $(BENCH_THREADS)
SIM_FOUR_STATE_RANDOM ?= --two-state=random:1 --two-state-scope hac_tb.dut
