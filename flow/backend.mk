BACKEND_THREADS := 8
BACKEND_OPENROAD := nice openroad -no_splash -no_init -threads $(BACKEND_THREADS) -exit
REPORT_OPENROAD := nice openroad -no_splash -no_init -threads 2 -exit
BACKEND_TCL := flow/lib/kit.tcl flow/lib/common.tcl $(DESIGN_DIR)/clock.tcl scripts/backend_timing.tcl
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)
export BACKEND_THREADS

.PHONY: cts route final gds

# Reports of one stage in every mode at SS and FF, and of the clocks at SS, FF and TT,
# four sessions at a time with two threads each
# $(1): stage, $(2): parasitics
stage_reports = @printf '%s\n' 'func SS' 'func FF' 'func TT' 'bist SS' 'bist FF' 'shift SS' 'shift FF' | \
	xargs -P 4 -L 1 sh -c 'STAGE=$(1) MODE=$$0 CORNER=$$1 PARASITICS=$(2) BACKEND_THREADS=2 \
		$(REPORT_OPENROAD) scripts/stage_report.tcl > $(LOGS)/$(1)_report_$$0_$$1.log 2>&1 \
		|| { tail -n 20 $(LOGS)/$(1)_report_$$0_$$1.log; exit 255; }'; \
	$(PYTHON) scripts/backend_summary.py $(REPORTS) $(1) > $(REPORTS)/$(1)_summary.txt; \
	status=$$?; cat $(REPORTS)/$(1)_summary.txt; exit $$status

# STAGE STAMPS
$(STAMPS)/cts.sha: $(BUILD_DIR)/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_INPUTS) flow/lib/cts.tcl scripts/scan_reorder.py scripts/repair_round.tcl \
		$(BACKEND_TCL) --sections $(SETUP):DESIGN,LIBRARIES,PLACEMENT

$(STAMPS)/route.sha: $(BUILD_DIR)/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_INPUTS) flow/lib/route.tcl $(BACKEND_TCL) \
		--sections $(SETUP):DESIGN,LIBRARIES,PLACEMENT

$(STAMPS)/final.sha: $(BUILD_DIR)/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $< $(SDC_INPUTS) $(DESIGN_DIR)/eco.tcl $(DESIGN_DIR)/eco_route.tcl $(DESIGN_DIR)/eco_swap.tcl \
		scripts/apply_swaps.py flow/lib/finish.tcl $(BACKEND_TCL) --sections $(SETUP):DESIGN,LIBRARIES,PLACEMENT

$(STAMPS)/gds.sha: $(BUILD_DIR)/6_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(BUILD_DIR)/6_final.def scripts/gds_stream.py $(KLAYOUT_TECH) $(CELL_GDS) \
		--setting "lefs=$(LEF_FILES)"

# CLOCK TREE
# The tree is built in func at SS and the chains are reordered along its leaves. Timing is
# then repaired once in each mode, with both corners loaded, since a session holds one set
# of constraints.
cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha $(LIB_COPIES)
	$(call timed,cts_tree,4_1_tree,$(BACKEND_OPENROAD) flow/lib/cts.tcl)
	$(call timed,scan_reorder,4_1_scan,$(OPENROAD_PYTHON) scripts/scan_reorder.py)
	$(call timed,cts_func,4_2_func,MODE=func INPUT=4_1_scan OUTPUT=4_2_func PARASITICS=placement \
		$(BACKEND_OPENROAD) scripts/repair_round.tcl)
	$(call timed,cts_bist,4_3_bist,MODE=bist INPUT=4_2_func OUTPUT=4_3_bist PARASITICS=placement \
		$(BACKEND_OPENROAD) scripts/repair_round.tcl)
	$(call timed,cts_shift,4_4_shift,MODE=shift INPUT=4_3_bist OUTPUT=4_4_shift PARASITICS=placement \
		$(BACKEND_OPENROAD) scripts/repair_round.tcl)
	@cp $(BUILD_DIR)/4_4_shift.odb $@
	$(call stage_reports,4_cts,placement)

# ROUTING
# Detailed routing starts from the global routes only when they show no overflow. Between
# the two, the clock cells above port registers far from their clock's mean are resized.
route: $(BUILD_DIR)/5_route.odb
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(call timed,global_route,5_1_grt,ROUTE_STEP=global $(BACKEND_OPENROAD) flow/lib/route.tcl)
	$(call timed,clock_sizes,5_1_clock_sized,ROUTE_STEP=clock $(BACKEND_OPENROAD) flow/lib/route.tcl)
	$(call timed,clock_hold,5_1_clock,ROUTE_STEP=clock_hold $(BACKEND_OPENROAD) flow/lib/route.tcl)
	$(call timed,detail_route,5_2_route,ROUTE_STEP=detail $(BACKEND_OPENROAD) flow/lib/route.tcl)
	$(call stage_reports,5_route,extracted)

