# closure reports on the routed design

.PHONY: correlation loop-slack unit-picture congestion-picture power-parts electrical-worst

REPORTS_DIR ?= build/reports
FINAL_ODB ?= $(SIGNOFF_OUT)/layout/final.odb
SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
FAST_SPEF ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
GRT_ODB ?= $(FLOW_DIR)/5_1_grt.odb

# parasitics of the flow's global-route estimate against sign-off's extraction,
# then again with the layer RC fitted from the first comparison
CORRELATION_DIR ?= $(REPORTS_DIR)/correlation
CORRELATION_FIT ?= route
CORRELATION_ENV = CORRELATION_DIR=$(CORRELATION_DIR) FINAL_ODB=$(FINAL_ODB) SLOW_SPEF=$(SLOW_SPEF) \
	FAST_SPEF=$(FAST_SPEF) GRT_ODB=$(GRT_ODB)
CORRELATION_PY = $(PYTHON_EXE) scripts/parasitic_correlation.py --directory $(CORRELATION_DIR) \
	--signoff-spef $(SLOW_SPEF) $(FAST_SPEF) --setrc $(PLATFORM_DIR)/setRC.tcl --fit $(CORRELATION_FIT)

correlation:
	mkdir -p $(CORRELATION_DIR)
	$(CORRELATION_ENV) CORRELATION_SIDE=signoff $(OPENROAD) scripts/parasitic_correlation.tcl 2>&1 | tee $(CORRELATION_DIR)/signoff.log
	$(CORRELATION_ENV) CORRELATION_SIDE=flow $(OPENROAD) scripts/parasitic_correlation.tcl 2>&1 | tee $(CORRELATION_DIR)/flow.log
	$(CORRELATION_PY) --propose $(CORRELATION_DIR)/layer_rc.tcl
	$(CORRELATION_ENV) CORRELATION_SIDE=flow CORRELATION_TAG=after LAYER_RC=$(CORRELATION_DIR)/layer_rc.tcl \
	  $(OPENROAD) scripts/parasitic_correlation.tcl 2>&1 | tee $(CORRELATION_DIR)/after.log
	$(CORRELATION_PY) --tags flow after --report $(CORRELATION_DIR)/correlation.txt

# setup of the accumulate loop in every lane, at sign-off's slow corner
LOOP_ODB ?= $(FLOW_DIR)/6_final.odb
loop-slack:
	mkdir -p $(REPORTS_DIR)
	ODB=$(LOOP_ODB) SPEF=$(SLOW_SPEF) $(OPENROAD) scripts/loop_slack.tcl 2>&1 | tee $(REPORTS_DIR)/loop_slack.log

