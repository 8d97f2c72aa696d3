# =============================================================================
# eco.mk   ECO rounds on the routed database of each level
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Sign-off run whose parasitics a round starts from
ECO_SIGNOFF         ?= $(BUILD_DIR)/signoff/$(LEVEL)

# Timing round: commands run ahead of repair, and repair margins
ECO_CHANGES         ?=
ECO_SETUP_MARGIN_PS ?=
ECO_HOLD_MARGIN_PS  ?=

# Functional round: edit list
ECO_EDITS           ?=

ECO_SPEF = ECO_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/FF.spef

define require_eco_parasitics
	@test -f $(ECO_SIGNOFF)/parasitics/SS.spef -a -f $(ECO_SIGNOFF)/parasitics/FF.spef \
	    || { echo "no sign-off parasitics under $(ECO_SIGNOFF)"; exit 1; }
endef

# The final stage's other views follow the new database.
ECO_VIEWS = final $(if $(filter sfr_pipe,$(LEVEL)),views)

# -----------------------------------------------------------------------------
# Timing round at the top
# -----------------------------------------------------------------------------

ifeq ($(LEVEL),sfr_top)
.PHONY: eco
eco: $(OUT_DIR)/6_final.odb
	$(require_eco_parasitics)
	cp $< $(OUT_DIR)/6_final_before_eco.odb
	cp $(OUT_DIR)/6_final.def $(OUT_DIR)/6_final_before_eco.def
	$(call run_stage,eco_top.tcl,$(OUT_DIR)/6_final_before_eco.odb,6_eco,PNR_HOOKS=$(PNR_HOOKS) LIB_CORNERS="$(REPAIR_CORNERS)" \
	    $(ECO_SPEF) ECO_CHANGES=$(ECO_CHANGES) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS))
	@grep -h "^eco" $(OUT_DIR)/logs/6_eco.log
	$(MAKE) --no-print-directory $(ECO_VIEWS) LEVEL=$(LEVEL)
endif

# -----------------------------------------------------------------------------
# Functional round on spare cells, base layers unchanged
# -----------------------------------------------------------------------------

.PHONY: eco-spare
eco-spare: $(OUT_DIR)/6_final.odb
	@test -n "$(ECO_EDITS)" && test -f "$(ECO_EDITS)" || { echo "ECO_EDITS names no edit list"; exit 1; }
	$(require_eco_parasitics)
	cp $< $(OUT_DIR)/6_final_before_spare.odb
	cp $(OUT_DIR)/6_final.def $(OUT_DIR)/6_final_before_spare.def
	$(call run_stage,eco_spare.tcl,$(OUT_DIR)/6_final_before_spare.odb,6_eco_spare,PNR_HOOKS=$(PNR_HOOKS) \
	    LIB_CORNERS="$(REPAIR_CORNERS)" $(ECO_SPEF) ECO_EDITS=$(ECO_EDITS))
	@grep -h "^eco" $(OUT_DIR)/logs/6_eco_spare.log
	$(MAKE) --no-print-directory $(ECO_VIEWS) LEVEL=$(LEVEL)

# -----------------------------------------------------------------------------
# Patched copy of the sources and its synthesis
# -----------------------------------------------------------------------------

# ECO names a folder eco/NAME of patches to the RTL, model and testbench,
# applied with patch -p1 in name order. They go onto a copy, so that the
# frozen sources still rebuild the frozen database. The copy's design
# descriptions name the copy's files.
ECO         ?=
ECO_DIR      = $(BUILD_DIR)/eco/$(ECO)
ECO_COPIED  := rtl model tb designs

.PHONY: eco-tree eco-synth
eco-tree:
	@test -n "$(ECO)" && test -d eco/$(ECO) || { echo "ECO names no folder under eco/"; exit 1; }
	@patches=$$(find eco/$(ECO) -name '*.patch' | sort); \
	test -n "$$patches" || { echo "eco/$(ECO) holds no patch"; exit 1; }; \
	rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src && cp -r $(ECO_COPIED) $(ECO_DIR)/src/; \
	for patch in $$patches; do \
	    echo "eco: $$patch"; \
	    patch -d $(ECO_DIR)/src -p1 --batch --forward --no-backup-if-mismatch < $$patch \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	sed -i 's#"\(rtl\|model\|tb\)/#"$(ECO_DIR)/src/\1/#g' $(ECO_DIR)/src/designs/*.json

# The top is synthesized against the partition's views, so they are made
# first. PARTITION_VIEWS then points away from them, because the rule that
# makes them would pass the copy's OUT_DIR on to the partition's make.
eco-synth: eco-tree
	$(if $(filter sfr_top,$(LEVEL)),$(MAKE) --no-print-directory views LEVEL=sfr_pipe)
	$(MAKE) --no-print-directory synth LEVEL=$(LEVEL) DESIGN_JSON=$(ECO_DIR)/src/designs/$(LEVEL).json \
	    OUT_DIR=$(ECO_DIR)/$(LEVEL) PARTITION_VIEWS=$(ECO_DIR)/no_views
