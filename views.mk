# hand-off views for chip integration

.PHONY: views check-views pin-table

# The views are taken from the flow's final database, or of another run with
# VIEWS_FROM=FOLDER. Sign-off extracts the parasitics of the
# database that VIEWS_CONFIG names only, so for another run PARASITICS_FROM
# names the parasitics folder of the sign-off run on that database.
VIEWS_FROM ?= $(FLOW_DIR)
VIEWS_CONFIG ?= signoff/chubut_fhbb.toml
PARASITICS_FROM ?=
VIEWS = build/views
VIEW_WORK = $(VIEWS)/work

# Named by absolute path, the final files match none of the flow's rules, so
# the views take the database as it stands and never start the flow.
VIEW_SOURCE = $(abspath $(VIEWS_FROM))
VIEW_DATABASE = $(VIEW_SOURCE)/6_final.odb
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func scan_shift
VIEWS_OPENROAD = openroad -exit -no_init -threads 1

# the kit has its fast SRAM view at -55 C only
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(SRAM_DIR)/lib/$(SRAM)_$(subst m40C,m55C,$(1)).lib

VIEW_FILES = $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).lef \
  $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib $(VIEWS)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME).$(mode).sdc)

views: $(VIEW_FILES) $(VIEWS)/sources.txt

# layout and netlists
$(VIEWS)/$(DESIGN_NAME).gds: $(VIEW_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME).v: $(VIEW_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).pg.v &: $(VIEW_DATABASE) scripts/views/abstract.tcl
	@mkdir -p $(VIEW_WORK)
	ODB=$< LEF=$(VIEWS)/$(DESIGN_NAME).lef NETLIST=$(VIEWS)/$(DESIGN_NAME).pg.v \
	  $(VIEWS_OPENROAD) scripts/views/abstract.tcl 2>&1 | tee $(VIEW_WORK)/abstract.log

# parasitics, extracted by sign-off
ifeq ($(PARASITICS_FROM),)
PARASITICS_FROM = $(VIEWS)/signoff/parasitics
$(VIEWS)/signoff/parasitics.done: $(VIEW_DATABASE)
	@if ! grep -q '^odb = "$(VIEWS_FROM)/6_final.odb"$$' $(VIEWS_CONFIG); then \
	  echo "views: $(VIEWS_CONFIG) extracts another database, so give PARASITICS_FROM for $(VIEWS_FROM)"; \
	  exit 1; \
	fi
	signoff run $(VIEWS_CONFIG) --only parasitics --out $(VIEWS)/signoff -j 4
	touch $@

$(foreach corner,$(VIEW_CORNERS),$(PARASITICS_FROM)/$(corner).spef): $(VIEWS)/signoff/parasitics.done
endif

$(VIEWS)/$(DESIGN_NAME)_%.spef: $(PARASITICS_FROM)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# flat timing of each mode and corner: clock insertion, input slews, margins
define boundary_rule
$(VIEW_WORK)/boundary_$(1).$(2).tsv: $(VIEW_DATABASE) $(VIEWS)/$(DESIGN_NAME)_$(2).spef \
    scripts/views/boundary.tcl constraints/$(DESIGN_NAME).$(1).sdc
	@mkdir -p $$(@D)
	ODB=$(VIEW_DATABASE) SPEF=$(VIEWS)/$(DESIGN_NAME)_$(2).spef LIBS="$(call view_libs,$(2))" MODE=$(1) OUT=$$@ \
	  $(VIEWS_OPENROAD) scripts/views/boundary.tcl 2>&1 | tee $(VIEW_WORK)/boundary_$(1).$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call boundary_rule,$(mode),$(corner)))))

# Liberty, one corner a session
$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEW_DATABASE) $(VIEWS)/$(DESIGN_NAME)_%.spef $(VIEW_WORK)/boundary_func.%.tsv \
    scripts/views/timing_model.tcl scripts/views/finish_liberty.py constraints/$(DESIGN_NAME).func.sdc
	ODB=$< SPEF=$(word 2,$^) LIBS="$(call view_libs,$*)" BOUNDARY=$(word 3,$^) \
	  NAME=$(DESIGN_NAME)_$* OUT=$(VIEW_WORK)/model_$*.lib \
	  $(VIEWS_OPENROAD) scripts/views/timing_model.tcl 2>&1 | tee $(VIEW_WORK)/model_$*.log
	$(PYTHON_EXE) scripts/views/finish_liberty.py $(VIEW_WORK)/model_$*.lib $(word 3,$^) \
	  $(VIEW_WORK)/model_$*.tsv $(VIEWS_FROM)/6_final.odb $@

# constraints for integration, one for each mode
define sdc_rule
$(VIEWS)/$(DESIGN_NAME).$(1).sdc: constraints/$(DESIGN_NAME).$(1).sdc scripts/views/write_sdc.py \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/boundary_$(1).$(corner).tsv)
	$(PYTHON_EXE) scripts/views/write_sdc.py constraints/$(DESIGN_NAME).$(1).sdc $(VIEWS_FROM)/6_final.odb $$@ \
	  $(foreach corner,$(VIEW_CORNERS),$(firstword $(subst _, ,$(corner)))=$(VIEW_WORK)/boundary_$(1).$(corner).tsv)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_rule,$(mode))))

$(VIEWS)/sources.txt: $(VIEW_FILES)
	{ echo "database $(VIEWS_FROM)/6_final.odb sha256 $$(sha256sum $(VIEW_DATABASE) | cut -d' ' -f1)"; \
	  echo "parasitics $(PARASITICS_FROM)"; \
	  echo "scripts at commit $$(git rev-parse --short HEAD)"; \
	  GIT_OPTIONAL_LOCKS=0 git status --porcelain -- scripts/views constraints | sed 's/^/changed since the commit: /'; \
	  cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)); } > $@

# the views against the RTL, the frozen outline and the flat timing
check-views: $(VIEW_FILES)
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS) --odb $(VIEWS_FROM)/6_final.odb \
	  --tech-lef $(TECH_LEF) --doc doc/integration.rst \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner)="$(call view_libs,$(corner))") \
	  2>&1 | tee $(VIEW_WORK)/check_views.log

# the pin table in the integration notes, from the abstract
pin-table: $(VIEWS)/$(DESIGN_NAME).lef
	$(PYTHON_EXE) scripts/views/pin_table.py $< doc/integration.rst
