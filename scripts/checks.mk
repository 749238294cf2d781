FLOW_BUILD ?= build/gfpm
CHECKS_DIR := build/checks
CHECKS_LIB := $(CHECKS_DIR)/lib
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
CHECK_OPENROAD := nice openroad -no_splash -no_init -threads 2 -exit
CHECK_OPENROAD_PYTHON := nice openroad -no_splash -python -exit

# The latest database and netlist that the flow has written, and the placed database that the
# bad cases start from
CHECK_ODB ?= $(or $(lastword $(wildcard $(addprefix $(FLOW_BUILD)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))),$(FLOW_BUILD)/6_final.odb)
CHECK_NETLIST ?= $(or $(lastword $(wildcard $(addprefix $(FLOW_BUILD)/,3_place.v 4_cts.v 5_route.v 6_final.v))),$(FLOW_BUILD)/6_final.v)
CHECK_CHAINS ?= $(FLOW_BUILD)/reports/4_scan_chains.json
CHECK_PLACED ?= $(FLOW_BUILD)/3_place.odb

CHECK_ENV := CHECK_ODB=$(CHECK_ODB) CHECK_LIB_DIR=$(CHECKS_LIB) CHECK_OUT=$(CHECKS_DIR)

.PHONY: own-checks own-checks-bad check-slvt check-macro-paths check-clocks check-scan check-xcheck \
	check-slvt-bad check-macro-paths-bad check-clocks-bad check-scan-bad check-xcheck-bad \
	check-collision check-collision-bad collision-checks check-spares check-spares-bad spare-checks \
	apply-swaps-bad

# RUN-TIME LIBRARY COPIES
# SS and FF views of the three flavors, at the dates the flow reads
$(CHECKS_LIB)/.unpacked:
	@mkdir -p $(@D)
	@for corner in SS FF; do for flavor in LVT RVT SLVT; do \
		for view in AO_$${flavor}_$${corner}_nldm_211120 OA_$${flavor}_$${corner}_nldm_211120 \
			SIMPLE_$${flavor}_$${corner}_nldm_211120 INVBUF_$${flavor}_$${corner}_nldm_220122; do \
			gunzip -c $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$$view.lib.gz > $(@D)/asap7sc7p5t_$$view.lib || exit 1; \
		done; \
		cp $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${flavor}_$${corner}_nldm_220123.lib $(@D)/ || exit 1; \
	done; done
	@cp $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_32x46.lib $(@D)/
	@touch $@

# OWN CHECKS
# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	@failed=""; \
	for check in check-slvt check-macro-paths check-clocks check-scan check-xcheck check-collision check-spares; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS"

check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_OPENROAD_PYTHON) scripts/check_slvt.py $(CHECK_ODB) > $(CHECKS_DIR)/slvt.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/slvt.log; exit $$status

check-macro-paths: $(CHECKS_LIB)/.unpacked
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_macro_paths.tcl > $(CHECKS_DIR)/macro_paths.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/macro_paths.log; exit $$status

check-clocks: $(CHECKS_LIB)/.unpacked
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for corner in SS FF; do \
		$(CHECK_ENV) CHECK_CORNER=$$corner $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks_$$corner.log 2>&1 \
			|| failed=1; cat $(CHECKS_DIR)/clocks_$$corner.log; \
	done; exit $$failed

check-scan:
	@mkdir -p $(CHECKS_DIR)
	nice python3 tests/scan/run.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECKS_DIR)/scan

# Every spare of the list that the laying stage wrote, and its distance to any row position
CHECK_SPARES_LAID ?= $(FLOW_BUILD)/reports/3_2_spares.txt
check-spares:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_OPENROAD_PYTHON) scripts/check_spares.py $(CHECK_ODB) --laid $(CHECK_SPARES_LAID) \
		--out $(CHECKS_DIR)/spares.txt > $(CHECKS_DIR)/spares.log 2>&1; status=$$?; cat $(CHECKS_DIR)/spares.log; exit $$status

check-xcheck:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/xcheck/run.py --out $(CHECKS_DIR)/xcheck

# COLLISION CHECK OF THE MACRO MODELS
# Both collars in a unit bench (tests/collision): clean traffic after reset and a collision before
# reset must pass with the check silent; the bad input, a read and a write of one word at one edge
# after reset, must stop the run in the models' check.
COLLISION_DIR := $(CHECKS_DIR)/collision
COLLISION_BENCH := $(COLLISION_DIR)/obj/Vcollision_tb
COLLISION_SOURCES := sim/cells/ICGx1_ASAP7_75t_L.v sim/macros/fakeregfile_128x64.v sim/macros/fakeregfile_32x46.v \
	rtl/gfpm_clock_gate.sv rtl/gfpm_sram_128x64.sv rtl/gfpm_sram_32x46.sv tests/collision/collision_tb.sv

