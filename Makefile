DESIGN ?= gfpm
DESIGN_DIR := flow/$(DESIGN)
BUILD_DIR ?= build/$(DESIGN)
SDC_DIR ?= constraints
THREADS := 6
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PYTHON_EXE ?= python3
MODES := func bist
CORNERS := SS FF
SDC_INPUTS = $(sort $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl))

export DESIGN_DIR BUILD_DIR SDC_DIR THREADS RTL_FILES

YOSYS := nice yosys
OPENROAD := nice openroad -no_splash -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := nice openroad -no_splash -python -exit
SETUP := $(DESIGN_DIR)/setup.tcl
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
LIB_COPIES := $(BUILD_DIR)/lib/.unpacked

# Runs a step into its log, shows the end of the log if it fails, and records its wall time
timed = @mkdir -p $(LOGS) $(REPORTS); start=$$(date +%s); \
	$(3) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

.PHONY: all synth floorplan place report image spares-image route-estimate early ci-flow ci-signoff test signoff clean-flow FORCE
all: place report

-include tb/bench.mk
-include model/model.mk
-include tests/cases/floorplan.mk
-include tests/formal/formal.mk
-include tests/mix/mix.mk
-include scripts/checks.mk
-include flow/backend.mk
-include flow/views.mk
-include flow/metal_eco.mk

# RUN-TIME LIBRARY COPIES
$(LIB_COPIES):
	@mkdir -p $(@D)
	@for view in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*[LR]VT_[SFT][SFT]_nldm_2*.lib*; do \
		name=$$(basename $$view .gz); \
		case $$view in *.gz) gunzip -c $$view > $(@D)/$$name ;; *) cp $$view $(@D)/$$name ;; esac; \
	done
	@cp $(PLATFORM_DIR)/lib/NLDM/fakeregfile_*.lib $(@D)/
	@# OpenSTA passes no clock edge through a clock gate whose enable is held at 1 while the
	@# gate's clock arc carries this condition, which would leave that gate's registers untimed.
	@# The condition is dropped from the copies, as sign-off does in its own.
	@sed -i '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $(@D)/asap7sc7p5t_SEQ_*.lib
	@touch $@

# STAGE STAMPS
# Each holds a hash of what its stage reads, so a stage is redone only when that content changes.
$(STAMPS)/synth.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL_FILES) flow/lib/synth.tcl flow/lib/kit.tcl \
		--sections $(SETUP):DESIGN,LIBRARIES,SYNTHESIS --setting "rtl=$(RTL_FILES)"

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/lib/floorplan.tcl flow/lib/grid.tcl flow/lib/kit.tcl \
		flow/lib/common.tcl $(DESIGN_DIR)/floorplan.tcl scripts/scan_swap.py \
		--sections $(SETUP):DESIGN,LIBRARIES,FLOORPLAN,"POWER GRID",SCAN

$(STAMPS)/global_place.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_INPUTS) flow/lib/global_place.tcl flow/lib/kit.tcl \
		flow/lib/common.tcl --sections $(SETUP):DESIGN,LIBRARIES,SCAN,PLACEMENT

$(STAMPS)/spares.sha: $(BUILD_DIR)/3_1_global_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< flow/lib/spares.tcl flow/lib/kit.tcl flow/lib/common.tcl \
		--sections $(SETUP):DESIGN,LIBRARIES,FLOORPLAN,SPARES

$(STAMPS)/scan_stitch.sha: $(BUILD_DIR)/3_2_spares.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< scripts/scan_stitch.py --sections $(SETUP):DESIGN,LIBRARIES,SCAN

$(STAMPS)/place.sha: $(BUILD_DIR)/3_2_scan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_INPUTS) flow/lib/place.tcl flow/lib/kit.tcl \
		flow/lib/common.tcl --sections $(SETUP):DESIGN,LIBRARIES,SCAN,PLACEMENT

$(STAMPS)/report.sha: $(BUILD_DIR)/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_INPUTS) flow/lib/report.tcl flow/lib/kit.tcl \
		flow/lib/common.tcl scripts/timing_summary.py --sections $(SETUP):DESIGN,LIBRARIES,TIMING

