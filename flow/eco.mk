# Revision A1: the metal-only change of each level on A0's finished layout,
# the views for the level above, the synthesis of the patched RTL that the
# layouts are proved against, the spare count and the timing of both revisions.
# A0's databases are read by content, so no stage here asks make to rebuild A0.

A1_DIR := $(BUILD)/a1
SLICE_A1_DIR := $(BUILD)/hac_slice_a1
TOP_A1_DIR := $(BUILD)/hac_top_a1

SLICE_A1_START ?= $(BUILD)/hac_slice/final.odb
TOP_A1_START ?= $(BUILD)/hac_top/final.odb

# A0's synthesized netlists tell which pins read each provision's tie
SLICE_A1_START_NETLIST ?= $(BUILD)/hac_slice/synth/synth.v
TOP_A1_START_NETLIST ?= $(BUILD)/hac_top/synth/synth.v

# The slice's A1 views, which the top's change and synthesis read
SLICE_A1_VIEWS := $(SLICE_A1_DIR)/views
SLICE_A1_LEF := $(SLICE_A1_VIEWS)/hac_slice.lef
SLICE_A1_LIB_SLOW := $(SLICE_A1_VIEWS)/hac_slice_slow.lib
SLICE_A1_LIB_FAST := $(SLICE_A1_VIEWS)/hac_slice_fast.lib
SLICE_A1_VIEW_FILES := $(SLICE_A1_LEF) $(SLICE_A1_LIB_SLOW) $(SLICE_A1_LIB_FAST)

