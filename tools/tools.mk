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

# Equivalence of a block's final netlist with its RTL
#
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with the inputs one folder below.
# The layout flow drives the scan outputs from its chains, which the RTL does
# not have (the slice's output is tied low, and the top's are the slices'), so
# they are taken off the reference and off a copy of the netlist, and the scan
# enable is held low.
EQUIVALENCE_BUDGET_S ?= 3600
EQUIVALENCE_SCAN_OUTPUTS ?= scan_out
EQUIVALENCE_CLOCKS ?= core_clk
EQUIVALENCE_CONSTANTS ?= scan_en: 0

# Resets held from power-up, as PORT=VALUE words, for a proof that starts
# from reset rather than from any power-up. Empty, the proof takes every
# power-up. A job for which the search finds no relation between the
# registers from power-up can still end with an answer from reset.
EQUIVALENCE_RESETS ?=
EQUIVALENCE_RESET_CYCLES ?= 16

# What is claimed of free registers: replace (each power-up of the netlist acts
# as one of the RTL), or reset (both designs alike after the reset above)
EQUIVALENCE_MODE ?= replace

# Threads of the search, which follow THREADS unless a rule sets them
EQUIVALENCE_THREADS ?= $(THREADS)

# $(call run_equivalence,BLOCK,FOLDER,NETLIST,STAGES,RTL,MACRO_LIBS)
# Macro views are read from copies in the folder, since a view of another build
# may lie behind a symbolic link.
define run_equivalence
rm -rf $(2) && mkdir -p $(2)/in/libraries
cp -r $(4) $(2)/in/stages
cp $(6) $(2)/in/libraries/
$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIB_FILES) $(addprefix $(2)/in/libraries/,$(notdir $(6))),--lib $(lib)) \
  $(foreach port,$(EQUIVALENCE_SCAN_OUTPUTS),--remove-port $(port)) --findings $(2)/in/ref.findings \
  -o $(2)/in/ref.v $(5) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
python3 tools/drop_ports.py $(foreach port,$(EQUIVALENCE_SCAN_OUTPUTS),--port $(port)) $(3) $(2)/in/net.v
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: $(1)"; \
  echo "verilog_design2_top: $(1)"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIB_FILES) $(addprefix in/libraries/,$(notdir $(6)))))]"; \
  echo "mode: $(EQUIVALENCE_MODE)"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_CLOCKS)))]"; \
  echo "constants: {$(EQUIVALENCE_CONSTANTS)}"; \
  $(if $(strip $(EQUIVALENCE_RESETS)),echo "reset: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_RESETS))))}"; \
  echo "reset_cycles: $(EQUIVALENCE_RESET_CYCLES)";) \
  echo "hints: [in/stages]"; \
  echo "threads: $(EQUIVALENCE_THREADS)"; \
  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
cd $(2) && cd -P . && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
  status=$$?; grep 'Verdict' run.log; exit $$status
endef

comma := ,

# $(call equivalence_rules,BLOCK,SHORT_NAME,NETLIST,SYNTH_FOLDER,RTL,MACRO_LIBS)
# The netlist and the synthesis folder are arguments, so that a level can be
# checked on another build's layout without starting a flow stage.
define equivalence_rules
$(BUILD)/$(1)/equiv/report.json: $(3) $(4)/synth.v $(6) tools/drop_ports.py
	$$(call run_equivalence,$(1),$(BUILD)/$(1)/equiv,$(3),$(4)/stages,$(5),$(6))

.PHONY: $(2)-equiv
$(2)-equiv: $(BUILD)/$(1)/equiv/report.json
endef

# RTL and macro views come from flow/flow.mk, which is read later
$(eval $(call equivalence_rules,hac_slice,slice,$(BUILD)/hac_slice/final.v,$(BUILD)/hac_slice/synth,$$(RTL_FILES),$$(MACRO_LIB_FILES)))

# Simulations of the project's own checks, four-state, one thread, fixed seed
# $(call run_simulation,TOP,FILE_LIST,LOG,ARGUMENTS)
define run_simulation
$(SIMULATOR_TOOL) sim --timescale 1ns/1ps --build-threads $(THREADS) --threads 1 --seed 1 --top $(1) -f $(2) $(4) > $(3) 2>&1
endef

# The same on netlists, with the cells' timing paths off
# $(call run_netlist_simulation,TOP,FILE_LIST,LOG,ARGUMENTS)
define run_netlist_simulation
$(SIMULATOR_TOOL) sim --timescale 1ns/1ps --build-threads $(THREADS) --threads 1 --seed 1 -nospecify --top $(1) -f $(2) $(4) > $(3) 2>&1
endef