$(COLLISION_BENCH): $(COLLISION_SOURCES) tests/unit/client/lint.vlt
	@mkdir -p $(COLLISION_DIR)
	@nice verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY \
		-Wno-IMPLICITSTATIC --top-module collision_tb -Mdir $(COLLISION_DIR)/obj tests/unit/client/lint.vlt \
		$(COLLISION_SOURCES) > $(COLLISION_DIR)/build.log 2>&1 || { tail -n 20 $(COLLISION_DIR)/build.log; exit 1; }

check-collision: $(COLLISION_BENCH)
	@failed=0; for name in clean power_up; do \
		$(COLLISION_BENCH) +case=$$name > $(COLLISION_DIR)/$$name.log 2>&1; status=$$?; \
		verdict=$$(grep -E '^UNIT (PASS|FAIL)' $(COLLISION_DIR)/$$name.log | tail -n 1); \
		if [ $$status -ne 0 ] || [ "$${verdict%%:*}" != "UNIT PASS" ] || grep -q COLLISION $(COLLISION_DIR)/$$name.log; then \
			tail -n 5 $(COLLISION_DIR)/$$name.log; echo "collision check FAIL: case $$name"; failed=1; \
		else echo "collision check case $$name: $$verdict"; fi; \
	done; [ $$failed -eq 0 ] && echo "collision check PASS"

collision-checks: check-collision check-collision-bad

check-collision-bad: $(COLLISION_BENCH)
	$(call expect_failure,collision_bad,$(COLLISION_BENCH) +case=collision,COLLISION: read and write of word 7 at one edge in collision_tb\.u_buffer\.u_macro after reset)

# BAD INPUTS
# Each check must fail on its bad input, with the line named here; anything else fails the target.
CASES_DIR := $(CHECKS_DIR)/cases

expect_failure = @mkdir -p $(CASES_DIR); \
	if $(2) > $(CASES_DIR)/$(1).log 2>&1; then \
		tail -n 5 $(CASES_DIR)/$(1).log; echo "$(1) FAIL: the check passed its bad input"; exit 1; fi; \
	if ! grep -Eq '$(3)' $(CASES_DIR)/$(1).log; then \
		tail -n 5 $(CASES_DIR)/$(1).log; echo "$(1) FAIL: the check failed, but not with '$(3)'"; exit 1; fi; \
	echo "$(1) PASS: $$(grep -Em1 '$(3)' $(CASES_DIR)/$(1).log)"

own-checks-bad:
	@failed=""; \
	for check in check-slvt-bad check-macro-paths-bad check-clocks-bad check-scan-bad check-xcheck-bad \
			check-collision-bad apply-swaps-bad; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks on bad inputs FAIL:$$failed"; exit 1; fi; \
	echo "own checks on bad inputs PASS"

check-slvt-bad:
	@mkdir -p $(CASES_DIR)
	@$(CHECK_OPENROAD_PYTHON) tests/cases/slvt_bad.py $(CHECK_PLACED) $(CASES_DIR)/slvt_bad.odb > $(CASES_DIR)/slvt_bad_make.log 2>&1 \
		|| { cat $(CASES_DIR)/slvt_bad_make.log; exit 1; }
	$(call expect_failure,slvt_bad,$(CHECK_OPENROAD_PYTHON) scripts/check_slvt.py $(CASES_DIR)/slvt_bad.odb,^slvt FAIL: [0-9]+ of [0-9]+ standard cells are SLVT)

check-macro-paths-bad: $(CHECKS_LIB)/.unpacked
	@mkdir -p $(CASES_DIR)
	@$(CHECK_OPENROAD_PYTHON) tests/cases/macro_paths_bad.py $(CHECK_PLACED) $(CASES_DIR)/macro_paths_bad.odb \
		> $(CASES_DIR)/macro_paths_bad_make.log 2>&1 || { cat $(CASES_DIR)/macro_paths_bad_make.log; exit 1; }
	$(call expect_failure,macro_paths_bad,CHECK_ODB=$(CASES_DIR)/macro_paths_bad.odb CHECK_LIB_DIR=$(CHECKS_LIB) CHECK_OUT=$(CASES_DIR) \
		$(CHECK_OPENROAD) scripts/check_macro_paths.tcl,^macro paths FAIL: worst -?[0-9.]+ ns .g_client\[5\]\.u_buffer\.u_sram_hi\.u_macro)

