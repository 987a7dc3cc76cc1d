SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PYTHON_EXE ?= python3

include flow/config.mk
include $(PLATFORM_DIR)/config.mk

export FLOW_DIR = build/flow
export QT_QPA_PLATFORM = offscreen
ORFS_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
PLACED ?= $(FLOW_DIR)/3_3_place_gp.odb

# a stage runs again only when the content of one of its inputs changes.
STAMP = mkdir -p $(@D)/logs && sha256sum $(filter-out FORCE,$^) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
run = $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log

.PHONY: synth floorplan pdn place ci-flow check-floorplan FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_2_floorplan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_5_place_dp.odb
ci-flow: $(FLOW_DIR)/3_3_place_gp.odb

# synthesis
$(FLOW_DIR)/synth.sum: $(DESIGN_JSON) $(VERILOG_FILES) flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.sum
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# scan replacement and floorplan
$(FLOW_DIR)/scan_replace.sum: flow/scan_replace.tcl $(FLOW_DIR)/1_synth.v flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/2_1_scan_replace.odb: $(FLOW_DIR)/scan_replace.sum
	$(call run,scan_replace)

$(FLOW_DIR)/floorplan.sum: flow/floorplan.tcl $(FLOW_DIR)/2_1_scan_replace.odb flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/2_2_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run,floorplan)

# power grid
$(FLOW_DIR)/pdn.sum: flow/pdn.tcl $(FLOW_DIR)/2_2_floorplan.odb flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/pdn.sum
	$(call run,pdn)

# placement
$(FLOW_DIR)/global_place.sum: flow/global_place.tcl $(FLOW_DIR)/2_3_pdn.odb flow/scan_stitch.tcl flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/3_3_place_gp.odb: $(FLOW_DIR)/global_place.sum
	$(call run,global_place)

$(FLOW_DIR)/detail_place.sum: flow/detail_place.tcl $(FLOW_DIR)/3_3_place_gp.odb flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/3_5_place_dp.odb: $(FLOW_DIR)/detail_place.sum
	$(call run,detail_place)

# floorplan and scan targets
check-floorplan: scripts/check_floorplan.tcl $(PLACED) $(FLOW_DIR)/2_3_pdn.odb
	START=$(FLOW_DIR)/2_3_pdn.odb PLACED=$(PLACED) LIMITS=signoff/chubut_fhbb.limits.toml \
	  $(OPENROAD) $< 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

include checks.mk
