# Top level stages. The slices enter as their abstract: a LEF and a Liberty view per corner.

TOP_DIR := $(BUILD)/hac_top
TOP_SDC := constraints/hac_top.sdc

SLICE_VIEWS ?= $(BUILD)/hac_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/hac_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/hac_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/hac_slice_fast.lib
SLICE_VIEW_FILES = $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)

# Sign-off also times the typical corner, for which the slice flow writes no view
# yet. It is made here by the slice's own view script, run on the slice's routed
# database with the typical libraries, in a folder of the top's. It follows the
# slice's slow view by content and never asks make to rebuild the slice.
SLICE_TYPICAL_DIR := $(BUILD)/hac_top/slice_typical
SLICE_LIB_TYPICAL := $(SLICE_TYPICAL_DIR)/views/hac_slice_typical.lib

$(SLICE_TYPICAL_DIR)/typical.sum: $(SLICE_LIB_SLOW) FORCE
	$(call write_sum,$@,$(SLICE_LIB_SLOW) flow/hac_slice/views.tcl constraints/hac_slice.sdc,$(TOOL_VERSIONS) $(VT_TAGS))

$(SLICE_LIB_TYPICAL): $(SLICE_TYPICAL_DIR)/typical.sum
	ln -sf $(abspath $(BUILD)/hac_slice/route.odb) $(SLICE_TYPICAL_DIR)/route.odb
	env BLOCK=hac_slice BLOCK_DIR=$(SLICE_TYPICAL_DIR) SDC_FILE=constraints/hac_slice.sdc \
	  VIEW_CORNER=typical FAST_LIB_FILES="$(call corner_libs,TT)" \
	  $(call run_layout,flow/hac_slice/views.tcl,$(SLICE_TYPICAL_DIR)/views_typical.log)

.PHONY: top-slice-typical
top-slice-typical: $(SLICE_LIB_TYPICAL)

# The slice is a black box here, bound to its Liberty view, so its own module is
# left out and its units go unused.
TOP_RTL_FILES := $(filter-out rtl/hac_slice.sv,$(RTL_FILES))

TOP_COMMON := flow/hac_top/setup.tcl $(FLOW_LIBRARY) $(TOP_SDC) $(SLICE_VIEW_FILES)
TOP_LAYOUT_ENV := BLOCK=hac_top BLOCK_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) \
  NETLIST=$(TOP_DIR)/synth/synth.v SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST)

$(TOP_DIR)/synth.sum: $(SLICE_VIEW_FILES) FORCE
	$(call write_sum,$@,$(TOP_RTL_FILES) $(TOP_SDC) $(SYNTHESIS_SCRIPT) $(SLICE_VIEW_FILES),$(TOOL_VERSIONS) $(VT_TAGS) $(SYNTH_DONT_USE))

