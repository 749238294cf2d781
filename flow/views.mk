VIEWS_SOURCE ?= 6_final
VIEWS_PARASITICS ?= extracted
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_SDC_DIR := $(BUILD_DIR)/views_constraints
VIEWS_CORNERS := SS FF TT
VIEWS_MODES := func shift bist
VIEWS_PARALLEL := 4
VIEWS_OPENROAD := nice openroad -no_splash -no_init -threads 1 -exit
CHAIN_REPORT := $(REPORTS)/4_scan_chains.json

# Only the final database is built for the views. Any other stage is read as it stands,
# to try the views before routing, and has no GDS.
ifeq ($(VIEWS_SOURCE),6_final)
VIEWS_GDS := $(BUILD_DIR)/6_final.gds
endif
VIEWS_SPEF := $(if $(filter extracted,$(VIEWS_PARASITICS)),$(BUILD_DIR)/$(VIEWS_SOURCE).spef)

VIEWS_FILES := $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(addprefix $(DESIGN)_,$(addsuffix .lib,$(VIEWS_CORNERS))) $(addprefix $(DESIGN)_,$(addsuffix _early.lib,$(VIEWS_CORNERS))) \
	$(addprefix $(DESIGN)_,$(addsuffix .sdc,$(VIEWS_MODES))) $(DESIGN)_test_pins.txt $(DESIGN)_memory_map.txt \
	$(if $(VIEWS_GDS),$(DESIGN).gds)

# One session a Liberty corner, one a mode's SDC and one for the abstract and netlist,
# each with one thread: VIEW CORNER MODE
VIEWS_SESSIONS := $(foreach corner,$(VIEWS_CORNERS),'timing $(corner) func') \
	$(foreach mode,$(VIEWS_MODES),'sdc SS $(mode)') 'physical SS func'
VIEWS_RUN := printf '%s\n' $(VIEWS_SESSIONS) | xargs -P $(VIEWS_PARALLEL) -L 1 sh -c \
	'log=$(LOGS)/7_1_views_$$0_$$1_$$2.log; VIEW=$$0 CORNER=$$1 MODE=$$2 BACKEND_THREADS=1 \
	VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_SDC_DIR=$(VIEWS_SDC_DIR) $(VIEWS_OPENROAD) flow/lib/views.tcl > $$log 2>&1 \
	|| { tail -n 20 $$log; exit 255; }'

.PHONY: views check-views-bad

views: $(VIEWS_DIR)/.written

$(STAMPS)/views.sha: $(VIEWS_GDS) FORCE
	@if [ -n "$(VIEWS_SPEF)" ] && [ ! -f "$(VIEWS_SPEF)" ]; then \
		echo "views: $(VIEWS_SPEF) is missing and the timing views need the extracted parasitics"; \
		echo "views: VIEWS_PARASITICS=placement times them on placement estimates instead, not for sign-off"; \
		exit 1; fi
	@$(PYTHON) scripts/stamp.py $@ $(BUILD_DIR)/$(VIEWS_SOURCE).odb $(VIEWS_SPEF) $(VIEWS_GDS) $(CHAIN_REPORT) \
		$(SDC_INPUTS) flow/lib/views.tcl flow/lib/common.tcl flow/lib/kit.tcl scripts/backend_timing.tcl \
		scripts/test_description.py rtl/gfpm_regs.sv --sections $(SETUP):DESIGN,LIBRARIES \
		--setting "source=$(VIEWS_SOURCE)" --setting "parasitics=$(VIEWS_PARASITICS)"

