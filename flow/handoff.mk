# =============================================================================
# handoff.mk   Hand-off package, top views and generated documents
# =============================================================================

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_RUN     ?= the working tree
HANDOFF_COMMIT  ?= commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),\
                   with local changes)
HANDOFF_MODES   := func_1ghz func shift
HANDOFF_LEVEL   := $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_DB      := $(OUT_DIR)/6_final.odb
HANDOFF_SCRIPTS := scripts/handoff
SIGNOFF_RUN_DIR ?= $(BUILD_DIR)/signoff
CHECKS_RUN_DIR  ?= $(BUILD_DIR)/checks

# -----------------------------------------------------------------------------
# Timing views and abstract of the top
# -----------------------------------------------------------------------------

# The chip times the top as a block, so the top gets the partition's views:
# one session a corner, from its constraints without driving cells, with the
# partition's views of the same corner loaded as in the top's stages.
ifeq ($(LEVEL),sfr_top)
TOP_VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(OUT_DIR)/views/$(LEVEL)_$(corner).lib)

$(TOP_VIEW_LIBS): $(OUT_DIR)/views/$(LEVEL)_%.lib: $(HANDOFF_DB) $(OUT_DIR)/6_final.spef $(OUT_DIR)/views/$(LEVEL).sdc \
        $(call sum,flow/views_top.tcl) $(call sum,flow/open.tcl) $(PARTITION_VIEWS)/sfr_pipe_%.lib $(PARTITION_VIEWS)/sfr_pipe.lef
	$(call run_stage,views_top.tcl,$(HANDOFF_DB),views_$*,LIB_CORNER=$* SDC_FILE=$(OUT_DIR)/views/$(LEVEL).sdc)

.PHONY: views-top
views-top: $(TOP_VIEW_LIBS) $(OUT_DIR)/views/$(LEVEL).lef $(OUT_DIR)/reports/views_corner_order.ok
endif

# -----------------------------------------------------------------------------
# Package of one level
# -----------------------------------------------------------------------------

# Each entry is PACKAGE_NAME=SOURCE. The kit has one set of extraction
# rules, so one SPEF serves every corner.
HANDOFF_COPIES := $(LEVEL).odb=$(HANDOFF_DB) \
                  $(LEVEL).def=$(OUT_DIR)/6_final.def \
                  $(LEVEL).gds=$(OUT_DIR)/6_final.gds \
                  $(LEVEL).spef=$(OUT_DIR)/6_final.spef \
                  $(LEVEL).lef=$(OUT_DIR)/views/$(LEVEL).lef \
                  $(foreach corner,$(VIEW_CORNERS),$(LEVEL)_$(corner).lib=$(OUT_DIR)/views/$(LEVEL)_$(corner).lib) \
                  scan_chains.txt=$(OUT_DIR)/scan_chains.txt \
                  scan_chains.tsv=$(OUT_DIR)/scan_chains.tsv \
                  $(foreach file,approved.txt removed.tsv exempt.txt report.txt,cells/$(file)=$(KIT_DIR)/$(file))

handoff_name   = $(word 1,$(subst =, ,$(1)))
handoff_source = $(word 2,$(subst =, ,$(1)))

define handoff_copy
$(HANDOFF_LEVEL)/$(call handoff_name,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@.tmp
	@mv -f $$@.tmp $$@
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(entry))))

# The abstract is written by the slow view's session and has no recipe of its
# own, so make would not see it change in the run that rewrites it.
$(HANDOFF_LEVEL)/$(LEVEL).lef: $(OUT_DIR)/views/$(LEVEL)_slow.lib

$(HANDOFF_LEVEL)/$(LEVEL).v $(HANDOFF_LEVEL)/$(LEVEL)_physical.v &: $(HANDOFF_DB) $(KIT_DIR)/exempt.txt \
        $(call sum,flow/handoff_netlist.tcl)
	@mkdir -p $(@D) $(OUT_DIR)/logs
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_EXEMPT=$(KIT_DIR)/exempt.txt HANDOFF_OUT=$(HANDOFF_LEVEL)/$(LEVEL) \
	    $(PNR_SCRIPT) flow/handoff_netlist.tcl > $(OUT_DIR)/logs/handoff_netlist.log 2>&1 \
	    || { tail -n 5 $(OUT_DIR)/logs/handoff_netlist.log; exit 1; }

