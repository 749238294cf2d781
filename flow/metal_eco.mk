# METAL-ONLY ECO
# The patch rewires spare cells on the final database of $(BUILD_DIR), and the result is the
# final database of the variant in $(ECO_DIR). The base is read as it stands and is never
# rebuilt from here, because the variant must start from the database that was released.
ECO_VARIANT ?=
ECO_PATCH ?= $(DESIGN_DIR)/patches/$(ECO_VARIANT).eco
ECO_BASE := $(BUILD_DIR)/6_final.odb
ECO_DIR := $(BUILD_DIR)_$(ECO_VARIANT)
# A variant with constraints of its own points ECO_SDC_DIR at their folder.
ECO_SDC_DIR ?= $(SDC_DIR)
ECO_SDC_INPUTS = $(sort $(wildcard $(ECO_SDC_DIR)/*.sdc $(ECO_SDC_DIR)/*.tcl))
ECO_STAMP := $(ECO_DIR)/stamps/metal_eco.sha
ECO_DONE := $(ECO_DIR)/reports/.written
ECO_SESSION = ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_PATCH) BUILD_DIR=$(ECO_DIR) \
	SDC_DIR=$(ECO_DIR)/constraints $(BACKEND_OPENROAD) $(DESIGN_DIR)/metal_eco.tcl

.PHONY: metal-eco
metal-eco: $(ECO_DIR)/6_final.gds $(ECO_DONE)

$(ECO_STAMP): FORCE
	@test -n "$(ECO_VARIANT)" || { echo "metal eco: ECO_VARIANT names the variant and its patch"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ $(ECO_BASE) $(ECO_PATCH) $(ECO_SDC_INPUTS) $(DESIGN_DIR)/metal_eco.tcl \
		$(DESIGN_DIR)/eco_route.tcl flow/lib/common.tcl flow/lib/kit.tcl --sections $(SETUP):DESIGN,LIBRARIES,PLACEMENT

# PATCH AND ROUTE
# Only the nets that the patch changes lose their wires. A route that stops on a pin without
# access (exit status 3) is started again with that pin's net routed anew, at most three times.
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds: private LOGS := $(ECO_DIR)/logs
$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds: private REPORTS := $(ECO_DIR)/reports
$(ECO_DIR)/6_final.odb: $(ECO_STAMP) $(LIB_COPIES)
	@rm -rf $(ECO_DIR)/constraints $(ECO_DIR)/reports $(ECO_DIR)/6_*
	@mkdir -p $(ECO_DIR)/constraints
	@cp $(ECO_SDC_INPUTS) $(ECO_DIR)/constraints/
	@ln -sfn $(abspath $(BUILD_DIR)/lib) $(ECO_DIR)/lib
	$(call timed,metal_eco_patch,6_1_patch,ECO_STEP=patch $(ECO_SESSION))
	$(call timed,metal_eco_route,6_2_route,sh -c 'for attempt in 1 2 3 4; do \
		ECO_STEP=route $(ECO_SESSION); status=$$?; [ $$status -eq 3 ] || exit $$status; done; exit 1')
	$(call timed,metal_eco_finish,6_3_finish,ECO_STEP=finish $(ECO_SESSION))

# REPORTS AND GDS
# The base flow's stage reports, whose sessions take the variant's folder and constraints
# from BUILD_DIR and SDC_DIR in their environment
$(ECO_DONE): private BUILD_DIR := $(ECO_DIR)
$(ECO_DONE): private SDC_DIR := $(ECO_DIR)/constraints
$(ECO_DONE): private LOGS := $(ECO_DIR)/logs
$(ECO_DONE): private REPORTS := $(ECO_DIR)/reports
$(ECO_DONE): $(ECO_DIR)/6_final.odb
	$(call stage_reports,6_final,extracted)
	@touch $@

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	$(call timed,metal_eco_gds,6_4_gds,nice $(PYTHON_EXE) scripts/gds_stream.py $(ECO_DIR)/6_final.def $@ --top $(DESIGN) \
		--tech $(KLAYOUT_TECH) $(addprefix --lef ,$(LEF_FILES)) $(addprefix --cells ,$(CELL_GDS)) \
		--no-layout 'fakeregfile_.*')
