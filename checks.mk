# landing checks and the project's own scripts

.PHONY: ci model-check fourstate crossing scan-shift clock-tree-check check-unloaded topmetal2 antenna-gds antenna-selftest

ci:
	scripts/ci.sh

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

fourstate:
	scripts/fourstate.sh

crossing:
	scripts/crossing.sh

scan-shift:
	scripts/scan_shift.sh $(FLOW_DIR)/6_final.odb

clock-tree-check:
	ODB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/clock_tree_check.tcl

check-unloaded:
	ODB=$(FLOW_DIR)/6_final.odb $(OPENROAD) scripts/check_unloaded.tcl

topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FLOW_DIR)/6_final.gds

# antennas of the final GDS, SRAM macros included, by a strict copy of the
# kit's deck
ANTENNA_THREADS ?= 8
antenna-gds:
	ANTENNA_THREADS=$(ANTENNA_THREADS) scripts/antenna_gds.sh $(FLOW_DIR)/6_final.gds $(DESIGN_NAME) build/antenna_gds

antenna-selftest:
	scripts/antenna_selftest.sh

# small pictures for the run records
runs/images/%.jpg: $(FLOW_DIR)/%.odb scripts/layout_picture.tcl
	ODB=$< IMAGE=$(CURDIR)/$@ $(OPENROAD) scripts/layout_picture.tcl