# SYNTHESIS
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha $(LIB_COPIES)
	$(call timed,synth,1_synth,$(YOSYS) -c flow/lib/synth.tcl)

# FLOORPLAN
# The power grid and taps are built on the netlist as synthesized; the scan flops replace
# the plain ones afterwards, in their own session.
floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call timed,floorplan,2_1_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)
	$(call timed,scan_swap,2_2_scan_swap,$(OPENROAD_PYTHON) scripts/scan_swap.py)

# PLACEMENT
place: $(BUILD_DIR)/3_place.odb
# The spares are laid ahead of the scan stitch, so that their flops join the chains.
$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place.sha
	$(call timed,global_place,3_1_global_place,$(OPENROAD) flow/lib/global_place.tcl)

$(BUILD_DIR)/3_2_spares.odb: $(STAMPS)/spares.sha
	$(call timed,spares,3_2_spares,$(OPENROAD) flow/lib/spares.tcl)

$(BUILD_DIR)/3_2_scan.odb: $(STAMPS)/scan_stitch.sha
	$(call timed,scan_stitch,3_2_scan_stitch,$(OPENROAD_PYTHON) scripts/scan_stitch.py)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha
	@rm -f $(REPORTS)/3_place_global_route.*
	$(call timed,place,3_3_place,$(OPENROAD) flow/lib/place.tcl)

# REPORTS
report: $(REPORTS)/3_place_timing.txt
$(REPORTS)/3_place_timing.txt: $(STAMPS)/report.sha
	$(call timed,report,3_place_report,(for mode in $(MODES); do for corner in $(CORNERS); do \
		STAGE=3_place MODE=$$mode CORNER=$$corner $(OPENROAD) flow/lib/report.tcl || exit 1; done; done))
	@$(PYTHON) scripts/timing_summary.py $(REPORTS) 3_place > $@
	@cat $@

# The picture is drawn by KLayout from a DEF, since the tool's own image export needs a display.
LEF_FILES := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_32x46.lef)
image: $(REPORTS)/3_place.png
$(REPORTS)/%.png: $(BUILD_DIR)/%.odb flow/lib/image.tcl scripts/layout_image.py
	$(call timed,image,$*_image,STAGE=$* $(OPENROAD) flow/lib/image.tcl \
		&& $(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/$*.def $@ $(LEF_FILES))

# The spare cells over the final layout, from the spare check's list of their places
spares-image: $(REPORTS)/6_final_spares.png
$(REPORTS)/6_final_spares.png: $(BUILD_DIR)/6_final.odb scripts/check_spares.py scripts/layout_image.py
	$(call timed,spares_image,6_final_spares_image,STAGE=6_final $(OPENROAD) flow/lib/image.tcl \
		&& $(OPENROAD_PYTHON) scripts/check_spares.py $< --laid $(REPORTS)/3_2_spares.txt \
			--out $(REPORTS)/6_final_spares.txt --marks $(REPORTS)/6_final_spares_marks.txt \
		&& $(PYTHON_EXE) scripts/layout_image.py --marks $(REPORTS)/6_final_spares_marks.txt \
			$(BUILD_DIR)/6_final.def $@ $(LEF_FILES))

# Trial global route of the placed design, for congestion and routed-wire timing
route-estimate: $(REPORTS)/3_place_timing.txt
	$(call timed,route_estimate,3_place_global_route,$(OPENROAD) flow/lib/route_estimate.tcl)
	@$(PYTHON) scripts/timing_summary.py $(REPORTS) 3_place > $<
	@cat $(REPORTS)/3_place_global_route.txt

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD_DIR)/signoff-early -j $(THREADS)

# CI
# Synthesis through global placement and scan stitching, then the flow's own checks.
ci-flow: $(BUILD_DIR)/3_2_scan.odb
	$(call timed,checks,ci_checks,(for mode in $(MODES); do \
		STAGE=3_2_scan MODE=$$mode $(OPENROAD) flow/lib/checks.tcl || exit 1; done))
	@$(PYTHON) scripts/check_log.py $(LOGS)/ci_checks.log $(words $(MODES))

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff-ci -j $(CI_SIGNOFF_CORES)

