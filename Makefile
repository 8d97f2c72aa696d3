# ==============================================================================
# Makefile   Kit, synthesis, cell checks and equivalence by level
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

# ------------------------------------------------------------------------------
# Levels and folders
# ------------------------------------------------------------------------------

LEVELS          := sfr_pipe sfr_top
LEVEL           ?= sfr_pipe
BUILD_DIR       := build
KIT_DIR         := $(BUILD_DIR)/kit
OUT_DIR         ?= $(BUILD_DIR)/$(LEVEL)
DESIGN_JSON     ?= designs/$(LEVEL).json
# Layouts are closed at the 1 GHz grade and signed off at both grades.
SDC_FILE        ?= constraints/$(LEVEL)_func_1ghz.sdc
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR := /opt/signoff
PYTHON          ?= python3
SYNTH_THREADS   := 4
EQUIV_THREADS   := 4
empty           :=
space           := $(empty) $(empty)

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# Hardened blocks that stand as black boxes in a level
BLOCKS_sfr_pipe :=
BLOCKS_sfr_top  := sfr_pipe
BLOCKS          := $(BLOCKS_$(LEVEL))

# Slow timing views of those blocks. The top is synthesized against the
# partition's view, which the partition's make writes first, so that a build
# from a clean checkout gives the same netlist as one made step by step. The
# landing checks synthesize the top with BLOCK_LIBS empty, a netlist that no
# layout uses; the stamp holds the setting, so the layout's synthesis redoes.
BLOCK_LIBS_sfr_pipe :=
BLOCK_LIBS_sfr_top  := $(BUILD_DIR)/sfr_pipe/views/sfr_pipe_slow.lib
BLOCK_LIBS          ?= $(BLOCK_LIBS_$(LEVEL))

include tools/tools.mk

.PHONY: FORCE
FORCE:

# $(call update_stamp,FILES,SETTINGS) rewrites the stamp $@ only when the sums
# of the files or the settings change, so that targets behind a stamp follow
# content and not dates. A missing input fails the stamp.
define update_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); printf '%s\n' '$(subst ','\'',$(2))'; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------