# The patched sources (eco/eco.mk) exist once a1-sources has run, so the lists
# are expanded only when a recipe runs
A1_RTL_FILES ?= $(A1_DIR)/src/rtl/hac_pkg.sv $(filter-out %/hac_pkg.sv,$(sort $(wildcard $(A1_DIR)/src/rtl/*.sv)))
A1_TOP_RTL_FILES = $(filter-out %/hac_slice.sv,$(A1_RTL_FILES))

ECO_LIBRARY := flow/eco.tcl
SLICE_A1_COMMON = flow/hac_slice/setup.tcl $(FLOW_LIBRARY) constraints/hac_slice.sdc
TOP_A1_COMMON = flow/hac_top/setup.tcl $(FLOW_LIBRARY) constraints/hac_top.sdc

# Synthesis of the patched RTL, as for A0
A1_SLICE_SYNTH := $(A1_DIR)/hac_slice/synth
A1_TOP_SYNTH := $(A1_DIR)/hac_top/synth

$(A1_DIR)/hac_slice/synth.sum: a1-sources FORCE
	$(call write_sum,$@,$(A1_RTL_FILES) constraints/hac_slice.sdc $(SYNTHESIS_SCRIPT),$(TOOL_VERSIONS) $(VT_TAGS) $(SYNTH_DONT_USE))

$(A1_SLICE_SYNTH)/synth.v: $(A1_DIR)/hac_slice/synth.sum
	$(call run_synthesis,hac_slice,$(A1_SLICE_SYNTH),$(A1_RTL_FILES),constraints/hac_slice.sdc)

# The top reads the slice as a box bound to the slice's A1 views
$(A1_DIR)/hac_top/synth.sum: a1-sources $(SLICE_A1_VIEW_FILES) FORCE
	$(call write_sum,$@,$(A1_TOP_RTL_FILES) constraints/hac_top.sdc $(SYNTHESIS_SCRIPT) $(SLICE_A1_VIEW_FILES),$(TOOL_VERSIONS) $(VT_TAGS) $(SYNTH_DONT_USE))

$(A1_TOP_SYNTH)/synth.v: private MACRO_LIB_FILES = $(SLICE_A1_LIB_SLOW)
$(A1_TOP_SYNTH)/synth.v: private CELL_LEF_FILES += $(SLICE_A1_LEF)
$(A1_TOP_SYNTH)/synth.v: $(A1_DIR)/hac_top/synth.sum
	$(call run_synthesis,hac_top,$(A1_TOP_SYNTH),$(A1_TOP_RTL_FILES),constraints/hac_top.sdc)

.PHONY: a1-synth
a1-synth: $(A1_SLICE_SYNTH)/synth.v $(A1_TOP_SYNTH)/synth.v

# Slice
SLICE_A1_ENV := BLOCK=hac_slice BLOCK_DIR=$(SLICE_A1_DIR) SDC_FILE=constraints/hac_slice.sdc \
  ECO_START=$(SLICE_A1_START) ECO_SYNTH_NETLIST=$(SLICE_A1_START_NETLIST)

$(SLICE_A1_DIR)/final.sum: FORCE
	$(call write_sum,$@,$(SLICE_A1_START) $(SLICE_A1_START_NETLIST) $(SLICE_A1_COMMON) $(ECO_LIBRARY) flow/hac_slice/eco.tcl,$(TOOL_VERSIONS) $(VT_TAGS))

$(SLICE_A1_DIR)/final.odb: $(SLICE_A1_DIR)/final.sum
	env $(SLICE_A1_ENV) $(call run_layout,flow/hac_slice/eco.tcl,$(SLICE_A1_DIR)/final.log)

$(SLICE_A1_DIR)/final.def $(SLICE_A1_DIR)/final.v $(SLICE_A1_DIR)/final.spef: $(SLICE_A1_DIR)/final.odb

$(SLICE_A1_DIR)/final.gds: $(SLICE_A1_DIR)/final.odb flow/lib/stream_gds.py
	$(call stream_gds,$(SLICE_A1_DIR)/final.def,$@,,)

$(SLICE_A1_DIR)/images/hac_slice.png: $(SLICE_A1_DIR)/final.odb flow/layout_image.tcl
	$(call layout_image,$(SLICE_A1_DIR)/final.def,$@,)

$(SLICE_A1_DIR)/final.check: $(SLICE_A1_DIR)/final.def scripts/check_placement.tcl flow/hac_slice/targets.tcl \
  flow/hac_slice/setup.tcl
	env $(SLICE_A1_ENV) CHECK_DEF=$(SLICE_A1_DIR)/final.def CHECK_TARGETS=flow/hac_slice/targets.tcl \
	  $(call run_layout,scripts/check_placement.tcl,$@.log)
	mv $@.log $@

# Views, one corner a session. The view script reads the routed database of
# its folder, which for A1 is the finished one.

$(SLICE_A1_DIR)/views.sum: $(SLICE_A1_DIR)/final.odb FORCE
	$(call write_sum,$@,$< $(SLICE_A1_COMMON) flow/hac_slice/views.tcl,$(TOOL_VERSIONS) $(VT_TAGS))
	ln -sf final.odb $(SLICE_A1_DIR)/route.odb

$(SLICE_A1_VIEWS)/hac_slice_%.lib: $(SLICE_A1_DIR)/views.sum
	env $(SLICE_A1_ENV) VIEW_CORNER=$* $(call run_layout,flow/hac_slice/views.tcl,$(SLICE_A1_DIR)/views_$*.log)

$(SLICE_A1_LEF): $(SLICE_A1_LIB_SLOW)

# Typical view for the top's sign-off, as top-slice-typical makes A0's
SLICE_A1_TYPICAL_DIR := $(TOP_A1_DIR)/slice_typical
SLICE_A1_LIB_TYPICAL := $(SLICE_A1_TYPICAL_DIR)/views/hac_slice_typical.lib

$(SLICE_A1_TYPICAL_DIR)/typical.sum: $(SLICE_A1_LIB_SLOW) FORCE
	$(call write_sum,$@,$(SLICE_A1_LIB_SLOW) flow/hac_slice/views.tcl constraints/hac_slice.sdc,$(TOOL_VERSIONS) $(VT_TAGS))

$(SLICE_A1_LIB_TYPICAL): $(SLICE_A1_TYPICAL_DIR)/typical.sum
	ln -sf $(abspath $(SLICE_A1_DIR)/final.odb) $(SLICE_A1_TYPICAL_DIR)/route.odb
	env BLOCK=hac_slice BLOCK_DIR=$(SLICE_A1_TYPICAL_DIR) SDC_FILE=constraints/hac_slice.sdc \
	  VIEW_CORNER=typical FAST_LIB_FILES="$(call corner_libs,TT)" \
	  $(call run_layout,flow/hac_slice/views.tcl,$(SLICE_A1_TYPICAL_DIR)/views_typical.log)

.PHONY: slice-a1-final slice-a1-views top-a1-slice-typical
slice-a1-final: $(SLICE_A1_DIR)/final.gds $(SLICE_A1_DIR)/final.check $(SLICE_A1_DIR)/images/hac_slice.png
slice-a1-views: $(SLICE_A1_VIEW_FILES)
top-a1-slice-typical: $(SLICE_A1_LIB_TYPICAL)

# Top, on the slice's A1 views
TOP_A1_ENV := BLOCK=hac_top BLOCK_DIR=$(TOP_A1_DIR) SDC_FILE=constraints/hac_top.sdc \
  ECO_START=$(TOP_A1_START) ECO_SYNTH_NETLIST=$(TOP_A1_START_NETLIST) SLICE_LEF=$(SLICE_A1_LEF) \
  SLICE_LIB_SLOW=$(SLICE_A1_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_A1_LIB_FAST)

$(TOP_A1_DIR)/final.sum: $(SLICE_A1_VIEW_FILES) FORCE
	$(call write_sum,$@,$(TOP_A1_START) $(TOP_A1_START_NETLIST) $(TOP_A1_COMMON) $(SLICE_A1_VIEW_FILES) $(ECO_LIBRARY) flow/hac_top/eco.tcl,$(TOOL_VERSIONS) $(VT_TAGS))

$(TOP_A1_DIR)/final.odb: $(TOP_A1_DIR)/final.sum
	env $(TOP_A1_ENV) $(call run_layout,flow/hac_top/eco.tcl,$(TOP_A1_DIR)/final.log)

$(TOP_A1_DIR)/final.def $(TOP_A1_DIR)/final.v $(TOP_A1_DIR)/final.spef: $(TOP_A1_DIR)/final.odb

$(TOP_A1_DIR)/gds.sum: $(SLICE_A1_DIR)/final.gds $(SLICE_A1_LEF) FORCE
	$(call write_sum,$@,$(SLICE_A1_DIR)/final.gds $(SLICE_A1_LEF) flow/lib/stream_gds.py,)

$(TOP_A1_DIR)/final.gds: $(TOP_A1_DIR)/final.odb $(TOP_A1_DIR)/gds.sum
	$(call stream_gds,$(TOP_A1_DIR)/final.def,$@,$(SLICE_A1_LEF),$(SLICE_A1_DIR)/final.gds)

$(TOP_A1_DIR)/images/hac_top.png: $(TOP_A1_DIR)/final.odb flow/layout_image.tcl
	$(call layout_image,$(TOP_A1_DIR)/final.def,$@,$(SLICE_A1_LEF))

$(TOP_A1_DIR)/views.sum: $(TOP_A1_DIR)/final.odb $(SLICE_A1_LIB_TYPICAL) FORCE
	$(call write_sum,$@,$< $(TOP_A1_COMMON) $(SLICE_A1_VIEW_FILES) $(SLICE_A1_LIB_TYPICAL) flow/hac_top/views.tcl,$(TOOL_VERSIONS) $(VT_TAGS))
	ln -sf final.odb $(TOP_A1_DIR)/route.odb

$(TOP_A1_DIR)/views/hac_top_%.lib: $(TOP_A1_DIR)/views.sum
	env $(TOP_A1_ENV) SLICE_LIB_TYPICAL=$(SLICE_A1_LIB_TYPICAL) TYPICAL_LIB_FILES="$(call corner_libs,TT)" \
	  VIEW_CORNER=$* $(call run_layout,flow/hac_top/views.tcl,$(TOP_A1_DIR)/views_$*.log)

$(TOP_A1_DIR)/views/hac_top.lef: $(TOP_A1_DIR)/views/hac_top_slow.lib

.PHONY: top-a1-final top-a1-views
top-a1-final: $(TOP_A1_DIR)/final.gds $(TOP_A1_DIR)/images/hac_top.png
top-a1-views: $(TOP_A1_DIR)/views/hac_top.lef $(addprefix $(TOP_A1_DIR)/views/hac_top_,slow.lib fast.lib typical.lib)

# Equivalence of each A1 netlist with the patched RTL
$(SLICE_A1_DIR)/equiv/report.json: $(SLICE_A1_DIR)/final.v $(A1_SLICE_SYNTH)/synth.v tools/drop_ports.py
	$(call run_equivalence,hac_slice,$(SLICE_A1_DIR)/equiv,$(SLICE_A1_DIR)/final.v,$(A1_SLICE_SYNTH)/stages,$(A1_RTL_FILES),$(MACRO_LIB_FILES))

$(TOP_A1_DIR)/equiv/report.json: $(TOP_A1_DIR)/final.v $(A1_TOP_SYNTH)/synth.v $(SLICE_A1_LIB_SLOW) tools/drop_ports.py
	$(call run_equivalence,hac_top,$(TOP_A1_DIR)/equiv,$(TOP_A1_DIR)/final.v,$(A1_TOP_SYNTH)/stages,$(A1_TOP_RTL_FILES),$(SLICE_A1_LIB_SLOW))

# From any power-up the search finds no relation between the top's registers
# and ends without an answer, so the top's proof starts from both resets and
# claims both designs alike after them (in one-way mode it found no answer).
# Its search found the proof at three threads and not at eight.
$(TOP_A1_DIR)/equiv/report.json: EQUIVALENCE_RESETS = core_rst_n=0 cfg_rst_n=0
$(TOP_A1_DIR)/equiv/report.json: EQUIVALENCE_MODE = reset
$(TOP_A1_DIR)/equiv/report.json: EQUIVALENCE_THREADS = 3

.PHONY: slice-a1-equiv top-a1-equiv
slice-a1-equiv: $(SLICE_A1_DIR)/equiv/report.json
top-a1-equiv: $(TOP_A1_DIR)/equiv/report.json

# Spares used by each change at each level, and those left, from the DEFs
# before and after. A change may use 30 at a level, flops counted.
A1_SPARES_DIR := $(A1_DIR)/spares
A1_SPARE_LIMIT ?= 30

.PHONY: a1-spares
a1-spares: $(SLICE_A1_DIR)/final.def $(TOP_A1_DIR)/final.def
	@mkdir -p $(A1_SPARES_DIR)
	@status=0; \
	python3 scripts/spares_used.py --key a1_spares_slice --change write_port_order --limit $(A1_SPARE_LIMIT) \
	  --start $(SLICE_A1_START:.odb=.def) --final $(SLICE_A1_DIR)/final.def \
	  --record $(A1_SPARES_DIR)/hac_slice.json --report $(A1_SPARES_DIR)/hac_slice.rpt || status=1; \
	python3 scripts/spares_used.py --key a1_spares_top --change target_flushing_flag --limit $(A1_SPARE_LIMIT) \
	  --start $(TOP_A1_START:.odb=.def) --final $(TOP_A1_DIR)/final.def \
	  --record $(A1_SPARES_DIR)/hac_top.json --report $(A1_SPARES_DIR)/hac_top.rpt || status=1; \
	exit $$status

# Slack of both revisions at SS and FF, one corner a session, from each
# layout's own parasitics. A0's reports follow its database by content.
# $(call eco_timing,DATABASE,SPEF,SDC,LIBRARIES,REPORT)
define eco_timing
env TIMING_DB=$(1) TIMING_SPEF=$(2) SDC_FILE=$(3) TIMING_LIBS="$(4)" TIMING_REPORT=$(5) \
  $(call run_layout,flow/eco_timing.tcl,$(5:.rpt=.log))
endef

SLICE_TIMING_LIBS_slow = $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)
SLICE_TIMING_LIBS_fast = $(FAST_LIB_FILES) $(MACRO_LIB_FILES)
TOP_TIMING_LIBS_slow = $(SLOW_LIB_FILES) $(SLICE_A1_LIB_SLOW)
TOP_TIMING_LIBS_fast = $(FAST_LIB_FILES) $(SLICE_A1_LIB_FAST)
TOP_A0_TIMING_LIBS_slow = $(SLOW_LIB_FILES) $(SLICE_LIB_SLOW)
TOP_A0_TIMING_LIBS_fast = $(FAST_LIB_FILES) $(SLICE_LIB_FAST)

$(SLICE_A1_DIR)/timing/a1_%.rpt: $(SLICE_A1_DIR)/final.odb flow/eco_timing.tcl
	@mkdir -p $(dir $@)
	$(call eco_timing,$(SLICE_A1_DIR)/final.odb,$(SLICE_A1_DIR)/final.spef,constraints/hac_slice.sdc,$(SLICE_TIMING_LIBS_$*),$@)

$(SLICE_A1_DIR)/timing/a0_%.rpt: $(SLICE_A1_DIR)/final.sum flow/eco_timing.tcl
	@mkdir -p $(dir $@)
	$(call eco_timing,$(SLICE_A1_START),$(SLICE_A1_START:.odb=.spef),constraints/hac_slice.sdc,$(SLICE_TIMING_LIBS_$*),$@)

$(TOP_A1_DIR)/timing/a1_%.rpt: $(TOP_A1_DIR)/final.odb flow/eco_timing.tcl
	@mkdir -p $(dir $@)
	$(call eco_timing,$(TOP_A1_DIR)/final.odb,$(TOP_A1_DIR)/final.spef,constraints/hac_top.sdc,$(TOP_TIMING_LIBS_$*),$@)

$(TOP_A1_DIR)/timing/a0_%.rpt: $(TOP_A1_DIR)/final.sum flow/eco_timing.tcl
	@mkdir -p $(dir $@)
	$(call eco_timing,$(TOP_A1_START),$(TOP_A1_START:.odb=.spef),constraints/hac_top.sdc,$(TOP_A0_TIMING_LIBS_$*),$@)

.PHONY: a1-timing
a1-timing: $(foreach level,$(SLICE_A1_DIR) $(TOP_A1_DIR),$(foreach run,a0_slow a0_fast a1_slow a1_fast,$(level)/timing/$(run).rpt))
	@for report in $^; do printf '%s: ' $$report; grep '^worst\|^tns' $$report | tr '\n' ' '; echo; done

.PHONY: a1
a1: slice-a1-final slice-a1-views top-a1-slice-typical top-a1-final top-a1-views a1-spares a1-timing \
  slice-a1-equiv top-a1-equiv

# Drawn layers through M1 of each A1 GDS against A0's, merged and XORed
.PHONY: a1-frozen-layers
a1-frozen-layers: $(SLICE_A1_DIR)/final.gds $(TOP_A1_DIR)/final.gds
	@mkdir -p $(A1_DIR)/frozen
	@status=0; \
	$(KLAYOUT_PYTHON) scripts/frozen_layers.py $(BUILD)/hac_slice/final.gds $(SLICE_A1_DIR)/final.gds \
	  --top hac_slice --key frozen_layers_slice --record $(A1_DIR)/frozen/hac_slice.json || status=1; \
	$(KLAYOUT_PYTHON) scripts/frozen_layers.py $(BUILD)/hac_top/final.gds $(TOP_A1_DIR)/final.gds \
	  --top hac_top --key frozen_layers_top --record $(A1_DIR)/frozen/hac_top.json || status=1; \
	exit $$status
