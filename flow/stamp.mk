# Content stamps. A stage depends on its .sum file, which holds the SHA-256 of
# every input and the stage's settings, and is rewritten only when that text
# changes, so a stage reruns on a change of content and never on a new date.

.PHONY: FORCE
FORCE:

# A stage that fails leaves no database behind for the next one to take
.DELETE_ON_ERROR:

# $(call write_sum,SUM_FILE,INPUT_FILES,SETTINGS)
define write_sum
@mkdir -p $(dir $(1))
@{ sha256sum $(2); printf '%s\n' '$(strip $(3))'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef
