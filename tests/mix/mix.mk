# MIXED LOAD MEASUREMENT
# Builds the bench with tests/mix/measure.svh appended and a longer watchdog, at one PREFETCH_DEPTH.
MIX_DIR := build/mix
MIX_DEPTH ?= 12

.PHONY: mix-measure

mix-measure:
	@mkdir -p $(MIX_DIR)/depth$(MIX_DEPTH)
	@cat tb/gfpm_tb_tests.svh tests/mix/measure.svh > $(MIX_DIR)/gfpm_tb_tests.svh
	@sed -e 's|^\( *\)"mixed_load": test_mixed_load();|&\n\1"mixed_measure": test_mixed_measure();|' \
		-e 's|localparam real WATCHDOG_NS = [0-9.e]*;|localparam real WATCHDOG_NS = 5.0e6;|' tb/gfpm_tb.sv > $(MIX_DIR)/gfpm_tb.sv
	@grep -q '"mixed_measure"' $(MIX_DIR)/gfpm_tb.sv && grep -q 'WATCHDOG_NS = 5.0e6' $(MIX_DIR)/gfpm_tb.sv \
		|| { echo "mix-measure: the bench could not be patched"; exit 1; }
	@sed -E 's/(parameter[^;]*\<PREFETCH_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$(MIX_DEPTH)/' rtl/gfpm.sv > $(MIX_DIR)/depth$(MIX_DEPTH)/gfpm.sv
	@grep -Eq "parameter[^;]*\<PREFETCH_DEPTH[[:space:]]*=[[:space:]]*$(MIX_DEPTH)\>" $(MIX_DIR)/depth$(MIX_DEPTH)/gfpm.sv \
		|| { echo "mix-measure: PREFETCH_DEPTH $(MIX_DEPTH) not set"; exit 1; }
	$(BENCH_VERILATOR:-Itb=-I$(MIX_DIR) -Itb) --Mdir $(MIX_DIR)/depth$(MIX_DEPTH)/obj -o bench $(BENCH_MODELS) \
		$(subst rtl/gfpm.sv,$(MIX_DIR)/depth$(MIX_DEPTH)/gfpm.sv,$(BENCH_RTL)) tb/gfpm_tb_pkg.sv $(MIX_DIR)/gfpm_tb.sv \
		> $(MIX_DIR)/depth$(MIX_DEPTH)/build.log 2>&1 || { grep -m 5 '%Error' $(MIX_DIR)/depth$(MIX_DEPTH)/build.log; exit 1; }
	$(MIX_DIR)/depth$(MIX_DEPTH)/obj/bench +test=mixed_measure $(BENCH_PERIOD) > $(MIX_DIR)/depth$(MIX_DEPTH)/measure.log 2>&1
	@grep '^MEASURE' $(MIX_DIR)/depth$(MIX_DEPTH)/measure.log
	@n=$$(grep -c '^MEASURE .* total ' $(MIX_DIR)/depth$(MIX_DEPTH)/measure.log); [ "$$n" = 8 ] \
		|| { echo "mix-measure: $$n of 8 mixes measured"; exit 1; }

# COVERAGE AND MUTANTS BESIDE THE LISTED MISS
# Sign-off judges coverage and mutants only when every bench run passes, so these run its checks on
# a copy of the sources whose bench leaves out the run of the listed miss.
STANDIN_CORES ?= 4

.PHONY: coverage-standin coverage-standin-bad

coverage-standin:
	$(PYTHON) scripts/coverage_standin.py build/standin --drop +test=mixed_load --cores $(STANDIN_CORES)

# The bad case keeps one run, which must leave coverage short.
coverage-standin-bad:
	@if $(PYTHON) scripts/coverage_standin.py build/standin-bad --drop +test=mixed_load \
			--keep +test=drops,backpressure --cores $(STANDIN_CORES); then \
		echo "coverage stand-in passed on one bench run"; exit 1; fi
	@$(PYTHON) -c 'import json, sys; status = json.load(open("build/standin-bad/signoff/report.json"))["checks"]["coverage"]["status"]; print("coverage stand-in on one bench run: coverage", status); sys.exit(status != "fail")'