# The README's test command. The steps run side by side, each in its own make and into its own
# log in build/gfpm/ci, and the summary line counts them. Each database of the flow is built
# once, before the steps that read it, so that no two makes build the same stage.
CI_STEPS := model ci-signoff coverage-standin ci-flow early check-floorplan check-floorplan-bad collision-checks spare-checks
CI_DIR := $(BUILD_DIR)/ci

# Cores by step. The flow's sessions and the flow checks take the six threads of the setup, and
# the early run times its three modes at three corners, nine sessions at once.
CI_SIGNOFF_CORES := 4
CI_EARLY_CORES := 9
$(CI_DIR)/early: private CI_SETTINGS := THREADS=$(CI_EARLY_CORES)

# Runs one target into its log and prints the log whole when it ends. The marker file is
# written on a pass only.
ci_run = @start=$$(date +%s); \
	$(MAKE) --no-print-directory -S $(2) PLACED_ODB=$(BUILD_DIR)/3_place.odb $(CI_SETTINGS) > $@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); verdict=passed; [ $$status -eq 0 ] || verdict=FAILED; \
	echo "ci: log of $(1)"; cat $@.log; echo "ci: $(1) $$verdict in $$seconds s"; \
	echo "$(1) $$verdict $$seconds s" >> $(CI_DIR)/times.txt; \
	[ $$status -ne 0 ] || echo "$$seconds" > $@; exit $$status

# SHARED STAGES
# The flow checks run beside detailed placement, which reads the same database.
$(CI_DIR)/stitched:
	$(call ci_run,flow to 3_2_scan,$(BUILD_DIR)/3_2_scan.odb)

$(CI_DIR)/placed: $(CI_DIR)/stitched
	$(call ci_run,flow to 3_place,$(BUILD_DIR)/3_place.odb)

# STEPS
$(CI_DIR)/ci-flow: $(CI_DIR)/stitched
$(CI_DIR)/early $(CI_DIR)/check-floorplan $(CI_DIR)/check-floorplan-bad $(CI_DIR)/spare-checks: $(CI_DIR)/placed
$(addprefix $(CI_DIR)/,$(CI_STEPS)):
	$(call ci_run,$(@F),$(@F))

# A step whose stage failed is not run and counts as failed.
test:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) --output-sync=target $(addprefix $(CI_DIR)/,$(CI_STEPS)) || true
	@passed=0; failed=0; for step in $(CI_STEPS); do \
		if [ -f $(CI_DIR)/$$step ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); [ -f $(CI_DIR)/$$step.log ] || echo "ci: $$step FAILED, not run as its stage failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# SIGN-OFF
# The block from synthesis to GDS and its hand-off views, then the sign-off command, the
# project's own checks with their bad inputs, the hold buffers by class and driver with the
# count's bad case, the read-back of the views, the proof of the
# surviving mutant, coverage and mutants beside the listed miss, and the proof of the macro clock gates, which takes 17 to 29 minutes and
# runs beside the rest. Every part runs, and the target fails if any did.
signoff: gds views
	@status=0; mkdir -p $(LOGS); \
	$(MAKE) --no-print-directory prove-macro-gates > $(LOGS)/prove_macro_gates.log 2>&1 & proof=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-bad || status=1; \
	$(MAKE) --no-print-directory power-groups power-groups-bad || status=1; \
	$(MAKE) --no-print-directory hold-classes hold-classes-bad || status=1; \
	$(MAKE) --no-print-directory check-views check-views-bad check-views-readback-bad || status=1; \
	$(MAKE) --no-print-directory prove-mbist-done || status=1; \
	$(MAKE) --no-print-directory coverage-standin coverage-standin-bad || status=1; \
	wait $$proof || status=1; cat $(LOGS)/prove_macro_gates.log; \
	exit $$status

# Removes this flow's stages only; later stages in the same folder are left alone
clean-flow:
	rm -rf $(addprefix $(STAMPS)/,synth.sha floorplan.sha global_place.sha spares.sha scan_stitch.sha place.sha report.sha) $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/2_*.odb $(BUILD_DIR)/3_*.odb \
		$(BUILD_DIR)/3_place.v $(BUILD_DIR)/2_floorplan.def $(BUILD_DIR)/3_place.def

FORCE:
