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

# The round starts from the frozen final database of the level and writes
# its own final stage, GDS and, for the partition, views under
# build/eco/NAME/LEVEL, so that the frozen layout stays as it was built. The
# top's round times and merges the partition's round where the ECO has one.
ECO_BASE        = $(BUILD_DIR)/eco/$(ECO)
ECO_BLOCK_VIEWS = $(if $(wildcard eco/$(ECO)/sfr_pipe.edits),$(ECO_BASE)/sfr_pipe/views,$(BUILD_DIR)/sfr_pipe/views)

# An edit list is first simulated on the frozen final netlist against its
# expectations, eco/NAME/LEVEL.expect, which give a changed net's value over
# registers and ports and its value before the edits.
ECO_PROBE = $(PYTHON) scripts/eco/netlist_probe.py --kit $(KIT_DIR) \
            $(addprefix --lib ,$(MACRO_LIBS) $(if $(filter sfr_top,$(LEVEL)),$(BUILD_DIR)/sfr_pipe/views/sfr_pipe_slow.lib))

.PHONY: eco-spare
eco-spare:
	@test -n "$(ECO)" && test -f eco/$(ECO)/$(LEVEL).edits || { echo "eco/$(ECO)/$(LEVEL).edits: no edit list"; exit 1; }
	$(MAKE) --no-print-directory final $(ECO_VIEWS) LEVEL=$(LEVEL)
	@test -f eco/$(ECO)/$(LEVEL).expect || { echo "eco/$(ECO)/$(LEVEL).expect: no expectations"; exit 1; }
	$(ECO_PROBE) --netlist $(BUILD_DIR)/$(LEVEL)/6_final.v check eco/$(ECO)/$(LEVEL).edits \
	    --expect-file eco/$(ECO)/$(LEVEL).expect
	$(if $(and $(filter sfr_top,$(LEVEL)),$(wildcard eco/$(ECO)/sfr_pipe.edits)),$(MAKE) --no-print-directory eco-spare LEVEL=sfr_pipe ECO=$(ECO))
	$(MAKE) --no-print-directory final $(ECO_VIEWS) LEVEL=$(LEVEL) OUT_DIR=$(ECO_BASE)/$(LEVEL) \
	    ECO_START=$(BUILD_DIR)/$(LEVEL)/6_final.odb ECO_EDITS=eco/$(ECO)/$(LEVEL).edits PARTITION_VIEWS=$(ECO_BLOCK_VIEWS)

# The final stage of a round, in the sub-make that eco-spare starts
ifdef ECO_START
ECO_START_VIEWS = $(if $(filter sfr_top,$(LEVEL)),$(foreach corner,$(REPAIR_CORNERS),$(PARTITION_VIEWS)/sfr_pipe_$(corner).lib))

$(addprefix $(OUT_DIR)/6_final.,odb def v spef) &: $(ECO_START) $(call sum,$(ECO_EDITS)) $(call sum,flow/eco_spare.tcl) \
                                                 $(call sum,flow/eco_common.tcl) $(call sum,$(PNR_HOOKS)) $(ECO_START_VIEWS)
	@mkdir -p $(OUT_DIR)
	cp $(dir $(ECO_START))scan_chains.txt $(dir $(ECO_START))scan_chains.tsv $(OUT_DIR)/
	$(call run_stage,eco_spare.tcl,$(ECO_START),6_eco_spare,PNR_HOOKS=$(PNR_HOOKS) LIB_CORNERS="$(REPAIR_CORNERS)" \
	    ECO_EDITS=$(ECO_EDITS))
	@grep -h "^eco" $(OUT_DIR)/logs/6_eco_spare.log

$(OUT_DIR)/reports/6_eco_paths.rpt: $(OUT_DIR)/6_final.odb $(call sum,flow/eco_paths.tcl) $(call sum,$(ECO_EDITS))
	$(call run_stage,eco_paths.tcl,$<,6_eco_paths,LIB_CORNERS="$(REPAIR_CORNERS)" ECO_EDITS=$(ECO_EDITS))
	@cat $@

.PHONY: eco-paths-report
eco-paths-report: $(OUT_DIR)/reports/6_eco_paths.rpt

$(OUT_DIR)/reports/6_eco.png: $(OUT_DIR)/6_final.def $(call sum,flow/eco_picture.tcl)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PICTURE_LEFS="$(MACRO_LEFS) $(if $(filter sfr_top,$(LEVEL)),$(PARTITION_VIEWS)/sfr_pipe.lef)" PICTURE_DEF=$< \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$@ $(LAYOUT_VIEW) flow/eco_picture.tcl > $(OUT_DIR)/logs/6_eco_picture.log 2>&1

# The documents keep a small copy of the round's picture and of the routed
# level.
doc/images/$(LEVEL)_$(ECO).png: $(OUT_DIR)/reports/6_eco.png
	@mkdir -p $(@D)
	convert $< -resize $(if $(filter sfr_top,$(LEVEL)),2400x,900x) -colors 64 -strip PNG8:$@

.PHONY: eco-picture-files
eco-picture-files: doc/images/$(LEVEL)_$(ECO).png doc/images/$(LEVEL)_routed.png
endif

# Pictures of a round: its nets and spare cells, and the routed level
.PHONY: eco-picture
eco-picture:
	$(MAKE) --no-print-directory eco-picture-files LEVEL=$(LEVEL) ECO=$(ECO) OUT_DIR=$(ECO_BASE)/$(LEVEL) \
	    ECO_START=$(BUILD_DIR)/$(LEVEL)/6_final.odb ECO_EDITS=eco/$(ECO)/$(LEVEL).edits PARTITION_VIEWS=$(ECO_BLOCK_VIEWS)

# Worst setup and hold path through each net of a round, for its record
.PHONY: eco-paths
eco-paths:
	$(MAKE) --no-print-directory eco-paths-report LEVEL=$(LEVEL) OUT_DIR=$(ECO_BASE)/$(LEVEL) \
	    ECO_START=$(BUILD_DIR)/$(LEVEL)/6_final.odb ECO_EDITS=eco/$(ECO)/$(LEVEL).edits PARTITION_VIEWS=$(ECO_BLOCK_VIEWS)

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
# The registers whose next state differs from the frozen synthesis are
# listed, from random states (scripts/eco/netlist_probe.py).
eco-synth: eco-tree
	$(if $(filter sfr_top,$(LEVEL)),$(MAKE) --no-print-directory views LEVEL=sfr_pipe)
	$(MAKE) --no-print-directory synth LEVEL=$(LEVEL)
	$(MAKE) --no-print-directory synth LEVEL=$(LEVEL) DESIGN_JSON=$(ECO_DIR)/src/designs/$(LEVEL).json \
	    OUT_DIR=$(ECO_DIR)/$(LEVEL) PARTITION_VIEWS=$(ECO_DIR)/no_views
	$(PYTHON) scripts/eco/netlist_probe.py --kit $(KIT_DIR) --netlist $(BUILD_DIR)/$(LEVEL)/1_synth.v \
	    $(addprefix --lib ,$(MACRO_LIBS) $(if $(filter sfr_top,$(LEVEL)),$(BUILD_DIR)/sfr_pipe/views/sfr_pipe_slow.lib)) \
	    diff $(ECO_DIR)/$(LEVEL)/1_synth.v > $(ECO_DIR)/$(LEVEL)/1_synth_diff.txt \
	    || { cat $(ECO_DIR)/$(LEVEL)/1_synth_diff.txt; exit 1; }
	@cat $(ECO_DIR)/$(LEVEL)/1_synth_diff.txt

# -----------------------------------------------------------------------------
# A revision folded into the sources
# -----------------------------------------------------------------------------