# pictures for the run records: units coloured over the placement, and the
# global router's usage per gcell. A picture names its stage and the commit
# of the checkout that ran the flow, marked dirty where files differ from it;
# PICTURE_COMMIT names another run's commit.
IMAGES_DIR ?= runs/images
PICTURE_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)
own_database = @case "$$(realpath -s $(1))" in "$(CURDIR)"/*) ;; \
	*) echo "picture: FAIL, $(1) lies outside this checkout, so its commit is not known"; exit 1 ;; esac
UNIT_ODB ?= $(FLOW_DIR)/6_final.odb
UNIT_NAME = $(basename $(notdir $(UNIT_ODB)))
unit-picture:
	$(call own_database,$(UNIT_ODB))
	mkdir -p $(REPORTS_DIR) $(IMAGES_DIR)
	ODB=$(UNIT_ODB) CELLS=$(REPORTS_DIR)/units_$(UNIT_NAME).tsv $(OPENROAD) scripts/unit_picture.tcl 2>&1 | \
	  tee $(REPORTS_DIR)/unit_picture.log
	$(PYTHON_EXE) scripts/unit_picture.py $(REPORTS_DIR)/units_$(UNIT_NAME).tsv $(IMAGES_DIR)/units_$(UNIT_NAME).png \
	  --stage $(UNIT_NAME) --commit "$(PICTURE_COMMIT)" 2>&1 | tee $(REPORTS_DIR)/units_$(UNIT_NAME).txt

CONGESTION_ODB ?= $(FLOW_DIR)/5_1_grt.odb
CONGESTION_NAME = $(basename $(notdir $(CONGESTION_ODB)))
congestion-picture:
	$(call own_database,$(CONGESTION_ODB))
	mkdir -p $(REPORTS_DIR) $(IMAGES_DIR)
	ODB=$(CONGESTION_ODB) HEATMAP=$(REPORTS_DIR)/congestion_$(CONGESTION_NAME).csv \
	  OUTLINES=$(REPORTS_DIR)/congestion_$(CONGESTION_NAME).outlines \
	  timeout 3600 openroad -gui -no_init -threads $(NUM_CORES) scripts/congestion_picture.tcl 2>&1 | \
	  tee $(REPORTS_DIR)/congestion_picture.log
	tail -1 $(REPORTS_DIR)/congestion_picture.log | grep -q '^congestion_picture: gcell usage written'
	$(PYTHON_EXE) scripts/congestion_picture.py $(REPORTS_DIR)/congestion_$(CONGESTION_NAME).csv \
	  $(REPORTS_DIR)/congestion_$(CONGESTION_NAME).outlines $(IMAGES_DIR)/congestion_$(CONGESTION_NAME).png \
	  --stage $(CONGESTION_NAME) --commit "$(PICTURE_COMMIT)" 2>&1 | tee $(REPORTS_DIR)/congestion_$(CONGESTION_NAME).txt

# sign-off's per-instance power at the typical corner summed by part, with
# the registers' clock-pin share measured again with only the clock toggling.
# Sign-off's power run reads the SRAM view of its own folder, in which the
# read arcs are combinational so that the output slews propagate without
# clocks, and the registers behind the SRAMs match its figures only with it.
PARTS_ODB ?= $(FINAL_ODB)
PARTS_SIGNOFF ?= $(SIGNOFF_OUT)
PARTS_INSTANCES ?= $(PARTS_SIGNOFF)/power/instances.tsv
PARTS_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PARTS_SIGNOFF)/power/macro0.lib
PARTS_TABLE ?= $(REPORTS_DIR)/power_parts.tsv
PARTS_WORK = $(basename $(PARTS_TABLE))
power-parts:
	mkdir -p $(dir $(PARTS_TABLE))
	ODB=$(PARTS_ODB) CELLS=$(PARTS_WORK)_cells.tsv $(OPENROAD) scripts/unit_picture.tcl 2>&1 | tee $(PARTS_WORK)_cells.log
	ODB=$(PARTS_ODB) SIGNOFF=$(PARTS_SIGNOFF) LIBS="$(PARTS_LIBS)" CLASSES=$(PARTS_WORK)_classes.tsv \
	  REGISTERS=$(PARTS_WORK)_registers.tsv $(OPENROAD) scripts/power_parts.tcl 2>&1 | tee $(PARTS_WORK)_classes.log
	$(PYTHON_EXE) scripts/power_parts.py --classes $(PARTS_WORK)_classes.tsv --registers $(PARTS_WORK)_registers.tsv \
	  --cells $(PARTS_WORK)_cells.tsv --instances $(PARTS_INSTANCES) --clocks $(PARTS_SIGNOFF)/power/clocks.log \
	  --report $(PARTS_SIGNOFF)/report.json \
	  --table $(PARTS_TABLE) --rst $(PARTS_WORK).rst 2>&1 | tee $(PARTS_WORK).log

# the ten worst transitions and loads against their limits at the slow
# corner, on sign-off's parasitics
electrical-worst:
	mkdir -p $(REPORTS_DIR)
	ODB=$(FINAL_ODB) SPEF=$(SLOW_SPEF) $(OPENROAD) scripts/electrical_worst.tcl 2>&1 | tee $(REPORTS_DIR)/electrical_worst.log
