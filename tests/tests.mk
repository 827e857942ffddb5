# Testbench runs of hac_top, one for each plusargs entry of the bench

BENCH_BUILD ?= $(BUILD)/bench
BENCH_JSON ?= design.json
BENCH_PERIOD_NS ?= 0.833
BENCH_THREADS ?= 3

SIM_VERILATOR ?= verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MODDUP

# The kit's cells are modelled in tb/ for runs outside sign-off
BENCH_RTL = rtl/hac_pkg.sv $(filter-out rtl/hac_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES = $(BENCH_RTL) model/fakeregfile_128x64.sv tb/hac_cell_models.sv \
	$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(BENCH_JSON))

$(BENCH_BUILD)/runs.txt: $(BENCH_JSON)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

$(BENCH_BUILD)/verilator/Vhac_tb: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(SIM_VERILATOR) --top-module hac_tb -Mdir $(@D) $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 \
		|| (tail -n 20 $(BENCH_BUILD)/verilator.log; false)

# A run passes when its last word from the bench is BENCH PASS and nothing failed
BENCH_JUDGE = sed -n '/^BENCH /h; $${x;p}' $$log | grep -qx 'BENCH PASS' \
	&& ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e 'ERROR' $$log

.PHONY: bench
bench: $(BENCH_BUILD)/verilator/Vhac_tb $(BENCH_BUILD)/runs.txt
	@mkdir -p $(BENCH_BUILD)/logs; failed=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); log=$(BENCH_BUILD)/logs/$$name.log; \
		start=$$(date +%s.%N); \
		$< $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if $(BENCH_JUDGE); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		printf '%-4s %6.2f s  %s\n' $$verdict $$seconds "$$name"; \
		grep '^FIGURE' $$log | sed 's/^/           /'; \
	done < $(BENCH_BUILD)/runs.txt; \
	printf 'total %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# Four-state runs; the reset runs start from random flop contents
.PHONY: bench-four-state
bench-four-state: $(BENCH_BUILD)/runs.txt
	@mkdir -p $(BENCH_BUILD)/four_state; failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); log=$(BENCH_BUILD)/four_state/$$name.log; \
		random=; case "$$args" in *reset*) random="$(SIM_FOUR_STATE_RANDOM)";; esac; \
		seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
		$(SIM_FOUR_STATE) $$random --seed $${seed:-1} --top hac_tb $(BENCH_SOURCES) \
			$$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
		if $(BENCH_JUDGE); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		echo "$$verdict $$name"; \
	done < $(BENCH_BUILD)/runs.txt; \
	exit $$failed
