# Sources of revision A1: copies of rtl/, model/ and tb/ with the patches of
# eco/ applied, under $(BUILD)/a1/src. A0's own folders are never touched.

A1_SRC := $(BUILD)/a1/src
A1_PATCH_NAMES := eco/rtl.patch eco/model.patch eco/bench.patch

# A patch that is not written yet is left out, and its arrival reruns the copy
A1_PATCHES = $(wildcard $(A1_PATCH_NAMES))
A1_BASE_FILES = $(shell find rtl model tb -type f | sort)

# The A1 RTL in the order of A0's file list, for recipes that run after
# $(A1_SRC)/applied
A1_RTL_FILES = $(A1_SRC)/rtl/hac_pkg.sv $(filter-out %/hac_pkg.sv,$(sort $(wildcard $(A1_SRC)/rtl/*.sv)))

$(A1_SRC)/sources.sum: FORCE
	$(call write_sum,$@,$(A1_BASE_FILES) $(A1_PATCHES),$(A1_PATCHES))

$(A1_SRC)/applied: $(A1_SRC)/sources.sum
	rm -rf $(A1_SRC)/rtl $(A1_SRC)/model $(A1_SRC)/tb
	cp -r rtl model tb $(A1_SRC)/
	for patch in $(A1_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -s -d $(A1_SRC) -i $(abspath .)/$$patch \
	    || { echo "$$patch does not apply to A0's sources"; exit 1; }; \
	done
	printf '%s\n' $(A1_PATCHES) > $@

.PHONY: a1-sources
a1-sources: $(A1_SRC)/applied
