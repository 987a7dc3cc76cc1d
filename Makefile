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

.PHONY: synth floorplan pdn place cts grt route eco final signoff ci-flow check-floorplan floorplan-table FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_2_floorplan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_5_place_dp.odb
cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.gds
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

$(FLOW_DIR)/floorplan.sum: flow/floorplan.tcl flow/floorplan_table.tsv $(FLOW_DIR)/2_1_scan_replace.odb flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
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

# clock tree
$(FLOW_DIR)/clock_tree.sum: flow/clock_tree.tcl $(FLOW_DIR)/3_5_place_dp.odb flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/clock_tree.sum
	$(call run,clock_tree)

# routing
$(FLOW_DIR)/route.sum: flow/route.tcl flow/antenna.tcl flow/layer_rc.tcl $(FLOW_DIR)/4_cts.odb flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/route.sum
	$(call run,route)

$(FLOW_DIR)/detail_route.sum: flow/detail_route.tcl flow/antenna.tcl $(FLOW_DIR)/5_1_grt.odb flow/load.tcl flow/config.mk FORCE
	@$(STAMP)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/detail_route.sum
	$(call run,detail_route)

# repair on the routed database, timed at every sign-off corner
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
$(FLOW_DIR)/eco.sum: flow/eco.tcl flow/antenna.tcl flow/extract.tcl $(FLOW_DIR)/5_route.odb flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.sum
	CORNERS="$(ECO_CORNERS)" $(call run,eco)

# final database, netlist and GDS
$(FLOW_DIR)/finish.sum: flow/finish.tcl flow/antenna.tcl $(FLOW_DIR)/5_3_eco.odb flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/finish.sum
	$(call run,finish)

# The LEF paths in the KLayout technology count from the DEF's folder.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(FLOW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log

# sign-off and the project's own checks on the final layout. Every check
# runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)
SIGNOFF_FLAGS ?=
signoff: final
	status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	SPEF=$$(ls $(SIGNOFF_OUT)/parasitics/slow*.spef 2>/dev/null | head -1) $(MAKE) clock-tree-check || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) topmetal2 || status=1; \
	$(MAKE) antenna-gds || status=1; \
	$(MAKE) loop-slack || status=1; \
	$(MAKE) check-unloaded || status=1; \
	$(MAKE) views PARASITICS_FROM=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) check-views PARASITICS_FROM=$(SIGNOFF_OUT)/parasitics || status=1; \
	exit $$status

# floorplan and scan targets
check-floorplan: scripts/check_floorplan.tcl flow/floorplan_table.tsv $(PLACED) $(FLOW_DIR)/2_3_pdn.odb
	START=$(FLOW_DIR)/2_3_pdn.odb PLACED=$(PLACED) LIMITS=signoff/chubut_fhbb.limits.toml TABLE=flow/floorplan_table.tsv \
	  $(OPENROAD) $< 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

# port and SRAM table from a final database (FROM). SOURCE names the release
# and run that made it and goes into the table's first line.
floorplan-table: scripts/floorplan_table.tcl
	@test -n "$(FROM)" && test -n "$(SOURCE)" || { echo "floorplan-table: FROM and SOURCE must be given"; exit 1; }
	FROM=$(FROM) SOURCE="$(SOURCE)" TABLE=flow/floorplan_table.tsv $(OPENROAD) $<

include checks.mk
include views.mk
include formal.mk
include reports.mk
