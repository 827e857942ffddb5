# Top level stages. The slices enter as their abstract: a LEF and a Liberty view per corner.

TOP_DIR := $(BUILD)/hac_top
TOP_SDC := constraints/hac_top.sdc

SLICE_VIEWS ?= $(BUILD)/hac_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/hac_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/hac_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/hac_slice_fast.lib
SLICE_VIEW_FILES = $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST)

# The slice is a black box here, bound to its Liberty view, so its own module is
# left out and its units go unused.
TOP_RTL_FILES := $(filter-out rtl/hac_slice.sv,$(RTL_FILES))

TOP_COMMON := flow/hac_top/setup.tcl $(FLOW_LIBRARY) $(TOP_SDC) $(SLICE_VIEW_FILES)
TOP_LAYOUT_ENV := BLOCK=hac_top BLOCK_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) \
  NETLIST=$(TOP_DIR)/synth/synth.v SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB_SLOW=$(SLICE_LIB_SLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST)

$(TOP_DIR)/synth.sum: FORCE
	$(call write_sum,$@,$(TOP_RTL_FILES) $(TOP_SDC) $(SYNTHESIS_SCRIPT) $(SLICE_VIEW_FILES),$(TOOL_VERSIONS) $(VT_TAGS) $(SYNTH_DONT_USE))

$(TOP_DIR)/synth/synth.v: MACRO_LIB_FILES = $(SLICE_LIB_SLOW)
$(TOP_DIR)/synth/synth.v: CELL_LEF_FILES += $(SLICE_LEF)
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