HANDOFF_BLOCK_VIEWS = $(if $(filter sfr_top,$(LEVEL)),$(PARTITION_VIEWS)/sfr_pipe.lef $(PARTITION_VIEWS)/sfr_pipe_slow.lib)

# Each mode's constraints are written back from the routed database, so that
# port delays stand as figures and not as calls to the sign-off command's
# SDC procedures.
$(HANDOFF_LEVEL)/$(LEVEL)_%.sdc: constraints/$(LEVEL)_%.sdc $(HANDOFF_DB) $(call sum,flow/handoff_sdc.tcl) \
        $(call sum,$(wildcard constraints/$(LEVEL)_common*.sdc)) $(HANDOFF_BLOCK_VIEWS)
	@mkdir -p $(@D)
	$(call run_stage,handoff_sdc.tcl,$(HANDOFF_DB),handoff_sdc_$*,SDC_FILE=$< HANDOFF_SDC_OUT=$@.tmp)
	@mv -f $@.tmp $@

HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES),$(HANDOFF_LEVEL)/$(call handoff_name,$(entry))) \
                 $(HANDOFF_LEVEL)/$(LEVEL).v $(HANDOFF_LEVEL)/$(LEVEL)_physical.v \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LEVEL)/$(LEVEL)_$(mode).sdc)

# Every view must be at least as new as the database or file that it comes
# from, and every copy in the package equal to its source. Make rebuilds a
# stale view on its own; this catches one that it was told to leave (make -o),
# one put in place by hand, and a final stage that left a file behind.
HANDOFF_ORIGINS := $(foreach corner,$(VIEW_CORNERS),$(OUT_DIR)/views/$(LEVEL)_$(corner).lib=$(HANDOFF_DB)) \
                   $(OUT_DIR)/views/$(LEVEL).lef=$(HANDOFF_DB) $(OUT_DIR)/6_final.spef=$(HANDOFF_DB) \
                   $(OUT_DIR)/6_final.gds=$(OUT_DIR)/6_final.def