# Two cases: the placed database has no tree, and a tree with one port register hung late
check-clocks-bad: $(CHECKS_LIB)/.unpacked
	$(call expect_failure,clocks_no_tree,CHECK_ODB=$(CHECK_PLACED) CHECK_LIB_DIR=$(CHECKS_LIB) CHECK_OUT=$(CASES_DIR) CHECK_CORNER=SS \
		$(CHECK_OPENROAD) scripts/check_clocks.tcl,^clocks FAIL: no clock tree)
	@CHECK_LIB_DIR=$(CHECKS_LIB) CASE_PLACED=$(CHECK_PLACED) CASE_OUT=$(CASES_DIR)/clocks_late.odb \
		$(CHECK_OPENROAD) tests/cases/clocks_bad.tcl > $(CASES_DIR)/clocks_late_make.log 2>&1 \
		|| { tail -n 20 $(CASES_DIR)/clocks_late_make.log; exit 1; }
	$(call expect_failure,clocks_late,CHECK_ODB=$(CASES_DIR)/clocks_late.odb CHECK_LIB_DIR=$(CHECKS_LIB) CHECK_OUT=$(CASES_DIR) CHECK_CORNER=SS \
		$(CHECK_OPENROAD) scripts/check_clocks.tcl,^port registers core_clk FAIL: .* at odu_data\[0\])

check-scan-bad:
	@mkdir -p $(CASES_DIR)
	@python3 tests/cases/scan_bad.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CASES_DIR)/scan_bad.v
	$(call expect_failure,scan_bad,nice python3 tests/scan/run.py $(CASES_DIR)/scan_bad.v --chains $(CHECK_CHAINS) \
		--out $(CASES_DIR)/scan,^chain  0 length [0-9]+ scan_in\[0\] -> scan_out\[0\]: [0-9]+ of [0-9]+ bits wrong)

spare-checks: check-spares check-spares-bad

check-spares-bad:
	@mkdir -p $(CASES_DIR)
	@$(CHECK_OPENROAD_PYTHON) tests/cases/spares_bad.py $(CHECK_ODB) $(CASES_DIR)/spares_bad.odb > $(CASES_DIR)/spares_bad_make.log 2>&1 \
		|| { cat $(CASES_DIR)/spares_bad_make.log; exit 1; }
	$(call expect_failure,spares_bad,$(CHECK_OPENROAD_PYTHON) scripts/check_spares.py $(CASES_DIR)/spares_bad.odb \
		--laid $(CHECK_SPARES_LAID) --out $(CASES_DIR)/spares_bad.txt,^spares FAIL: 1 problems .* spare_g00_nand2_0 .NAND2x1_ASAP7_75t_L. is missing)

# The ECO's flavor swaps refuse a swap that changes a cell's outline or pins.
apply-swaps-bad:
	@mkdir -p $(CASES_DIR)
	@$(CHECK_OPENROAD_PYTHON) tests/cases/swaps_bad.py $(CHECK_ODB) $(CASES_DIR)/swaps_bad.txt > $(CASES_DIR)/swaps_bad_make.log 2>&1 \
		|| { cat $(CASES_DIR)/swaps_bad_make.log; exit 1; }
	$(call expect_failure,swaps_bad,$(CHECK_OPENROAD_PYTHON) scripts/apply_swaps.py $(CHECK_ODB) $(CASES_DIR)/swaps_bad.txt \
		$(CASES_DIR)/swaps_bad.odb,^apply swaps: .* from BUFx5_ASAP7_75t_.* to BUFx6f_ASAP7_75t_.* changes its outline or pins)

check-xcheck-bad:
	@mkdir -p $(CASES_DIR)
	@python3 tests/cases/xcheck_bad.py $(CASES_DIR)/xcheck_rtl
	$(call expect_failure,xcheck_bad,python3 tests/xcheck/run.py --rtl $(CASES_DIR)/xcheck_rtl --out $(CASES_DIR)/xcheck,^unknown ahb_resp)

# POWER BY GROUP
# Sign-off's power figures of its last recorded run, split by group, with the macros' clock
# pins apart. The bad case takes the per-macro allowance as 2.0 mW for every buffer macro,
# so that the parts no longer add up to sign-off's total.
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
.PHONY: power-groups power-groups-bad
power-groups:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/power_groups.py $(SIGNOFF_DIR) signoff/$(DESIGN).limits.toml > $(CHECKS_DIR)/power_groups.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/power_groups.log; exit $$status

power-groups-bad:
	@mkdir -p $(CASES_DIR)
	@sed 's/^macro_mw.fakeregfile_128x64 = .*/macro_mw.fakeregfile_128x64 = 2.0/' signoff/$(DESIGN).limits.toml \
		> $(CASES_DIR)/power_groups_bad.toml
	@! cmp -s signoff/$(DESIGN).limits.toml $(CASES_DIR)/power_groups_bad.toml \
		|| { echo "power_groups_bad FAIL: the allowance was not found"; exit 1; }
	$(call expect_failure,power_groups_bad,python3 scripts/power_groups.py $(SIGNOFF_DIR) $(CASES_DIR)/power_groups_bad.toml,^power groups FAIL: instances .* do not add up)
