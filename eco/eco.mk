# release 1.2: the saturation flag, as a functional ECO on release 1.1

.PHONY: eco-source eco-synth eco1 eco1-final eco1-signoff eco1-checks eco1-model-check eco1-flag-mutants

ECO_NAME = chubut_fhbb-eco1
ECO_DIR = build/eco1
ECO_SOURCE = $(ECO_DIR)/src
ECO_PATCH = eco/saturation_flag.patch
ECO_SIGNOFF_OUT = build/signoff/$(ECO_NAME)
ECO_START_SIGNOFF = $(ECO_DIR)/start_signoff
ECO_SOURCE_FILES = design.json $(shell git ls-files rtl model tb tests)

eco-source: $(ECO_SOURCE)/patched
eco-synth: $(ECO_DIR)/1_synth.v
eco1: $(ECO_DIR)/5_3_eco.odb
eco1-final: $(ECO_DIR)/6_final.gds

# The frozen sources are copied and patched in the build folder, never in
# the checkout.
$(ECO_DIR)/source.sum: $(ECO_PATCH) $(ECO_SOURCE_FILES) FORCE
	@$(STAMP)

$(ECO_SOURCE)/patched: $(ECO_DIR)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_SOURCE_FILES) $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cp $< $@

ECO_RTL = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json)
$(ECO_RTL): $(ECO_SOURCE)/patched ;

eco1-model-check: $(ECO_SOURCE)/patched
	cd $(ECO_SOURCE) && python3 model/test_model.py
	cd $(ECO_SOURCE) && python3 model/gen_cases.py --check

eco1-flag-mutants: $(ECO_SOURCE)/patched
	eco/flag_mutants.sh $(ECO_SOURCE) $(ECO_DIR)/flag_mutants

# the patched RTL with the release's synthesis settings, the reference for
# equivalence
$(ECO_DIR)/synth.sum: $(ECO_RTL) eco/design.json flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.sum
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(CURDIR)/eco/design.json \
	  WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs do-yosys-canonicalize do-yosys
	cp $(ECO_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v $@

# sign-off's parasitics of release 1.1, which the ECO starts from
$(ECO_DIR)/start.sum: $(FLOW_DIR)/6_final.odb signoff/$(DESIGN_NAME).toml signoff/$(DESIGN_NAME).common.toml FORCE
	@$(STAMP)

$(ECO_START_SIGNOFF)/done: $(ECO_DIR)/start.sum
	signoff run signoff/$(DESIGN_NAME).toml --only parasitics --out $(ECO_START_SIGNOFF) -j 8
	touch $@

# the edit, routing and repair round, on release 1.1's database
$(ECO_DIR)/eco.sum: eco/saturation_flag.tcl flow/antenna.tcl flow/extract.tcl flow/load.tcl flow/config.mk $(SDC_FILE) \
    $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/1_synth.v $(ECO_START_SIGNOFF)/done FORCE
	@$(STAMP)

$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/eco.sum
	@mkdir -p $(ECO_DIR)/logs
	ECO_START=$(FLOW_DIR)/6_final.odb ECO_PARASITICS=$(ECO_START_SIGNOFF)/parasitics ECO_SYNTH=$(FLOW_DIR)/1_synth.v \
	  ECO_DIR=$(ECO_DIR) CORNERS="$(ECO_CORNERS)" $(OPENROAD) eco/saturation_flag.tcl 2>&1 | tee $(ECO_DIR)/logs/saturation_flag.log

# final database, netlist and GDS, written as the release's
$(ECO_DIR)/finish.sum: flow/finish.tcl $(ECO_DIR)/5_3_eco.odb flow/load.tcl flow/config.mk $(SDC_FILE) FORCE
	@$(STAMP)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/finish.sum
	FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_DIR)/logs/finish.log

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(ECO_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(ECO_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/logs/gds.log

# sign-off and the project's own checks on the ECO database
eco1-signoff: eco-synth eco1-final
	signoff run signoff/chubut_fhbb_eco1.toml -j 8

eco1-checks: eco1-final
	status=0; \
	SPEF=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(MAKE) clock-tree-check FLOW_DIR=$(ECO_DIR) || status=1; \
	$(MAKE) scan-shift FLOW_DIR=$(ECO_DIR) || status=1; \
	$(MAKE) topmetal2 FLOW_DIR=$(ECO_DIR) || status=1; \
	$(MAKE) loop-slack LOOP_ODB=$(ECO_DIR)/6_final.odb SLOW_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  REPORTS_DIR=build/reports/eco1 || status=1; \
	$(MAKE) eco1-flag-mutants || status=1; \
	exit $$status
