# Own checks beside sign-off. Each target check-NAME writes $(CHECK_DIR)/NAME.json
# and ends non-zero on a miss or when it cannot run. The checks read what the
# flow has built and never start a flow stage.

CHECK_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_RECORD = python3 scripts/check_record.py
check-%: THREADS = $(CHECK_THREADS)

# Databases and reports that the checks read
SLICE_CHECK_DB ?= $(BUILD)/hac_slice/route.odb
TOP_CHECK_DB ?= $(BUILD)/hac_top/route.odb
SCAN_STAGE ?= route
FLAT_STAGE ?= route
SIGNOFF_REPORTS ?= $(BUILD)/signoff

# Layout folders and sign-off runs of the revision checked, A0's by default
SLICE_LEVEL ?= hac_slice
TOP_LEVEL ?= hac_top
SLICE_RUN ?= hac_slice
TOP_RUN ?= hac_top

CHECKS := four_state scan_shift_slice scan_shift_top slice_utilization channel_width \
  slvt_slice slvt_top spares_slice spares_top ir_top_cells ir_drop_sum flat_timing

.PHONY: checks $(addprefix check-,$(CHECKS))
checks: $(addprefix check-,$(CHECKS))

# $(call export_views,LEVEL,STAGE,WITH_PARASITICS)
# Netlist, and parasitics if the third argument is set, of build/LEVEL/STAGE.odb
# in $(CHECK_DIR)/views, written again whenever the database is newer. Views of
# a database that is gone are removed, so that no check reads them.
define export_views
database=$(BUILD)/$(1)/$(2).odb; views=$(CHECK_DIR)/views/$(1)_$(2); mkdir -p $(CHECK_DIR)/views; \
if [ ! -f $$database ]; then \
  rm -f $$views.v $$views.spef; echo "cannot run: no $(2) database of $(1) ($$database)"; \
else \
  stale=0; [ -f $$views.v ] && [ ! $$database -nt $$views.v ] || stale=1; \
  $(if $(3),[ -f $$views.spef ] && [ ! $$database -nt $$views.spef ] || stale=1;) \
  if [ $$stale = 1 ]; then \
  rm -f $$views.v $$views.spef; \
  ( env CHECK_DB=$$database CHECK_NETLIST=$$views.v $(if $(3),CHECK_SPEF=$$views.spef) \
    $(call run_layout,scripts/export_netlist.tcl,$$views.log) ) > /dev/null || echo "views of $$database failed, see $$views.log"; \
  fi; \
fi
endef

# $(call layout_check,NAME,SCRIPT,DATABASE,LIMIT)
define layout_check
@mkdir -p $(CHECK_DIR); rm -f $(CHECK_DIR)/$(1).json
@( env CHECK_KEY=$(1) CHECK_RECORD=$(CHECK_DIR)/$(1).json CHECK_DB=$(3) \
  $(call run_layout,$(2),$(CHECK_DIR)/$(1).log) ) > /dev/null; \
  $(CHECK_RECORD) $(CHECK_DIR)/$(1).json --key $(1) --limit '$(4)' --status $$? --log $(CHECK_DIR)/$(1).log
endef

# $(call simulation,MACRO,TOP,FILE_LIST,LOG,ARGUMENTS)
# The simulator's command comes from tools/tools.mk. Without it the run fails.
simulation = $(if $(value $(1)),$(call $(1),$(2),$(3),$(4),$(5)),echo "cannot run: tools/tools.mk defines no $(1)" > $(4); false)

# Four-state run of the RTL from reset
FOUR_STATE_DIR = $(CHECK_DIR)/four_state
FOUR_STATE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_ARGS ?=

check-four_state:
	@mkdir -p $(FOUR_STATE_DIR); rm -f $(CHECK_DIR)/four_state.json
	@printf '%s\n' $(FOUR_STATE_RTL) model/fakeregfile_128x64.sv tb/hac_cell_models.sv \
	  tests/four_state/hac_four_state_tb.sv > $(FOUR_STATE_DIR)/files.f
	@$(call simulation,run_simulation,hac_four_state_tb,$(FOUR_STATE_DIR)/files.f,$(FOUR_STATE_DIR)/sim.log,+record=$(CHECK_DIR)/four_state.json $(FOUR_STATE_ARGS)); \
	  status=$$?; grep '^UNKNOWN' $(FOUR_STATE_DIR)/sim.log | head -20; \
	  $(CHECK_RECORD) $(CHECK_DIR)/four_state.json --key four_state --limit 0 --status $$status --log $(FOUR_STATE_DIR)/sim.log

# Scan shift through every chain of the netlists
SCAN_SLICE_NETLIST ?= $(CHECK_DIR)/views/$(SLICE_LEVEL)_$(SCAN_STAGE).v
SCAN_TOP_NETLIST ?= $(CHECK_DIR)/views/$(TOP_LEVEL)_$(SCAN_STAGE).v
SCAN_SOURCES = model/fakeregfile_128x64.sv tests/scan_shift/hac_scan_shift_driver.sv

check-scan_shift_slice:
	@mkdir -p $(CHECK_DIR)/scan_shift_slice; rm -f $(CHECK_DIR)/scan_shift_slice.json
	@$(call export_views,$(SLICE_LEVEL),$(SCAN_STAGE),)
	@python3 scripts/scan_shift.py prepare --key scan_shift_slice --record $(CHECK_DIR)/scan_shift_slice.json \
	  --folder $(CHECK_DIR)/scan_shift_slice --platform-dir $(PLATFORM_DIR) --slice-netlist $(SCAN_SLICE_NETLIST) \
	  $(SCAN_SOURCES) tests/scan_shift/hac_slice_scan_tb.sv
	@$(call simulation,run_netlist_simulation,hac_slice_scan_tb,$(CHECK_DIR)/scan_shift_slice/files.f,$(CHECK_DIR)/scan_shift_slice/sim.log,); \
	  python3 scripts/scan_shift.py judge --key scan_shift_slice --record $(CHECK_DIR)/scan_shift_slice.json \
	  --folder $(CHECK_DIR)/scan_shift_slice --log $(CHECK_DIR)/scan_shift_slice/sim.log --status $$?