# The release that shipped a revision is rebuilt from its commit with the
# revision's patches applied, as eco-tree made it there. Its ID is set to the
# ID of the sources, because the new base changes only that constant. The
# sources' synthesis of each level is then proved equal to its own RTL and to
# that patched RTL, which makes the two RTL trees equal with the ID aside.
FOLD_RELEASE ?= 824803d
FOLD_DIR      = $(BUILD_DIR)/fold/$(ECO)
FOLD_SRC      = $(FOLD_DIR)/src
FOLD_ID       = $(shell sed -n "s/.*SFR_ID *= *32'h\([0-9A-Fa-f_]*\);.*/\1/p" rtl/common/sfr_pkg.sv)

.PHONY: eco-fold
eco-fold: $(KIT_FILES)
	@test -n "$(ECO)" && test -n "$(FOLD_ID)" || { echo "eco-fold needs ECO and the ID of rtl/common/sfr_pkg.sv"; exit 1; }
	rm -rf $(FOLD_SRC) && mkdir -p $(FOLD_SRC)
	git archive $(FOLD_RELEASE) $(ECO_COPIED) eco/$(ECO) | tar -x -C $(FOLD_SRC)
	@for patch in $$(find $(FOLD_SRC)/eco/$(ECO) -name '*.patch' | sort); do \
	    echo "eco: $$patch"; \
	    patch -d $(FOLD_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch > /dev/null \
	        || { echo "$$patch does not apply to $(FOLD_RELEASE)"; exit 1; }; \
	done
	sed -i "s/\(SFR_ID *= *32'h\)[0-9A-Fa-f_]*;/\1$(FOLD_ID);/" $(FOLD_SRC)/rtl/common/sfr_pkg.sv
	sed -i 's#"\(rtl\|model\|tb\)/#"$(FOLD_SRC)/\1/#g' $(FOLD_SRC)/designs/*.json
	@diff -r -q $(FOLD_SRC)/rtl rtl || true
	@status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory synth LEVEL=$$level OUT_DIR=$(FOLD_DIR)/$$level BLOCK_LIBS= || exit 1; \
	    rm -rf $(FOLD_DIR)/netlist/$$level && mkdir -p $(FOLD_DIR)/netlist/$$level; \
	    cp -r $(FOLD_DIR)/$$level/1_synth.v $(FOLD_DIR)/$$level/1_synth.stages $(FOLD_DIR)/netlist/$$level/; \
	    for against in sources release; do \
	        design=designs/$$level.json; \
	        if [ $$against = release ]; then design=$(FOLD_SRC)/designs/$$level.json; fi; \
	        $(MAKE) --no-print-directory eq LEVEL=$$level DESIGN_JSON=$$design BLOCK_LIBS= \
	            EQ_NETLIST=$(FOLD_DIR)/netlist/$$level/1_synth.v EQ_STAGES=$(FOLD_DIR)/netlist/$$level/1_synth.stages \
	            EQ_DIR=$(FOLD_DIR)/eq/$${level}_$$against || status=1; \
	    done; \
	done; \
	for level in $(LEVELS); do \
	    for against in sources release; do \
	        if [ -f $(FOLD_DIR)/eq/$${level}_$$against.pass ]; then result=PASS; else result=FAIL; status=1; fi; \
	        echo "EQ_FOLD $$result $$level synthesis of the sources against the $$against RTL"; \
	    done; \
	done | tee $(FOLD_DIR)/summary.txt; \
	! grep -q "^EQ_FOLD FAIL" $(FOLD_DIR)/summary.txt && exit $$status

# -----------------------------------------------------------------------------
# New tests on the frozen design
# -----------------------------------------------------------------------------

# The revision's model and testbench patches alone, on the frozen RTL and
# layouts, with each new test as a run of its own and seeds from 13 on. The
# bench and gatesim checks must fail every run, each test by a check of its
# own as well as by the ID at start-up (TEST=PATTERN of its own failure).
ECO_BEFORE     = $(ECO_DIR)/before
ECO_NEW_TESTS ?= export_stall=EXPORT_STALLED no_credit=STATUS.after.candidate.round revision_id=ID.reads


.PHONY: eco-before
eco-before:
	@test -n "$(ECO)" && test -d eco/$(ECO) || { echo "ECO names no folder under eco/"; exit 1; }
	$(MAKE) --no-print-directory final views LEVEL=sfr_pipe
	$(MAKE) --no-print-directory final LEVEL=sfr_top
	rm -rf $(ECO_BEFORE) && mkdir -p $(ECO_BEFORE)/src && cp -r $(ECO_COPIED) $(ECO_BEFORE)/src/
	@for patch in $$(find eco/$(ECO) -name '*.patch' | sort); do \
	    if grep -q '^+++ b/rtl/' $$patch; then echo "eco: $$patch left out"; continue; fi; \
	    echo "eco: $$patch"; \
	    patch -d $(ECO_BEFORE)/src -p1 --batch --forward --no-backup-if-mismatch < $$patch > /dev/null \
	        || { echo "$$patch does not apply"; exit 1; }; \
	done
	sed -i 's#"\(rtl\|model\|tb\)/#"$(ECO_BEFORE)/src/\1/#g' $(ECO_BEFORE)/src/designs/*.json
	@for level in $(LEVELS); do \
	    $(PYTHON) scripts/eco/single_runs.py $(ECO_BEFORE)/src/designs/$$level.json $(ECO_NEW_TESTS) || exit 1; \
	done
	@status=0; \
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/eco_$(ECO)_$$level.before.toml --only bench,gatesim -j $(SIGNOFF_JOBS) \
	        --out $(ECO_BEFORE)/signoff_$$level > $(ECO_BEFORE)/signoff_$$level.log 2>&1 || true; \
	    tail -n 1 $(ECO_BEFORE)/signoff_$$level.log; \
	    $(PYTHON) scripts/eco/expect_failures.py --level $$level --report $(ECO_BEFORE)/signoff_$$level/report.json \
	        $(addprefix --test ,$(ECO_NEW_TESTS)) || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# The edit check on its own cases
# -----------------------------------------------------------------------------

ECO_CASES := tests/cases/eco

.PHONY: test-eco
test-eco: $(KIT_FILES)
	@mkdir -p $(BUILD_DIR)/eco
	$(PYTHON) scripts/eco/netlist_probe.py --kit $(KIT_DIR) --netlist $(ECO_CASES)/probe_case.v \
	    check $(ECO_CASES)/probe_case_good.edits --expect-file $(ECO_CASES)/probe_case.expect
	@if $(PYTHON) scripts/eco/netlist_probe.py --kit $(KIT_DIR) --netlist $(ECO_CASES)/probe_case.v \
	    check $(ECO_CASES)/probe_case_bad.edits --expect-file $(ECO_CASES)/probe_case.expect \
	    > $(BUILD_DIR)/eco/test_bad.log 2>&1; then echo "test-eco: a bad edit list passed"; exit 1; fi
	@grep "^FAIL eco_read" $(BUILD_DIR)/eco/test_bad.log && echo "test-eco: the bad edit list fails as expected"
	@if $(PYTHON) scripts/eco/expect_failures.py --level case --report $(ECO_CASES)/before_passing/report.json \
	    --test export_stall=EXPORT_STALLED > $(BUILD_DIR)/eco/test_before.log 2>&1; then \
	    echo "test-eco: new tests that pass on the frozen design were accepted"; exit 1; fi
	@grep -c "^EXPECT_FAILURES FAIL" $(BUILD_DIR)/eco/test_before.log > /dev/null \
	    && echo "test-eco: new tests that pass on the frozen design fail the check as expected"