# HAND-OFF VIEWS
# The Liberty views are written from a copy of the constraints without set_driving_cell,
# because write_timing_model adds the clock port's driver to every arc.
$(VIEWS_DIR)/.written: $(STAMPS)/views.sha $(LIB_COPIES)
	@rm -rf $(VIEWS_DIR) $(VIEWS_SDC_DIR)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_SDC_DIR) $(LOGS)
	@cp $(SDC_INPUTS) $(VIEWS_SDC_DIR)/
	@grep -q '^set_driving_cell' $(VIEWS_SDC_DIR)/* || { echo "views: no set_driving_cell line to take out"; exit 1; }
	@sed -i '/^set_driving_cell/d' $(VIEWS_SDC_DIR)/*
	@! grep -n 'set_driving_cell' $(VIEWS_SDC_DIR)/* || { echo "views: set_driving_cell is left in the model constraints"; exit 1; }
	$(call timed,views,7_1_views,$(VIEWS_RUN))
	@$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS_DIR)/$(DESIGN).spef)
	@$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN).gds,echo "views: no GDS from $(VIEWS_SOURCE)")
	$(call timed,test_description,7_2_test_description,$(OPENROAD_PYTHON) scripts/test_description.py \
		$(BUILD_DIR)/$(VIEWS_SOURCE).odb --chains $(CHAIN_REPORT) --registers rtl/gfpm_regs.sv --out $(VIEWS_DIR))
	@missing=""; for file in $(VIEWS_FILES); do test -s $(VIEWS_DIR)/$$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "views: missing$$missing"; exit 1; fi
	@ls -l $(VIEWS_DIR)
	@if [ "$(VIEWS_PARASITICS)" = placement ]; then \
		echo "views: timed on placement estimates of $(VIEWS_SOURCE), not for sign-off"; fi
	@touch $@

# BAD INPUT
# Two flops of one chain trade places in a copy of the chain report, which the trace
# through the database must refuse.
VIEWS_CASES := $(BUILD_DIR)/cases
check-views-bad:
	@mkdir -p $(VIEWS_CASES)
	@$(PYTHON) tests/cases/chains_bad.py $(CHAIN_REPORT) $(VIEWS_CASES)/chains_bad.json
	@if $(OPENROAD_PYTHON) scripts/test_description.py $(BUILD_DIR)/$(VIEWS_SOURCE).odb \
		--chains $(VIEWS_CASES)/chains_bad.json --registers rtl/gfpm_regs.sv --out $(VIEWS_CASES)/views \
		> $(VIEWS_CASES)/chains_bad.log 2>&1; then \
		tail -n 5 $(VIEWS_CASES)/chains_bad.log; echo "chains_bad FAIL: the bad chain report was taken"; exit 1; fi
	@grep -Eq '^test description: chain 3 differs from the chain report at flop 100' $(VIEWS_CASES)/chains_bad.log \
		|| { tail -n 5 $(VIEWS_CASES)/chains_bad.log; echo "chains_bad FAIL: not refused at the swapped flop"; exit 1; }
	@echo "chains_bad PASS: $$(grep -m1 '^test description' $(VIEWS_CASES)/chains_bad.log)"

# READ-BACK
# The views are read as they stand in fresh sessions, as a parent reads them, and the
# Liberty arcs of some ports are set against the block's flat timing at each corner.
# make views is no prerequisite, so that views which must not be rebuilt can be read.
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/views_check
VIEWS_CHECK_PARALLEL := 2
VIEWS_CHECK_STA := nice sta -no_splash -no_init -threads 1 -exit
VIEWS_CHECK_ENV := VIEWS_DIR=$(VIEWS_DIR) VIEWS_SOURCE=$(VIEWS_SOURCE)
VIEWS_READ := $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(addprefix $(DESIGN)_,$(addsuffix .lib,$(VIEWS_CORNERS))) $(addprefix $(DESIGN)_,$(addsuffix _early.lib,$(VIEWS_CORNERS)))

# One Liberty and one flat session a corner, two corners at a time
VIEWS_CHECK_RUN := printf '%s\n' $(VIEWS_CORNERS) | xargs -P $(VIEWS_CHECK_PARALLEL) -L 1 sh -c \
	'log=$(VIEWS_CHECK_DIR)/read_$$0.log; export $(VIEWS_CHECK_ENV) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) CORNER=$$0; \
	{ READ_STEP=liberty $(VIEWS_CHECK_STA) scripts/read_views.tcl \
	&& READ_STEP=flat $(VIEWS_OPENROAD) scripts/read_views.tcl; } > $$log 2>&1 \
	|| { tail -n 20 $$log; exit 255; }'

.PHONY: check-views check-views-readback-bad

check-views:
	@missing=""; for file in $(VIEWS_READ); do test -s $(VIEWS_DIR)/$$file || missing="$$missing $$file"; done; \
		if [ -n "$$missing" ]; then echo "check-views: missing in $(VIEWS_DIR):$$missing"; exit 1; fi
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -rf $(VIEWS_CHECK_DIR)/constraints
	@rm -f $(VIEWS_CHECK_DIR)/*.txt $(VIEWS_CHECK_DIR)/*.rst $(VIEWS_CHECK_DIR)/*.log $(VIEWS_CHECK_DIR)/parent.v
	@mkdir -p $(VIEWS_CHECK_DIR)/constraints
	@cp $(SDC_INPUTS) $(VIEWS_CHECK_DIR)/constraints/
	@sed -i '/^set_driving_cell/d' $(VIEWS_CHECK_DIR)/constraints/*
	@READ_STEP=abstract VIEWS_LEF=$(VIEWS_DIR)/$(DESIGN).lef VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) $(VIEWS_CHECK_ENV) \
		$(VIEWS_OPENROAD) scripts/read_views.tcl > $(VIEWS_CHECK_DIR)/read_abstract.log 2>&1 \
		|| { tail -n 10 $(VIEWS_CHECK_DIR)/read_abstract.log; exit 1; }
	@cat $(VIEWS_CHECK_DIR)/abstract.txt
	@$(VIEWS_CHECK_RUN)
	@for corner in $(VIEWS_CORNERS); do echo; cat $(VIEWS_CHECK_DIR)/table_$$corner.rst; done

# BAD INPUTS
# The abstract without its VDD pin, and the SS view read as its own early view (as the
# timing model writes it), which the read-back must refuse
check-views-readback-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)/cases
	@awk '/^  PIN VDD$$/ {skip = 1} !skip {print} /^  END VDD$$/ {skip = 0}' $(VIEWS_DIR)/$(DESIGN).lef \
		> $(VIEWS_CHECK_DIR)/cases/no_vdd.lef
	@! grep -q 'PIN VDD' $(VIEWS_CHECK_DIR)/cases/no_vdd.lef || { echo "no_vdd FAIL: the case keeps its VDD pin"; exit 1; }
	@if READ_STEP=abstract VIEWS_LEF=$(VIEWS_CHECK_DIR)/cases/no_vdd.lef VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)/cases \
		$(VIEWS_CHECK_ENV) $(VIEWS_OPENROAD) scripts/read_views.tcl > $(VIEWS_CHECK_DIR)/cases/no_vdd.log 2>&1; then \
		tail -n 5 $(VIEWS_CHECK_DIR)/cases/no_vdd.log; echo "no_vdd FAIL: the abstract without VDD was taken"; exit 1; fi
	@grep -Eq '^read views: .*no_vdd.lef has no VDD pin on M9' $(VIEWS_CHECK_DIR)/cases/no_vdd.log \
		|| { tail -n 5 $(VIEWS_CHECK_DIR)/cases/no_vdd.log; echo "no_vdd FAIL: not refused for the missing VDD pin"; exit 1; }
	@echo "no_vdd PASS: $$(grep -m1 '^read views' $(VIEWS_CHECK_DIR)/cases/no_vdd.log)"
	@rm -rf $(VIEWS_CHECK_DIR)/cases/late_views $(VIEWS_CHECK_DIR)/cases/late_check
	@mkdir -p $(VIEWS_CHECK_DIR)/cases/late_views $(VIEWS_CHECK_DIR)/cases/late_check
	@for file in $(VIEWS_READ); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_CHECK_DIR)/cases/late_views/$$file; done
	@cp $(VIEWS_CHECK_DIR)/parent.v $(VIEWS_CHECK_DIR)/cases/late_check/
	@cp -r $(VIEWS_CHECK_DIR)/constraints $(VIEWS_CHECK_DIR)/cases/late_check/
	@rm $(VIEWS_CHECK_DIR)/cases/late_views/$(DESIGN)_SS_early.lib
	@sed 's/^library ($(DESIGN)_SS)/library ($(DESIGN)_SS_early)/' $(VIEWS_DIR)/$(DESIGN)_SS.lib \
		> $(VIEWS_CHECK_DIR)/cases/late_views/$(DESIGN)_SS_early.lib
	@grep -q '^library ($(DESIGN)_SS_early)' $(VIEWS_CHECK_DIR)/cases/late_views/$(DESIGN)_SS_early.lib \
		|| { echo "late_as_early FAIL: the case has no renamed library"; exit 1; }
	@if { export VIEWS_DIR=$(VIEWS_CHECK_DIR)/cases/late_views VIEWS_SOURCE=$(VIEWS_SOURCE) \
		VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)/cases/late_check CORNER=SS; \
		READ_STEP=liberty $(VIEWS_CHECK_STA) scripts/read_views.tcl \
		&& READ_STEP=flat $(VIEWS_OPENROAD) scripts/read_views.tcl; } > $(VIEWS_CHECK_DIR)/cases/late_as_early.log 2>&1; then \
		tail -n 5 $(VIEWS_CHECK_DIR)/cases/late_as_early.log; echo "late_as_early FAIL: the late view was taken as the early one"; exit 1; fi
	@grep -Eq '^read views: SS views optimistic by more than .* clock to output min' $(VIEWS_CHECK_DIR)/cases/late_as_early.log \
		|| { tail -n 5 $(VIEWS_CHECK_DIR)/cases/late_as_early.log; echo "late_as_early FAIL: not refused for an optimistic earliest output"; exit 1; }
	@echo "late_as_early PASS: $$(grep -m1 '^read views' $(VIEWS_CHECK_DIR)/cases/late_as_early.log | cut -c1-160)"