.PHONY: handoff-level
handoff-level: $(HANDOFF_FILES) $(OUT_DIR)/reports/views_corner_order.ok
	@stale=0; \
	for pair in $(HANDOFF_ORIGINS); do \
	    view=$${pair%%=*}; origin=$${pair#*=}; \
	    if [ ! -f $$view ]; then echo "HANDOFF FAIL $$view is missing"; stale=1; \
	    elif [ $$origin -nt $$view ]; then echo "HANDOFF FAIL $$view is older than $$origin"; stale=1; fi; \
	done; \
	for entry in $(HANDOFF_COPIES); do \
	    copy=$(HANDOFF_LEVEL)/$${entry%%=*}; source=$${entry#*=}; \
	    cmp -s $$source $$copy || { echo "HANDOFF FAIL $$copy differs from $$source"; stale=1; }; \
	done; \
	(( ! stale )) || exit 1
	@echo "HANDOFF PASS $(LEVEL): $(words $(HANDOFF_FILES)) files in $(HANDOFF_LEVEL)"

# -----------------------------------------------------------------------------
# Both levels and the manifest
# -----------------------------------------------------------------------------

.PHONY: handoff handoff-manifest
# The package holds the release's metal revision of each level (flow/eco.mk).
HANDOFF_ECO     = $(RELEASE_ECO)
HANDOFF_LAYOUT_sfr_pipe = $(BUILD_DIR)/$(if $(HANDOFF_ECO),eco/$(HANDOFF_ECO)/)sfr_pipe
HANDOFF_LAYOUT_sfr_top  = $(BUILD_DIR)/$(if $(HANDOFF_ECO),eco/$(HANDOFF_ECO)/)sfr_top
handoff_eco     = $(if $(HANDOFF_ECO),OUT_DIR=$(BUILD_DIR)/eco/$(HANDOFF_ECO)/$(1) ECO=$(HANDOFF_ECO) \
                  ECO_START=$(BUILD_DIR)/$(1)/6_final.odb ECO_EDITS=eco/$(HANDOFF_ECO)/$(1).edits \
                  PARTITION_VIEWS=$(BUILD_DIR)/eco/$(HANDOFF_ECO)/sfr_pipe/views)

handoff:
	@$(foreach level,$(LEVELS),$(MAKE) --no-print-directory handoff-level LEVEL=$(level) $(call handoff_eco,$(level)) &&) true
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --package $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	    --commit "$(HANDOFF_COMMIT)" $(if $(HANDOFF_ECO),$(addprefix --patch ,$(sort $(wildcard eco/$(HANDOFF_ECO)/*.patch)))) \
	    --out $(HANDOFF_DIR)/manifest.txt

handoff-manifest: handoff
	cp $(HANDOFF_DIR)/manifest.txt doc/handoff_manifest.txt

# -----------------------------------------------------------------------------
# Generated documents
# -----------------------------------------------------------------------------

# The cell-list result reads what check-cells and test-cells print, so it
# runs both first. It is written even when a check fails, and then fails.
.PHONY: cell-list-result integration-figures
cell-list-result: $(KIT_FILES)
	@mkdir -p $(BUILD_DIR)/cells
	@status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory check-cells LEVEL=$$level > $(BUILD_DIR)/cells/$$level.log 2>&1 || status=1; \
	    tail -n 1 $(BUILD_DIR)/cells/$$level.log; \
	    if [ -n "$(HANDOFF_ECO)" ]; then \
	        $(MAKE) --no-print-directory check-cells LEVEL=$$level OUT_DIR=$(BUILD_DIR)/eco/$(HANDOFF_ECO)/$$level \
	            CELLS_DIR=$(BUILD_DIR)/cells/eco_$(HANDOFF_ECO)/$$level > $(BUILD_DIR)/cells/eco_$$level.log 2>&1 || status=1; \
	        tail -n 1 $(BUILD_DIR)/cells/eco_$$level.log; \
	    fi; \
	done; \
	$(MAKE) --no-print-directory test-cells > $(BUILD_DIR)/cells/test.log 2>&1 || status=1; \
	cat $(BUILD_DIR)/cells/test.log; \
	$(PYTHON) $(HANDOFF_SCRIPTS)/cell_list_result.py --kit $(KIT_DIR) --cells $(BUILD_DIR)/cells \
	    $(addprefix --level ,$(LEVELS) $(if $(HANDOFF_ECO),$(addprefix eco_$(HANDOFF_ECO)/,$(LEVELS)))) --tests $(BUILD_DIR)/cells/test.log --run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)" \
	    --out doc/cell_list_result.rst || status=1; \
	exit $$status

# Pin map, clock, power and scan tables of the integration notes, from the
# final DEF and chain table of the top and a whole sign-off run
integration-figures:
	$(PYTHON) $(HANDOFF_SCRIPTS)/pin_map.py --def $(HANDOFF_LAYOUT_sfr_top)/6_final.def \
	    --source "$(HANDOFF_RUN), $(HANDOFF_COMMIT)" \
	    --pins doc/integration/sfr_top_pins.csv --groups doc/integration/pin_groups.csv
	$(PYTHON) $(HANDOFF_SCRIPTS)/integration_figures.py --signoff $(SIGNOFF_RUN_DIR) --checks $(CHECKS_RUN_DIR) \
	    --build $(BUILD_DIR) $(foreach level,$(LEVELS),--layout $(level)=$(HANDOFF_LAYOUT_$(level))) \
	    --run "$(HANDOFF_RUN)" --commit "$(HANDOFF_COMMIT)" --out doc/integration