$(TOP_DIR)/synth/synth.v: private MACRO_LIB_FILES = $(SLICE_LIB_SLOW)
$(TOP_DIR)/synth/synth.v: private CELL_LEF_FILES += $(SLICE_LEF)
$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/synth.sum
	$(call run_synthesis,hac_top,$(TOP_DIR)/synth,$(TOP_RTL_FILES),$(TOP_SDC))

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/synth/synth.v FORCE
	$(call write_sum,$@,$< $(TOP_COMMON) flow/hac_top/floorplan.tcl flow/hac_top/pdn.tcl,$(TOOL_VERSIONS) $(VT_TAGS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sum
	env $(TOP_LAYOUT_ENV) $(call run_layout,flow/hac_top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/place.sum: $(TOP_DIR)/floorplan.odb FORCE
	$(call write_sum,$@,$< $(TOP_COMMON) flow/hac_top/place.tcl flow/hac_top/scan.tcl flow/hac_top/spares.tcl,$(TOOL_VERSIONS) $(VT_TAGS))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sum
	env $(TOP_LAYOUT_ENV) $(call run_layout,flow/hac_top/place.tcl,$(TOP_DIR)/place.log)

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_DIR)/synth/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb

$(TOP_DIR)/cts.sum: $(TOP_DIR)/place.odb FORCE
	$(call write_sum,$@,$< $(TOP_COMMON) flow/hac_top/cts.tcl,$(TOOL_VERSIONS) $(VT_TAGS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sum
	env $(TOP_LAYOUT_ENV) $(call run_layout,flow/hac_top/cts.tcl,$(TOP_DIR)/cts.log)

.PHONY: top-cts
top-cts: $(TOP_DIR)/cts.odb

$(TOP_DIR)/route.sum: $(TOP_DIR)/cts.odb FORCE
	$(call write_sum,$@,$< $(TOP_COMMON) flow/hac_top/route.tcl,$(TOOL_VERSIONS) $(VT_TAGS))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sum
	env $(TOP_LAYOUT_ENV) $(call run_layout,flow/hac_top/route.tcl,$(TOP_DIR)/route.log)

.PHONY: top-route
top-route: $(TOP_DIR)/route.odb

# Views of the top for the chip, one session a corner. The typical one reads the
# slice's typical view.
TOP_VIEW_ENV := $(TOP_LAYOUT_ENV) SLICE_LIB_TYPICAL=$(SLICE_LIB_TYPICAL) \
  TYPICAL_LIB_FILES="$(call corner_libs,TT)"

$(TOP_DIR)/views.sum: $(TOP_DIR)/route.odb $(SLICE_LIB_TYPICAL) FORCE
	$(call write_sum,$@,$< $(TOP_COMMON) $(SLICE_LIB_TYPICAL) flow/hac_top/views.tcl,$(TOOL_VERSIONS) $(VT_TAGS))

$(TOP_DIR)/views/hac_top_%.lib: $(TOP_DIR)/views.sum
	env $(TOP_VIEW_ENV) VIEW_CORNER=$* $(call run_layout,flow/hac_top/views.tcl,$(TOP_DIR)/views_$*.log)

$(TOP_DIR)/views/hac_top.lef: $(TOP_DIR)/views/hac_top_slow.lib

TOP_VIEWS := $(TOP_DIR)/views/hac_top.lef $(addprefix $(TOP_DIR)/views/hac_top_,slow.lib fast.lib typical.lib)

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_DIR)/final.sum: $(TOP_DIR)/route.odb FORCE
	$(call write_sum,$@,$< $(TOP_COMMON) flow/hac_top/final.tcl,$(TOOL_VERSIONS) $(VT_TAGS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sum
	env $(TOP_LAYOUT_ENV) $(call run_layout,flow/hac_top/final.tcl,$(TOP_DIR)/final.log)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

# The slices' own layouts are merged in under their cell name. The slice's GDS
# counts by content, so that the top never asks make to rebuild the slice.
SLICE_GDS ?= $(BUILD)/hac_slice/final.gds

$(TOP_DIR)/gds.sum: $(SLICE_GDS) FORCE
	$(call write_sum,$@,$(SLICE_GDS) $(SLICE_LEF) flow/lib/stream_gds.py,)

# Both follow the database, which the DEF is written with
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_DIR)/gds.sum
	$(call stream_gds,$(TOP_DIR)/final.def,$@,$(SLICE_LEF),$(SLICE_GDS))

$(TOP_DIR)/images/hac_top.png: $(TOP_DIR)/final.odb flow/layout_image.tcl
	$(call layout_image,$(TOP_DIR)/final.def,$@,$(SLICE_LEF))

.PHONY: top-final
top-final: $(TOP_DIR)/final.gds $(TOP_DIR)/images/hac_top.png

# Placement check against the top's floorplan and scan targets. The DEF can be
# that of another build, which starts no flow stage.
TOP_CHECK_DEF ?= $(TOP_DIR)/place.def

$(TOP_DIR)/place.def: $(TOP_DIR)/place.odb

$(TOP_DIR)/place.check: $(TOP_CHECK_DEF) scripts/check_placement.tcl flow/hac_top/targets.tcl $(TOP_COMMON)
	mkdir -p $(TOP_DIR)
	env $(TOP_LAYOUT_ENV) CHECK_DEF=$(TOP_CHECK_DEF) CHECK_TARGETS=flow/hac_top/targets.tcl \
	  $(call run_layout,scripts/check_placement.tcl,$@.log)
	mv $@.log $@

.PHONY: top-check
top-check: $(TOP_DIR)/place.check

# Equivalence of the final netlist with the RTL, each slice a box bound to its
# Liberty view. Netlist and synthesis folder can be those of another build.
TOP_EQUIVALENCE_NETLIST ?= $(TOP_DIR)/final.v
TOP_EQUIVALENCE_SYNTH ?= $(TOP_DIR)/synth

$(eval $(call equivalence_rules,hac_top,top,$(TOP_EQUIVALENCE_NETLIST),$(TOP_EQUIVALENCE_SYNTH),$(TOP_RTL_FILES),$(SLICE_LIB_SLOW)))