check-scan_shift_top:
	@mkdir -p $(CHECK_DIR)/scan_shift_top; rm -f $(CHECK_DIR)/scan_shift_top.json
	@$(call export_views,$(SLICE_LEVEL),$(SCAN_STAGE),)
	@$(call export_views,$(TOP_LEVEL),$(SCAN_STAGE),)
	@python3 scripts/scan_shift.py prepare --key scan_shift_top --record $(CHECK_DIR)/scan_shift_top.json \
	  --folder $(CHECK_DIR)/scan_shift_top --platform-dir $(PLATFORM_DIR) --slice-netlist $(SCAN_SLICE_NETLIST) \
	  --top-netlist $(SCAN_TOP_NETLIST) $(SCAN_SOURCES) tests/scan_shift/hac_top_scan_tb.sv
	@$(call simulation,run_netlist_simulation,hac_top_scan_tb,$(CHECK_DIR)/scan_shift_top/files.f,$(CHECK_DIR)/scan_shift_top/sim.log,); \
	  python3 scripts/scan_shift.py judge --key scan_shift_top --record $(CHECK_DIR)/scan_shift_top.json \
	  --folder $(CHECK_DIR)/scan_shift_top --log $(CHECK_DIR)/scan_shift_top/sim.log --status $$?

# Layout figures
UTILIZATION_LIMIT := [61.0, 63.0]
SPARES_LIMIT := [2.0, 15.0]

check-slice_utilization:
	$(call layout_check,slice_utilization,scripts/slice_utilization.tcl,$(SLICE_CHECK_DB),$(UTILIZATION_LIMIT))

check-channel_width:
	$(call layout_check,channel_width,scripts/channels.tcl,$(TOP_CHECK_DB),12.0)

check-slvt_slice:
	$(call layout_check,slvt_slice,scripts/slvt_share.tcl,$(SLICE_CHECK_DB),28.0)

check-slvt_top:
	$(call layout_check,slvt_top,scripts/slvt_share.tcl,$(TOP_CHECK_DB),28.0)

check-spares_slice:
	$(call layout_check,spares_slice,scripts/spares.tcl,$(SLICE_CHECK_DB),$(SPARES_LIMIT))

check-spares_top:
	$(call layout_check,spares_top,scripts/spares.tcl,$(TOP_CHECK_DB),$(SPARES_LIMIT))

# The top's own cells against its 1.0% share, from its sign-off run's voltages
check-ir_top_cells:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/ir_top_cells.py $(CHECK_DIR)/ir_top_cells.json \
	  --ir-dir $(SIGNOFF_REPORTS)/$(TOP_RUN)/ir --exclude 'g_slice[[]*[]].u_slice'

check-ir_drop_sum: check-ir_top_cells
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/ir_share.py $(CHECK_DIR)/ir_drop_sum.json \
	  --slice-report $(SIGNOFF_REPORTS)/$(SLICE_RUN)/report.json --top-cells-record $(CHECK_DIR)/ir_top_cells.json

# Flat timing of both levels, in each mode at each corner. ASAP7 has one set of
# extraction rules, so one extraction serves both corners.
FLAT_TOP_NETLIST ?= $(CHECK_DIR)/views/$(TOP_LEVEL)_$(FLAT_STAGE).v
FLAT_TOP_SPEF ?= $(CHECK_DIR)/views/$(TOP_LEVEL)_$(FLAT_STAGE).spef
FLAT_SLICE_NETLIST ?= $(CHECK_DIR)/views/$(SLICE_LEVEL)_$(FLAT_STAGE).v
FLAT_SLICE_SPEF ?= $(CHECK_DIR)/views/$(SLICE_LEVEL)_$(FLAT_STAGE).spef
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

check-flat_timing:
	@mkdir -p $(CHECK_DIR)/flat_timing; rm -f $(CHECK_DIR)/flat_timing.json $(CHECK_DIR)/flat_timing/*.json
	@$(call export_views,$(SLICE_LEVEL),$(FLAT_STAGE),1)
	@$(call export_views,$(TOP_LEVEL),$(FLAT_STAGE),1)
	@for run in $(FLAT_RUNS); do \
	  ( env SIGNOFF_MODE=$${run%_*} CHECK_CORNER=$${run#*_} CHECK_SDC=constraints/hac_top.sdc \
	    CHECK_RECORD=$(CHECK_DIR)/flat_timing/$$run.json \
	    CHECK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CHECK_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    CHECK_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) CHECK_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    $(call run_layout,scripts/flat_timing.tcl,$(CHECK_DIR)/flat_timing/$$run.log) ) > /dev/null; \
	  $(CHECK_RECORD) $(CHECK_DIR)/flat_timing/$$run.json --key flat_timing_$$run --limit 0 --status $$? \
	    --log $(CHECK_DIR)/flat_timing/$$run.log > /dev/null; \
	done; \
	$(CHECK_RECORD) $(CHECK_DIR)/flat_timing.json --key flat_timing --limit 0 \
	  --parts $(foreach run,$(FLAT_RUNS),$(CHECK_DIR)/flat_timing/$(run).json)
