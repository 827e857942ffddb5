# Physical design stages for each block

include flow/stamp.mk

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SIGNOFF_SDC_DIR ?= /opt/signoff

# Threshold flavours, in the order that the libraries are read
VT_TAGS ?= R L
vt_name = $(if $(filter SL,$(1)),SLVT,$(1)VT)
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)
SLOW_LIB_FILES := $(call corner_libs,SS)
FAST_LIB_FILES := $(call corner_libs,FF)
CELL_LEF_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Register files: the kit's abstract and its typical-only view
MACRO_LEF_FILES := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB_FILES := $(LIB_DIR)/fakeregfile_128x64.lib

# Cells kept out of synthesis. Flops must have a scan twin (DFFHQx4 has none),
# scan flops and clock gates come only where the flow or the RTL puts them, and
# the fractional sizes are left out for pin access.
SYNTH_LIB_FILES = $(SLOW_LIB_FILES)
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* \
  DFFASRHQN* DHL* DLL*

export PLATFORM_DIR TECH_LEF CELL_LEF_FILES MACRO_LEF_FILES MACRO_LIB_FILES
export SLOW_LIB_FILES FAST_LIB_FILES

# Layouts of the platform's cells, for the GDS merge. The register files have
# none and stay empty cells.
CELL_GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY_CELLS ?= fakeregfile_*
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

RTL_FILES := rtl/hac_pkg.sv $(filter-out rtl/hac_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))

# $(call stream_gds,DEF,GDS,EXTRA_LEFS,EXTRA_GDS)
# The DEF in the platform's layer map, with the cells' layouts merged in. A
# level above passes its blocks' abstracts and layouts as the extras.
define stream_gds
$(KLAYOUT_PYTHON) flow/lib/stream_gds.py --def $(1) --out $(2) --lyt $(LAYER_TECH_FILE) \
  $(foreach lef,$(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) $(3),--lef $(lef)) \
  $(foreach gds,$(4) $(CELL_GDS_FILES),--gds $(gds)) \
  $(foreach pattern,$(GDS_EMPTY_CELLS),--allow-empty '$(pattern)') > $(2).log 2>&1 \
  || { cat $(2).log; rm -f $(2); exit 1; }
endef

# $(call layout_image,DEF,PNG,EXTRA_LEFS)
define layout_image
mkdir -p $(dir $(2))
env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_LEFS="$(3)" \
  openroad -no_init -no_splash -threads 1 -exit flow/layout_image.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }
endef

# $(call block_stages,BLOCK,SHORT_NAME)
# Synthesis, floorplan, placement, clock tree, routing, the views for the
# level above and the finished layout, each into $(BUILD)/BLOCK/.
define block_stages
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC := constraints/$(1).sdc
$(1)_COMMON := flow/$(1)/setup.tcl $$(FLOW_LIBRARY) $$($(1)_SDC)
$(1)_LAYOUT_ENV := BLOCK=$(1) BLOCK_DIR=$$($(1)_DIR) SDC_FILE=$$($(1)_SDC) \
  NETLIST=$$($(1)_DIR)/synth/synth.v

$$($(1)_DIR)/synth.sum: FORCE
	$$(call write_sum,$$@,$$(RTL_FILES) $$($(1)_SDC) $$(SYNTHESIS_SCRIPT),$$(TOOL_VERSIONS) $$(VT_TAGS) $$(SYNTH_DONT_USE))

$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/synth.sum
	$$(call run_synthesis,$(1),$$($(1)_DIR)/synth,$$(RTL_FILES),$$($(1)_SDC))

$$($(1)_DIR)/floorplan.sum: $$($(1)_DIR)/synth/synth.v FORCE
	$$(call write_sum,$$@,$$< $$($(1)_COMMON) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl,$$(TOOL_VERSIONS) $$(VT_TAGS))

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/floorplan.sum
	env $$($(1)_LAYOUT_ENV) $$(call run_layout,flow/$(1)/floorplan.tcl,$$($(1)_DIR)/floorplan.log)

$$($(1)_DIR)/place.sum: $$($(1)_DIR)/floorplan.odb FORCE
	$$(call write_sum,$$@,$$< $$($(1)_COMMON) flow/$(1)/place.tcl,$$(TOOL_VERSIONS) $$(VT_TAGS))

$$($(1)_DIR)/place.odb: $$($(1)_DIR)/place.sum
	env $$($(1)_LAYOUT_ENV) $$(call run_layout,flow/$(1)/place.tcl,$$($(1)_DIR)/place.log)