# FINAL DATABASE
# ECO passes on the routed database. Each pass is one repair round a mode, timed on the SPEF
# of the pass before, then one detailed route of what the rounds changed. The first pass also
# splits wide clock leaf nets, whose new buffers its own rounds see without parasitics, so a
# second pass repairs on the extraction of the first. A route that stops on a pin without
# access (exit status 3) is started again with that pin's net routed anew, at most three times.
# A last round a setup mode then repairs setup on the extraction of the last route by threshold
# flavor swaps only, which keep every wire (flow/gfpm/eco_swap.tcl).
# $(1): input database, $(2): its SPEF, $(3), $(4), $(5), $(6): outputs of the rounds and route
define eco_pass
$(call timed,eco_func,$(3),ECO_STEP=repair MODE=func INPUT=$(1) OUTPUT=$(3) SPEF=$(2) \
	$(BACKEND_OPENROAD) $(DESIGN_DIR)/eco.tcl)
$(call timed,eco_bist,$(4),ECO_STEP=repair MODE=bist INPUT=$(3) OUTPUT=$(4) SPEF=$(2) \
	$(BACKEND_OPENROAD) $(DESIGN_DIR)/eco.tcl)
$(call timed,eco_shift,$(5),ECO_STEP=repair MODE=shift INPUT=$(4) OUTPUT=$(5) SPEF=$(2) \
	$(BACKEND_OPENROAD) $(DESIGN_DIR)/eco.tcl)
@rm -f $(BUILD_DIR)/$(6)_reroute.txt
$(call timed,eco_route,$(6),sh -c 'for attempt in 1 2 3 4; do \
	ECO_STEP=detail INPUT=$(5) OUTPUT=$(6) $(BACKEND_OPENROAD) $(DESIGN_DIR)/eco.tcl; \
	status=$$?; [ $$status -eq 3 ] || exit $$status; done; exit 1')
endef

# Setup repair by flavor swaps in one setup mode on the extraction of the last ECO route: a
# session that lists the swaps, then a plain database session that makes them, keeping every wire
# $(1): mode, $(2): input database, $(3): output
define eco_swap
$(call timed,eco_swap_$(1),$(3),sh -c 'MODE=$(1) INPUT=$(2) OUTPUT=$(3) SPEF=5_10_eco.spef \
	$(BACKEND_OPENROAD) $(DESIGN_DIR)/eco_swap.tcl && \
	$(OPENROAD_PYTHON) scripts/apply_swaps.py $(BUILD_DIR)/$(2).odb $(BUILD_DIR)/$(3)_swaps.txt $(BUILD_DIR)/$(3).odb')
endef

final: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(call eco_pass,5_route,5_route.spef,5_3_func,5_4_bist,5_5_shift,5_6_eco)
	$(call eco_pass,5_6_eco,5_6_eco.spef,5_7_func,5_8_bist,5_9_shift,5_10_eco)
	$(call eco_swap,func,5_10_eco,5_11_func)
	$(call eco_swap,bist,5_11_func,5_12_bist)
	$(call timed,finish,6_1_finish,INPUT=5_12_bist $(BACKEND_OPENROAD) flow/lib/finish.tcl)
	$(call stage_reports,6_final,extracted)

# GDS
# fakeregfile has no layout in the kit and stays an empty cell, a black box to the decks.
gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha
	$(call timed,gds,6_2_gds,nice $(PYTHON_EXE) scripts/gds_stream.py $(BUILD_DIR)/6_final.def $@ --top $(DESIGN) \
		--tech $(KLAYOUT_TECH) $(addprefix --lef ,$(LEF_FILES)) $(addprefix --cells ,$(CELL_GDS)) \
		--no-layout 'fakeregfile_.*')

# GRID AND HOLD PROBES
# Static drop of one rail on any stage (IR_STAGE, IR_NET), and the hold buffers of a stage
# by class. Neither is a sign-off figure.
IR_STAGE ?= 3_place
IR_NET ?= VDD
HOLD_STAGE ?= 6_final
.PHONY: ir-probe hold-classes hold-classes-bad hold-paths
ir-probe:
	@mkdir -p $(REPORTS)
	IR_INPUT=$(BUILD_DIR)/$(IR_STAGE).odb IR_NET=$(IR_NET) IR_OUTPUT=$(REPORTS)/$(IR_STAGE)_ir_$(IR_NET).csv \
		$(REPORT_OPENROAD) scripts/ir_probe.tcl | tee $(REPORTS)/$(IR_STAGE)_ir_$(IR_NET).txt | grep -A9 'IR report'

hold-classes:
	@mkdir -p $(REPORTS)
	@HOLD_ODB=$(BUILD_DIR)/$(HOLD_STAGE).odb $(REPORT_OPENROAD) scripts/hold_classes.tcl \
		> $(REPORTS)/$(HOLD_STAGE)_hold_classes.log 2>&1 || { tail -n 20 $(REPORTS)/$(HOLD_STAGE)_hold_classes.log; exit 1; }
	@grep -v '^\[INFO' $(REPORTS)/$(HOLD_STAGE)_hold_classes.log | tee $(REPORTS)/$(HOLD_STAGE)_hold_classes.txt

