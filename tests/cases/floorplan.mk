PLACED_ODB ?= build/gfpm/3_place.odb

.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(PLACED_ODB)

# The damaged copy must fail the check on each damage.
check-floorplan-bad:
	openroad -python -exit tests/cases/floorplan_bad.py $(PLACED_ODB) build/constraints/floorplan_bad
