# Sunyani-HAC build. Every result is rebuilt from committed files; stages
# are redone when the content of their inputs changes (see flow/stamp.mk).

BUILD ?= build
THREADS ?= 8

.PHONY: all
all: place

-include tools/tools.mk
-include flow/flow.mk
-include tests/tests.mk
-include model/murphi/model.mk
-include flow/hac_top/hac_top.mk
-include scripts/checks.mk
-include eco/eco.mk
-include flow/eco.mk

# Continuous integration: the function checks, the flow at full size through
# routing at both levels, the early sign-off checks on the placed layouts,
# equivalence of the routed netlists, and the floorplan and scan targets
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-flow ci-early ci-equiv ci-check
ci: ci-function ci-flow ci-early ci-equiv ci-check

ci-function:
	$(SIGNOFF) run signoff/hac_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_OUT)/hac_top.function
	$(SIGNOFF) run signoff/hac_slice.toml --only lock,design -j $(THREADS) --out $(CI_OUT)/hac_slice.function

ci-flow:
	$(MAKE) THREADS=$(THREADS) slice-route top-route top-slice-typical
	$(PYTHON) scripts/flow_gate.py $(BUILD) hac_slice hac_top

ci-early: ci-flow
	$(SIGNOFF) run signoff/hac_slice.toml --early $(BUILD)/hac_slice/place.def -j $(THREADS) --out $(CI_OUT)/hac_slice.early
	$(SIGNOFF) run signoff/hac_top.toml --early $(BUILD)/hac_top/place.def -j $(THREADS) --out $(CI_OUT)/hac_top.early

ci-equiv: ci-flow
	$(MAKE) THREADS=$(THREADS) slice-equiv top-equiv

ci-check: ci-flow
	$(MAKE) THREADS=$(THREADS) slice-check top-check

# Pictures for the documents, made from the final layouts' images
.PHONY: images
images:
	mkdir -p doc/images
	convert $(BUILD)/hac_slice/images/hac_slice.png -resize 400x -colors 64 doc/images/hac_slice.png
	convert $(BUILD)/hac_top/images/hac_top.png -resize 600x -colors 64 doc/images/hac_top.png

# Whole sign-off: every level rebuilt to GDS, then the sign-off command on each
# level and the project's own checks. Outside CI. The top's run starts only
# after the slice's has passed, because its levels check reads that run.
.PHONY: signoff signoff-slice signoff-top
signoff: signoff-top
	$(MAKE) -k THREADS=$(THREADS) checks

signoff-slice:
	$(MAKE) THREADS=$(THREADS) slice-final
	$(SIGNOFF) run signoff/hac_slice.toml -j $(THREADS)

signoff-top: signoff-slice
	$(MAKE) THREADS=$(THREADS) top-final top-slice-typical
	$(SIGNOFF) run signoff/hac_top.toml -j $(THREADS)

# Views handed to chip integration, per level
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff:
	$(MAKE) THREADS=$(THREADS) slice-final slice-views top-slice-typical top-final top-views
	mkdir -p $(HANDOFF)/hac_slice $(HANDOFF)/hac_top
	cp $(BUILD)/hac_slice/final.gds $(BUILD)/hac_slice/final.v $(BUILD)/hac_slice/final.spef \
	  $(BUILD)/hac_slice/views/hac_slice.lef $(BUILD)/hac_slice/views/hac_slice_slow.lib \
	  $(BUILD)/hac_slice/views/hac_slice_fast.lib $(BUILD)/hac_top/slice_typical/views/hac_slice_typical.lib \
	  constraints/hac_slice.sdc $(HANDOFF)/hac_slice/
	cp $(BUILD)/hac_top/final.gds $(BUILD)/hac_top/final.v $(BUILD)/hac_top/final.spef \
	  $(BUILD)/hac_top/views/hac_top.lef $(BUILD)/hac_top/views/hac_top_slow.lib \
	  $(BUILD)/hac_top/views/hac_top_fast.lib $(BUILD)/hac_top/views/hac_top_typical.lib \
	  constraints/hac_top.sdc $(HANDOFF)/hac_top/