# The bad case: a hold buffer with its input disconnected starts a chain from nowhere, and the
# count must stop on it.
hold-classes-bad:
	@mkdir -p $(REPORTS)
	@if HOLD_BAD=1 HOLD_ODB=$(BUILD_DIR)/$(HOLD_STAGE).odb $(REPORT_OPENROAD) scripts/hold_classes.tcl \
			> $(REPORTS)/$(HOLD_STAGE)_hold_classes_bad.txt 2>&1; then \
		echo "hold_classes_bad FAIL: the count passed a chain with no driver"; exit 1; fi; \
	grep -q 'starts a chain of hold buffers with no driver and no port' $(REPORTS)/$(HOLD_STAGE)_hold_classes_bad.txt \
		|| { tail -n 5 $(REPORTS)/$(HOLD_STAGE)_hold_classes_bad.txt; echo "hold_classes_bad FAIL: not on the chain"; exit 1; }; \
	echo "hold_classes_bad PASS: $$(grep -m1 'starts a chain' $(REPORTS)/$(HOLD_STAGE)_hold_classes_bad.txt)"

# Hold paths of a stage in one mode at one corner below a slack, by class (scripts/hold_paths.tcl),
# with the stage's hold buffers taken out if HOLD_REMOVE=1 (placement estimates then).
HOLD_MODE ?= func
HOLD_CORNER ?= FF
HOLD_PARASITICS ?= extracted
HOLD_REMOVE ?= 0
HOLD_LIMIT_PS ?= 5
HOLD_PATHS = $(REPORTS)/$(HOLD_STAGE)_hold_paths_$(HOLD_MODE)_$(HOLD_CORNER)
hold-paths:
	@mkdir -p $(REPORTS)
	@HOLD_STAGE=$(HOLD_STAGE) HOLD_MODE=$(HOLD_MODE) HOLD_CORNER=$(HOLD_CORNER) HOLD_PARASITICS=$(HOLD_PARASITICS) \
		HOLD_REMOVE=$(HOLD_REMOVE) HOLD_LIMIT_PS=$(HOLD_LIMIT_PS) HOLD_OUT=$(HOLD_PATHS).tsv BACKEND_THREADS=2 \
		$(REPORT_OPENROAD) scripts/hold_paths.tcl > $(HOLD_PATHS).log 2>&1 || { tail -n 20 $(HOLD_PATHS).log; exit 1; }
	@$(PYTHON) scripts/hold_path_classes.py $(HOLD_PATHS).tsv > $(HOLD_PATHS).txt
	@grep '^hold_paths:' $(HOLD_PATHS).log; sed -n '1,/^$$/p' $(HOLD_PATHS).txt

# Register clock pins of a stage: arrivals by clock with macros and clock gates apart, and the
# latest and earliest registers with their clock paths from the port (scripts/clock_pins.tcl).
# A stage without a SPEF (4_cts) needs CLOCK_PARASITICS=placement CLOCK_BEFORE=none.
CLOCK_STAGE ?= 6_final
CLOCK_MODE ?= func
CLOCK_CORNER ?= SS
CLOCK_PARASITICS ?= extracted
CLOCK_COUNT ?= 10
CLOCK_BEFORE ?= 5_1_grt
CLOCK_PINS = $(REPORTS)/$(CLOCK_STAGE)_clock_pins_$(CLOCK_MODE)_$(CLOCK_CORNER)
.PHONY: clock-pins select-timing
clock-pins:
	@mkdir -p $(REPORTS)
	@CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_MODE=$(CLOCK_MODE) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
		CLOCK_COUNT=$(CLOCK_COUNT) CLOCK_BEFORE=$(CLOCK_BEFORE) CLOCK_OUT=$(CLOCK_PINS) BACKEND_THREADS=2 \
		$(REPORT_OPENROAD) scripts/clock_pins.tcl > $(CLOCK_PINS).log 2>&1 || { tail -n 20 $(CLOCK_PINS).log; exit 1; }
	@grep '^clock_pins:' $(CLOCK_PINS).log; sed -n '1,/^$$/p' $(CLOCK_PINS).txt

# Paths from the BIST select registers in the bist mode at SS and FF, one corner a session
# (scripts/select_timing.tcl).
SELECT_STAGE ?= 6_final
select-timing:
	@mkdir -p $(REPORTS)
	@for corner in SS FF; do \
		SELECT_STAGE=$(SELECT_STAGE) SELECT_CORNER=$$corner BACKEND_THREADS=2 $(REPORT_OPENROAD) scripts/select_timing.tcl \
			> $(REPORTS)/$(SELECT_STAGE)_select_$$corner.log 2>&1 || { tail -n 20 $(REPORTS)/$(SELECT_STAGE)_select_$$corner.log; exit 1; }; \
		grep '^select_timing:' $(REPORTS)/$(SELECT_STAGE)_select_$$corner.log; \
	done