$$($(1)_DIR)/cts.sum: $$($(1)_DIR)/place.odb FORCE
	$$(call write_sum,$$@,$$< $$($(1)_COMMON) flow/$(1)/cts.tcl,$$(TOOL_VERSIONS) $$(VT_TAGS))

$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/cts.sum
	env $$($(1)_LAYOUT_ENV) $$(call run_layout,flow/$(1)/cts.tcl,$$($(1)_DIR)/cts.log)

$$($(1)_DIR)/route.sum: $$($(1)_DIR)/cts.odb FORCE
	$$(call write_sum,$$@,$$< $$($(1)_COMMON) flow/$(1)/route.tcl,$$(TOOL_VERSIONS) $$(VT_TAGS))

$$($(1)_DIR)/route.odb: $$($(1)_DIR)/route.sum
	env $$($(1)_LAYOUT_ENV) $$(call run_layout,flow/$(1)/route.tcl,$$($(1)_DIR)/route.log)

$$($(1)_DIR)/views.sum: $$($(1)_DIR)/route.odb FORCE
	$$(call write_sum,$$@,$$< $$($(1)_COMMON) flow/$(1)/views.tcl,$$(TOOL_VERSIONS) $$(VT_TAGS))

$$($(1)_DIR)/views/$(1)_slow.lib: $$($(1)_DIR)/views.sum
	env $$($(1)_LAYOUT_ENV) VIEW_CORNER=slow $$(call run_layout,flow/$(1)/views.tcl,$$($(1)_DIR)/views_slow.log)

$$($(1)_DIR)/views/$(1)_fast.lib: $$($(1)_DIR)/views.sum
	env $$($(1)_LAYOUT_ENV) VIEW_CORNER=fast $$(call run_layout,flow/$(1)/views.tcl,$$($(1)_DIR)/views_fast.log)

$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views/$(1)_slow.lib

$$($(1)_DIR)/final.sum: $$($(1)_DIR)/route.odb FORCE
	$$(call write_sum,$$@,$$< $$($(1)_COMMON) flow/$(1)/final.tcl,$$(TOOL_VERSIONS) $$(VT_TAGS))

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/final.sum
	env $$($(1)_LAYOUT_ENV) $$(call run_layout,flow/$(1)/final.tcl,$$($(1)_DIR)/final.log)

$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef: $$($(1)_DIR)/final.odb

# Both follow the database, which the DEF is written with, because the DEF's rule has
# no recipe and a new database left an old GDS in place
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb flow/lib/stream_gds.py
	$$(call stream_gds,$$($(1)_DIR)/final.def,$$@,,)

$$($(1)_DIR)/images/$(1).png: $$($(1)_DIR)/final.odb flow/layout_image.tcl
	$$(call layout_image,$$($(1)_DIR)/final.def,$$@,)

$$($(1)_DIR)/final.check: $$($(1)_DIR)/final.def scripts/check_placement.tcl flow/$(1)/targets.tcl \
  flow/$(1)/setup.tcl
	env $$($(1)_LAYOUT_ENV) CHECK_DEF=$$($(1)_DIR)/final.def CHECK_TARGETS=flow/$(1)/targets.tcl \
	  $$(call run_layout,scripts/check_placement.tcl,$$@.log)
	mv $$@.log $$@

$$($(1)_DIR)/place.check: $$($(1)_DIR)/place.odb scripts/check_placement.tcl flow/$(1)/targets.tcl \
  flow/$(1)/setup.tcl
	env $$($(1)_LAYOUT_ENV) CHECK_DEF=$$($(1)_DIR)/place.def CHECK_TARGETS=flow/$(1)/targets.tcl \
	  $$(call run_layout,scripts/check_placement.tcl,$$@.log)
	mv $$@.log $$@

.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-check $(2)-cts $(2)-route $(2)-views $(2)-final
$(2)-synth: $$($(1)_DIR)/synth/synth.v
$(2)-floorplan: $$($(1)_DIR)/floorplan.odb
$(2)-place: $$($(1)_DIR)/place.odb
$(2)-check: $$($(1)_DIR)/place.check
$(2)-cts: $$($(1)_DIR)/cts.odb
$(2)-route: $$($(1)_DIR)/route.odb
$(2)-views: $$($(1)_DIR)/views/$(1).lef $$($(1)_DIR)/views/$(1)_slow.lib $$($(1)_DIR)/views/$(1)_fast.lib
$(2)-final: $$($(1)_DIR)/final.gds $$($(1)_DIR)/final.check $$($(1)_DIR)/images/$(1).png
endef

$(eval $(call block_stages,hac_slice,slice))

.PHONY: place
place: slice-place