# $(call design_list,KEY[,FIELD]) gives the words of one entry of DESIGN_JSON
design_list = $(shell test -f $(DESIGN_JSON) && $(PYTHON) -c 'import json, sys; \
    value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
    items = value if isinstance(value, list) else [value]; \
    print(" ".join(item[sys.argv[3]] if sys.argv[3] else item for item in items))' \
    $(DESIGN_JSON) $(1) '$(2)')

# $(call once,NAME,VALUE) sets NAME to VALUE at its first use, then keeps it
once = $(eval $(1) := $(2))$($(1))

DESIGN_TOP       = $(call once,DESIGN_TOP,$(call design_list,top))
RTL_FILES        = $(call once,RTL_FILES,$(call design_list,files))
RTL_INCLUDE_DIRS = $(call once,RTL_INCLUDE_DIRS,$(call design_list,inc))
RTL_DEFINES      = $(call once,RTL_DEFINES,$(call design_list,defines))
DESIGN_CLOCKS    = $(call once,DESIGN_CLOCKS,$(call design_list,clocks,port))
DESIGN_RESETS    = $(call once,DESIGN_RESETS,$(call design_list,reset,port) $(call design_list,more_resets,port))
RTL_INCLUDES     = $(foreach directory,$(RTL_INCLUDE_DIRS),$(wildcard $(directory)/*))
SDC_FILES        = $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))$(LEVEL)_common*.sdc))

define require_design
	@test -f $(DESIGN_JSON) || { echo "missing $(DESIGN_JSON)"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no files"; exit 1; }
	@test "$(DESIGN_TOP)" = "$(LEVEL)" || { echo "$(DESIGN_JSON) names top '$(DESIGN_TOP)'"; exit 1; }
endef

# The 1 GHz grade's sign-off reads a copy of each design description whose
# clock period comes from the grade's limits, so that the bench runs at it.
GRADE_DESIGNS := $(foreach level,$(LEVELS),$(BUILD_DIR)/designs/$(level)_1ghz.json)

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

$(BUILD_DIR)/designs/%_1ghz.json: designs/%.json signoff/%_1ghz.limits.toml scripts/designs/grade_design.py
	@$(PYTHON) scripts/designs/grade_design.py $< --limits signoff/$*_1ghz.limits.toml --out $@

# ------------------------------------------------------------------------------
# Kit: approved cell list from the installed libraries
# ------------------------------------------------------------------------------

KIT_MACROS  := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32
KIT_SOURCES  = scripts/cells/kit_setup.py \
               $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/*.lib $(PLATFORM_DIR)/lib/NLDM/*.lib.gz \
                                 $(PLATFORM_DIR)/lef/*.lef $(PLATFORM_DIR)/gds/*.gds))
KIT_FILES   := $(addprefix $(KIT_DIR)/,approved.txt removed.tsv exempt.txt dont_use.txt cells.tsv \
                 slow_lib.txt typical_lib.txt fast_lib.txt cells_lef.txt report.txt)
KIT_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACRO_LIBS   = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_LEFS   = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: kit
kit: $(KIT_FILES)
	@cat $(KIT_DIR)/report.txt

$(BUILD_DIR)/kit.inputs: FORCE
	@test -d "$(PLATFORM_DIR)/lib/NLDM" || { echo "no ASAP7 platform at '$(PLATFORM_DIR)'"; exit 1; }
	$(call update_stamp,$(KIT_SOURCES),$(PLATFORM_DIR) $(KIT_MACROS))

# Several make runs of the tree may meet here, so the folder is written under
# a lock and replaced whole.
$(KIT_FILES) &: $(BUILD_DIR)/kit.inputs
	@echo "kit set-up from $(PLATFORM_DIR)"
	@exec 9> $(BUILD_DIR)/kit.lock; flock 9; \
	rm -rf $(KIT_DIR).tmp; \
	$(PYTHON) scripts/cells/kit_setup.py --platform $(PLATFORM_DIR) --out $(KIT_DIR).tmp --jobs 4 \
	    $(addprefix --macro ,$(KIT_MACROS)) > /dev/null; \
	rm -rf $(KIT_DIR); mv -T $(KIT_DIR).tmp $(KIT_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Flip-flops come from LVT and RVT, the logic from all three flavours.
SYNTH_VT        ?= LVT RVT SLVT
SYNTH_LIBS       = $$(grep -E '_($(subst $(space),|,$(strip $(SYNTH_VT))))_SS_' $(KIT_DIR)/slow_lib.txt)
SYNTH_LEFS       = $(KIT_TECH_LEF) $$(cat $(KIT_DIR)/cells_lef.txt) $(MACRO_LEFS)
SYNTH_SOURCES    = $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) $(SIGNOFF_SDC_DIR)/sdc.tcl \
                   $(SYNTH_SCRIPT) scripts/cells/*.py $(KIT_FILES) $(SYNTH_LIBS) $(MACRO_LIBS) \
                   $(KIT_TECH_LEF) $(MACRO_LEFS) $(BLOCK_LIBS)
SYNTH_SETTINGS   = $(LEVEL) $(DESIGN_TOP) vt=$(SYNTH_VT) blocks=$(BLOCKS) $(BLOCK_LIBS) resets=$(DESIGN_RESETS) \
                   defines=$(RTL_DEFINES) $(TOOL_VERSIONS)

SYNTH_ENV = SYNTH_TOP=$(LEVEL) SYNTH_THREADS=$(SYNTH_THREADS) \
            SYNTH_DONT_USE=$(KIT_DIR)/dont_use.txt \
            SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(BLOCK_LIBS)" \
            SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_FILES="$(RTL_FILES)" \
            SYNTH_INCLUDE_DIRS="$(RTL_INCLUDE_DIRS)" SYNTH_DEFINES="$(RTL_DEFINES)" \
            SYNTH_BLACKBOXES="$(BLOCKS)" SYNTH_RESETS="$(DESIGN_RESETS)" \
            SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR)

CELL_ARGS = --kit $(KIT_DIR) $(addprefix --block ,$(BLOCKS))

# $(call synthesize,PREFIX,PARAMETERS) writes PREFIX.v with its log, report,
# stages (for the equivalence check) and tool reports. The netlist is moved
# in last, and only once it holds approved cells alone within the SLVT share.
# Other make runs of the tree may synthesize the same level at once, so each
# works in a folder of its own.
define synthesize
	$(require_design)
	@test -f $(SDC_FILE) || { echo "missing $(SDC_FILE)"; exit 1; }
	@rm -rf $(1).$$PPID.tmp && mkdir -p $(1).$$PPID.tmp
	@echo "synthesis of $(LEVEL) $(2)"
	@$(SYNTH_ENV) SYNTH_OUT=$(1).$$PPID.tmp SYNTH_NETLIST=$(1).$$PPID.tmp/netlist.v SYNTH_PARAMETERS="$(2)" \
	    $(SYNTH_RUN) > $(1).$$PPID.tmp/synth.log 2>&1 || { tail -n 30 $(1).$$PPID.tmp/synth.log; exit 1; }
	@if grep -E '$(SYNTH_LOG_FAILURES)' $(1).$$PPID.tmp/synth.log; then \
	    echo "synthesis of $(LEVEL) read its constraints only in part"; exit 1; fi
	@{ echo "Synthesis of $(LEVEL) $(2)"; echo; \
	   cat $(1).$$PPID.tmp/summary.txt; echo; \
	   $(PYTHON) scripts/cells/cell_stats.py $(CELL_ARGS) $(1).$$PPID.tmp/netlist.v | grep -v '^FILE'; echo; \
	   $(PYTHON) scripts/cells/check_cells.py $(CELL_ARGS) --limit 20 $(1).$$PPID.tmp/netlist.v | grep -v '^FILE'; echo; \
	   $(PYTHON) scripts/cells/slvt_share.py $(CELL_ARGS) $(1).$$PPID.tmp/netlist.v | grep -v '^FILE'; \
	 } > $(1).$$PPID.tmp/report.txt || { cat $(1).$$PPID.tmp/report.txt; exit 1; }
	@rm -rf $(1).stages $(1).details
	@mv $(1).$$PPID.tmp/stages $(1).stages
	@mv $(1).$$PPID.tmp/synth.log $(1).log
	@mv $(1).$$PPID.tmp/report.txt $(1).report.txt
	@mv $(1).$$PPID.tmp/netlist.v $(1).v
	@mv $(1).$$PPID.tmp $(1).details
	@grep -E '^(SYNTH_WORST_SLACK_PS|CELLS|FLIP_FLOPS|CELL_AREA_UM2|MACROS|SLVT_SHARE_PCT|CELL_CHECK) ' $(1).report.txt | awk '!seen[$$0]++'
endef

.PHONY: synth synth-all
synth: $(OUT_DIR)/1_synth.v $(OUT_DIR)/1_synth.sdc

synth-all:
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory synth LEVEL=$(level) &&) true

$(OUT_DIR)/1_synth.inputs: $(KIT_FILES) $(BLOCK_LIBS) FORCE
	$(require_design)
	$(call update_stamp,$(SYNTH_SOURCES),$(SYNTH_SETTINGS))

$(OUT_DIR)/1_synth.v: $(OUT_DIR)/1_synth.inputs
	$(call synthesize,$(OUT_DIR)/1_synth,)

# The record of the constraints, with the files that they source written in
define FLATTEN_SDC
import pathlib, re, sys
pattern = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$$")
def expand(path):
    text = []
    for line in path.read_text().splitlines(keepends=True):
        match = pattern.match(line)
        text.append(expand(path.parent / match.group(1)) if match else line)
    return "".join(text)
sys.stdout.write(expand(pathlib.Path(sys.argv[1])))
endef
export FLATTEN_SDC

$(OUT_DIR)/1_synth.sdc: $(OUT_DIR)/1_synth.inputs
	@$(PYTHON) -c "$$FLATTEN_SDC" $(SDC_FILE) > $@

# ------------------------------------------------------------------------------
# Sketch rows: sfr_pipe at ROWS = 3, 4 and 5
# ------------------------------------------------------------------------------

ROWS_CHOICES := 3 4 5
ROWS_DIR      = $(OUT_DIR)/1_synth.rows

.PHONY: count-rows rows-table
count-rows:
	@$(MAKE) --no-print-directory LEVEL=sfr_pipe rows-table

ifeq ($(LEVEL),sfr_pipe)
rows-table: $(foreach rows,$(ROWS_CHOICES),$(ROWS_DIR)/rows$(rows).v)
	@{ printf '%-5s %8s %8s %10s %8s %11s %11s %9s %9s\n' \
	       ROWS cells flops cell_um2 macros macro_um2 total_um2 slvt_pct slack_ps; \
	   for rows in $(ROWS_CHOICES); do \
	       report=$(ROWS_DIR)/rows$$rows.report.txt; \
	       value() { awk -v key=$$1 '$$1 == key { print $$2; exit }' $$report; }; \
	       total=$$(awk -v a=$$(value CELL_AREA_UM2) -v b=$$(value MACRO_AREA_UM2) 'BEGIN { printf "%.1f", a + b }'); \
	       printf '%-5s %8s %8s %10s %8s %11s %11s %9s %9s\n' $$rows $$(value CELLS) $$(value FLIP_FLOPS) \
	           $$(value CELL_AREA_UM2) $$(value MACROS) $$(value MACRO_AREA_UM2) $$total \
	           $$(value SLVT_SHARE_PCT) $$(value SYNTH_WORST_SLACK_PS); \
	   done; } | tee $(ROWS_DIR)/table.txt

.PRECIOUS: $(ROWS_DIR)/rows%.inputs
$(ROWS_DIR)/rows%.inputs: $(KIT_FILES) FORCE
	$(require_design)
	$(call update_stamp,$(SYNTH_SOURCES),$(SYNTH_SETTINGS) ROWS=$*)

$(ROWS_DIR)/rows%.v: $(ROWS_DIR)/rows%.inputs
	$(call synthesize,$(ROWS_DIR)/rows$*,ROWS=$*)
endif

# ------------------------------------------------------------------------------
# Approved cell list and SLVT share at every checkpoint
# ------------------------------------------------------------------------------

CHECKPOINTS = $(sort $(wildcard $(OUT_DIR)/[0-9]*.v $(OUT_DIR)/[0-9]*.def \
                                $(OUT_DIR)/[0-9]*.def.gz $(OUT_DIR)/[0-9]*.odb))
CELLS_DIR   = $(BUILD_DIR)/cells/$(LEVEL)

.PHONY: check-cells
check-cells: $(KIT_FILES)
	@test -n "$(CHECKPOINTS)" || { echo "no checkpoint under $(OUT_DIR)"; exit 1; }
	@mkdir -p $(CELLS_DIR)
	@failed=0; \
	printf '%-32s %10s %9s %10s\n' checkpoint instances off_list slvt_pct > $(CELLS_DIR)/summary.txt; \
	for checkpoint in $(CHECKPOINTS); do \
	    name=$$(basename $$checkpoint); \
	    source=$$checkpoint; \
	    if [[ $$name == *.odb ]]; then \
	        source=$(CELLS_DIR)/$${name%.odb}.masters.tsv; \
	        rm -f $$source; \
	        CELLS_DB=$$checkpoint CELLS_OUT=$$source $(PNR_SCRIPT) scripts/cells/odb_masters.tcl \
	            > $(CELLS_DIR)/$$name.dump.log 2>&1 || true; \
	    fi; \
	    $(PYTHON) scripts/cells/check_cells.py $(CELL_ARGS) $$source > $(CELLS_DIR)/$$name.cells.txt 2>&1 \
	        || failed=1; \
	    $(PYTHON) scripts/cells/slvt_share.py $(CELL_ARGS) $$source > $(CELLS_DIR)/$$name.slvt.txt 2>&1 \
	        || failed=1; \
	    printf '%-32s %10s %9s %10s\n' $$name \
	        "$$(awk '$$1 == "INSTANCES" { print $$2 }' $(CELLS_DIR)/$$name.cells.txt)" \
	        "$$(awk '$$1 == "OFF_LIST_COUNT" { print $$2 }' $(CELLS_DIR)/$$name.cells.txt)" \
	        "$$(awk '$$1 == "SLVT_SHARE_PCT" { print $$2 }' $(CELLS_DIR)/$$name.slvt.txt)" \
	        >> $(CELLS_DIR)/summary.txt; \
	    grep -h '^OFF_LIST_MASTER\|ERROR\|^check_cells\|^slvt_share' \
	        $(CELLS_DIR)/$$name.cells.txt $(CELLS_DIR)/$$name.slvt.txt || true; \
	done; \
	cat $(CELLS_DIR)/summary.txt; \
	if (( failed )); then echo "CHECK_CELLS FAIL $(LEVEL)"; exit 1; fi; \
	echo "CHECK_CELLS PASS $(LEVEL)"

# Each check must fail on its bad inputs, with exactly the expected findings.
CELL_CASES := tests/cases/cells
TEST_DIR   := $(BUILD_DIR)/cells/test

.PHONY: test-cells
test-cells: $(KIT_FILES)
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)
	@CELLS_LEFS="$(KIT_TECH_LEF) $$(cat $(KIT_DIR)/cells_lef.txt)" CELLS_DEF=$(CELL_CASES)/off_list.def \
	    CELLS_DB=$(TEST_DIR)/off_list.odb $(PNR_SCRIPT) scripts/cells/odb_from_def.tcl > $(TEST_DIR)/odb.log 2>&1
	@CELLS_DB=$(TEST_DIR)/off_list.odb CELLS_OUT=$(TEST_DIR)/off_list.masters.tsv \
	    $(PNR_SCRIPT) scripts/cells/odb_masters.tcl > $(TEST_DIR)/dump.log 2>&1
	@expect_fail() { \
	    local name=$$1 expected=$$2; shift 2; \
	    if "$$@" > $(TEST_DIR)/$$name.txt 2>&1; then echo "$$name: passed a bad input"; return 1; fi; \
	    grep -E '^(OFF_LIST_MASTER|SLVT_SHARE_PCT) ' $(TEST_DIR)/$$name.txt > $(TEST_DIR)/$$name.found || true; \
	    diff -u $$expected $(TEST_DIR)/$$name.found || { echo "$$name: unexpected findings"; return 1; }; \
	    echo "$$name: fails as expected"; \
	}; \
	expect_fail netlist $(CELL_CASES)/off_list_netlist.expected \
	    $(PYTHON) scripts/cells/check_cells.py --kit $(KIT_DIR) $(CELL_CASES)/off_list_netlist.v; \
	expect_fail def $(CELL_CASES)/off_list_def.expected \
	    $(PYTHON) scripts/cells/check_cells.py --kit $(KIT_DIR) $(CELL_CASES)/off_list.def; \
	expect_fail odb $(CELL_CASES)/off_list_def.expected \
	    $(PYTHON) scripts/cells/check_cells.py --kit $(KIT_DIR) $(TEST_DIR)/off_list.masters.tsv; \
	expect_fail slvt $(CELL_CASES)/slvt_heavy.expected \
	    $(PYTHON) scripts/cells/slvt_share.py --kit $(KIT_DIR) $(CELL_CASES)/slvt_heavy.v

# ------------------------------------------------------------------------------
# Corner order of timing views
# ------------------------------------------------------------------------------

# A small view set passes, and the same set fails with the slow
# clock-to-output in its fast view, or with a view cut off.
VIEW_CASES := tests/cases/views

.PHONY: test-views
test-views:
	@mkdir -p $(BUILD_DIR)/views_test
	@$(PYTHON) scripts/handoff/check_views.py $(VIEW_CASES) block > $(BUILD_DIR)/views_test/good.txt \
	    || { cat $(BUILD_DIR)/views_test/good.txt; echo "good views: failed"; exit 1; }
	@echo "good views: pass"
	@for case in slow_in_fast:"out of corner order" broken:"is not closed"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if $(PYTHON) scripts/handoff/check_views.py $(VIEW_CASES)/$$name block > $(BUILD_DIR)/views_test/$$name.txt; then \
	        echo "$$name: passed a bad input"; exit 1; fi; \
	    grep -qF "$$expected" $(BUILD_DIR)/views_test/$$name.txt || { echo "$$name: no '$$expected'"; exit 1; }; \
	    echo "$$name: fails as expected"; \
	done

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ------------------------------------------------------------------------------

EQ_NETLIST  ?= $(OUT_DIR)/1_synth.v
EQ_STAGES   ?= $(OUT_DIR)/1_synth.stages
EQ_DIR       = $(BUILD_DIR)/eq/$(LEVEL)/$(basename $(notdir $(EQ_NETLIST)))
EQ_WALL_S   ?= 3600
EQ_SOURCES   = $(EQ_NETLIST) $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDES) $(EQUIV_SCRIPT) tools/strip_ports.py \
               $(SYNTH_LIBS) $(MACRO_LIBS) $$(find $(EQ_STAGES) -type f 2>/dev/null | sort)

EQ_ENV = EQ_DIR=$(EQ_DIR) EQ_TOP=$(LEVEL) EQ_NETLIST=$(EQ_NETLIST) EQ_STAGES=$(EQ_STAGES) \
         EQ_FILES="$(RTL_FILES)" EQ_INCLUDE_DIRS="$(RTL_INCLUDE_DIRS)" EQ_DEFINES="$(RTL_DEFINES)" \
         EQ_BLACKBOXES="$(BLOCKS)" EQ_LIBS="$(SYNTH_LIBS)" EQ_MACRO_LIBS="$(MACRO_LIBS)" \
         EQ_CLOCKS="$(DESIGN_CLOCKS)" EQ_SCAN_ENABLE=scan_en EQ_SCAN_OUTPUTS=scan_out \
         EQ_REMOVE_CELLS="$$(tr '\n' ' ' < $(KIT_DIR)/exempt.txt)" \
         EQ_THREADS=$(EQUIV_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
         SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) EQUIV_TOOL=$(EQUIV_TOOL)

.PHONY: eq
eq: $(EQ_DIR).pass
	@cat $<

$(EQ_DIR).inputs: $(EQ_NETLIST) $(KIT_FILES) FORCE
	$(require_design)
	$(call update_stamp,$(EQ_SOURCES),$(LEVEL) blocks=$(BLOCKS) clocks=$(DESIGN_CLOCKS) $(EQ_WALL_S) $(TOOL_VERSIONS))

# Only an exit of 0 from the checker passes; a pass file is written for no
# other outcome.
$(EQ_DIR).pass: $(EQ_DIR).inputs
	@rm -f $@
	@echo "equivalence of $(EQ_NETLIST) with the RTL of $(LEVEL)"
	@$(EQ_ENV) $(EQUIV_RUN) > $(EQ_DIR).log 2>&1 || { cat $(EQ_DIR).log; exit 1; }
	@cp $(EQ_DIR)/verdict.txt $@

# The job must prove the synthesized counter and refuse it with one gate
# changed, by the checker's exit codes 0 and 1.
EQ_TEST_DIR := $(BUILD_DIR)/eq/test

.PHONY: test-eq
test-eq: $(KIT_FILES)
	@rm -rf $(EQ_TEST_DIR) && mkdir -p $(EQ_TEST_DIR)
	@for netlist in good bad; do \
	    status=0; \
	    EQ_DIR=$(EQ_TEST_DIR)/$$netlist EQ_TOP=equiv_counter \
	    EQ_NETLIST=$(CELL_CASES)/equiv_counter_$$netlist.v EQ_STAGES= \
	    EQ_FILES=$(CELL_CASES)/equiv_counter.sv EQ_LIBS="$(SYNTH_LIBS)" EQ_MACRO_LIBS= \
	    EQ_CLOCKS=clk EQ_SCAN=0 EQ_THREADS=$(EQUIV_THREADS) EQ_WALL_S=300 \
	    SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	    $(EQUIV_RUN) > $(EQ_TEST_DIR)/$$netlist.log 2>&1 || status=$$?; \
	    expected=$$([[ $$netlist == good ]] && echo 0 || echo 1); \
	    if [[ $$status != $$expected ]]; then \
	        tail -n 5 $(EQ_TEST_DIR)/$$netlist.log; \
	        echo "$$netlist netlist: exit $$status, expected $$expected"; exit 1; \
	    fi; \
	    echo "$$netlist netlist: exit $$status as expected"; \
	done

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

-include flow/stages.mk
-include scripts/signoff/signoff.mk
-include flow/handoff.mk
-include flow/eco.mk
-include scripts/mutants/mutants.mk
-include scripts/bench/bench.mk
-include scripts/release/release.mk

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	scripts/ci/landing_checks.sh

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make kit                      approved cell list and library lists in $(KIT_DIR)"
	@echo "make synth LEVEL=L            synthesis of L into $(BUILD_DIR)/L/1_synth.v"
	@echo "make synth-all                synthesis of $(LEVELS)"
	@echo "make count-rows               sfr_pipe at ROWS = $(ROWS_CHOICES)"
	@echo "make check-cells LEVEL=L      approved list and SLVT share at every checkpoint of L"
	@echo "make test-cells               the cell checks on their bad inputs"
	@echo "make test-eq                  the equivalence job on a good and a bad netlist"
	@echo "make test-views               the view corner-order check on good and bad views"
	@echo "make prove-mutants            proofs of the surviving mutants listed as equivalent"
	@echo "make bench-fault              release 2.0's testbench failing its two 1.0 ns runs, and tb/ passing them"
	@echo "make bench-probe              tb/ on the RTL over wide seed ranges at both periods"
	@echo "make compare-layouts OTHER=D  final layouts of both levels against those of build folder D"
	@echo "make test-compare-layouts     the layout comparison on small good and bad builds"
	@echo "make eq LEVEL=L [EQ_NETLIST=F] equivalence of a netlist of L with the RTL"
	@echo "make ci                       the checks run on every landing"
	@echo "make final LEVEL=L            layout of L to its final database and GDS"
	@echo "make views LEVEL=sfr_pipe     partition abstract, timing views and hand-off views"
	@echo "make signoff [SIGNOFF_FLAGS=] both levels to GDS, the sign-off command and the project's checks"
	@echo "make sram-paths LEVEL=L       setup and hold slack into and out of the SRAMs of L's final database"
	@echo "make signoff-paths            worst path of each level, mode and flat run, for the run record"
	@echo "make handoff                  hand-off package of both levels in $(BUILD_DIR)/handoff"
	@echo "make cell-list-result         the cell-list result document from the cell checks"
	@echo "make eco LEVEL=L              a timing ECO round on the routed database of L"
	@echo "make eco-tree ECO=NAME         copy of the sources with eco/NAME's patches applied"
	@echo "make eco-synth ECO=NAME LEVEL=L  synthesis of the copy and the registers whose next state changed"
	@echo "make eco-spare ECO=NAME LEVEL=L  a functional ECO round on the spare cells of L, in build/eco/NAME/L"
	@echo "make eco-paths ECO=NAME LEVEL=L  worst setup and hold path through each net of the round"
	@echo "make eco-picture ECO=NAME LEVEL=L  pictures of the round's nets and of the routed level"
	@echo "make eco-before ECO=NAME       the revision's new tests on the frozen RTL and netlists, where each must fail"
	@echo "make test-eco                 the edit check on a good and a bad edit list"
	@echo "LEVEL is one of $(LEVELS); tools/README.rst names the tool of each step."
