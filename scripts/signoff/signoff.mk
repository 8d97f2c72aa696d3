# =============================================================================
# signoff.mk   Full sign-off run and the project's own checks
# =============================================================================

SIGNOFF         ?= signoff
SIGNOFF_WORK    ?= $(BUILD_DIR)/checks
SIGNOFF_STAGE   ?= 6_final
SIGNOFF_OUT     ?= $(BUILD_DIR)/signoff
SIGNOFF_JOBS    ?= 4
SIGNOFF_FLAGS   ?=
SIGNOFF_THREADS ?= 2
SIGNOFF_TIMEOUT ?= 3600
SIGNOFF_SCRIPTS := scripts/signoff
SIGNOFF_PYTHON   = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
SIGNOFF_LOGS     = $(SIGNOFF_WORK)/logs

# A metal revision (flow/eco.mk) that the checks read in place of the frozen
# layouts, with its patched design descriptions and synthesis. make signoff
# names the release's revision, RELEASE_ECO, which is empty for a base
# layout. Release 1.2's revision, rev01, is part of the sources since 2.0.
RELEASE_ECO         ?=
SIGNOFF_ECO         ?=
LAYOUT_DIR_sfr_pipe  = $(if $(SIGNOFF_ECO),$(BUILD_DIR)/eco/$(SIGNOFF_ECO)/sfr_pipe,$(BUILD_DIR)/sfr_pipe)
LAYOUT_DIR_sfr_top   = $(if $(SIGNOFF_ECO),$(BUILD_DIR)/eco/$(SIGNOFF_ECO)/sfr_top,$(BUILD_DIR)/sfr_top)
SIGNOFF_DESIGNS      = $(if $(SIGNOFF_ECO),$(BUILD_DIR)/eco/$(SIGNOFF_ECO)/src/designs,designs)
SIGNOFF_CELLS        = $(BUILD_DIR)/cells$(if $(SIGNOFF_ECO),/eco_$(SIGNOFF_ECO))

# The simulator's command lines come from tools/tools.mk: SIM_RUN compiles
# and runs the files of a -f list, SIM_GATE_FLAGS suits it to kit netlists.
SIGNOFF_SIM      = $(SIM_RUN)
SIGNOFF_GATE_SIM = $(SIM_RUN) $(SIM_GATE_FLAGS)

SIGNOFF_MODELS       = $(SIGNOFF_WORK)/cells_sim.v
SIGNOFF_MACRO_MODELS = $(sort $(wildcard rtl/macros/*.sv))
PARTITION_COPIES    := u_pipe0 u_pipe1 u_pipe2 u_pipe3
FLAT_SPEF_sfr_pipe  ?= $(wildcard $(LAYOUT_DIR_sfr_pipe)/$(SIGNOFF_STAGE).spef)
FLAT_SPEF_sfr_top   ?= $(wildcard $(LAYOUT_DIR_sfr_top)/$(SIGNOFF_STAGE).spef)
SIGNOFF_CASES       := tests/cases/signoff

stage_netlist = $(SIGNOFF_WORK)/netlist/$(1)_$(SIGNOFF_STAGE).v

# The partition's port groups whose flat slack the run reports
FLAT_PORT_GROUPS := desc_valid desc_data* desc_ready rst_n cand_credit thresh_rank* epoch_start cfg_valid cfg_write \
                    cfg_addr* cfg_wdata* cand_valid cand_data* cfg_rvalid cfg_rdata* scan_in* scan_out*

# -----------------------------------------------------------------------------
# Shared steps
# -----------------------------------------------------------------------------

# $(call write_netlist,LEVEL,CHECK) writes the stage's netlist of a level,
# without fill, decap and tap cells, or prints the check's failure.
define write_netlist
{ mkdir -p $(SIGNOFF_WORK)/netlist && rm -f $(SIGNOFF_WORK)/netlist/$(1).log && \
NETLIST_DB=$(LAYOUT_DIR_$(1))/$(SIGNOFF_STAGE).odb NETLIST_OUT=$(call stage_netlist,$(1)) \
    NETLIST_EXEMPT=$(KIT_DIR)/exempt.txt timeout $(SIGNOFF_TIMEOUT) $(PNR_SCRIPT) $(SIGNOFF_SCRIPTS)/netlist.tcl \
    > $(SIGNOFF_WORK)/netlist/$(1).log 2>&1 \
    || { tail -n 3 $(SIGNOFF_WORK)/netlist/$(1).log; \
         echo "$(2) FAIL cannot run: no netlist of $(LAYOUT_DIR_$(1))/$(SIGNOFF_STAGE).odb"; false; }; }
endef

define write_models
{ $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(SIGNOFF_MODELS) \
    || { echo "$(1) FAIL cannot run: no cell models"; false; }; }
endef

define require_simulator
{ test -n "$(strip $(SIM_RUN))" || { echo "$(1) FAIL cannot run: tools/tools.mk sets no SIM_RUN"; false; }; }
endef

# A parasitics file older than its database belongs to an earlier layout, or
# the flow is writing the level again, and its net names may not match.
define fresh_parasitics
{ test -z "$(FLAT_SPEF_$(1))" || test ! $(LAYOUT_DIR_$(1))/$(SIGNOFF_STAGE).odb -nt $(FLAT_SPEF_$(1)) \
    || { echo "FLAT_TIMING FAIL cannot run: $(FLAT_SPEF_$(1)) is older than its database"; false; }; }
endef

# $(call flat_run,MODE,CORNER) times both levels flat in one session.
define flat_run
{ FLAT_TOP=sfr_top FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(SIGNOFF_WORK)/flat/$(1)_$(2) \
    FLAT_SDC=constraints/sfr_top_$(1).sdc FLAT_THREADS=$(SIGNOFF_THREADS) FLAT_LIB_LIST=$(KIT_DIR)/$(2)_lib.txt \
    FLAT_MACRO_LIBS="$(MACRO_LIBS)" FLAT_NETLISTS="$(call stage_netlist,sfr_top) $(call stage_netlist,sfr_pipe)" \
    FLAT_TOP_SPEF="$(FLAT_SPEF_sfr_top)" FLAT_BLOCK_SPEF="$(FLAT_SPEF_sfr_pipe)" \
    FLAT_BLOCK_INSTANCES="$(PARTITION_COPIES)" FLAT_CLOCK=clk FLAT_PORT_GROUPS="$(FLAT_PORT_GROUPS)" \
    timeout $(SIGNOFF_TIMEOUT) $(PNR) $(SIGNOFF_SCRIPTS)/flat_sta.tcl > $(SIGNOFF_WORK)/flat/$(1)_$(2).log 2>&1 \
    || tail -n 5 $(SIGNOFF_WORK)/flat/$(1)_$(2).log; }
endef

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

.PHONY: signoff-scan
signoff-scan: $(KIT_FILES)
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/scan.log
	@{ { $(call require_simulator,SCAN_SHIFT) && \
	     $(call write_models,SCAN_SHIFT) && \
	     $(call write_netlist,sfr_pipe,SCAN_SHIFT) && \
	     $(call write_netlist,sfr_top,SCAN_SHIFT); } || exit 1; \
	   status=0; \
	   $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/scan_shift.py --level sfr_pipe --design $(SIGNOFF_DESIGNS)/sfr_pipe.json \
	       --chains $(LAYOUT_DIR_sfr_pipe)/scan_chains.txt --netlist $(call stage_netlist,sfr_pipe) \
	       --library $(SIGNOFF_MODELS) $(addprefix --library ,$(SIGNOFF_MACRO_MODELS)) --hold scan_en=1 \
	       --sim "$(SIGNOFF_GATE_SIM)" --work $(SIGNOFF_WORK)/scan/sfr_pipe --timeout $(SIGNOFF_TIMEOUT) || status=1; \
	   $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/scan_shift.py --level sfr_top --design $(SIGNOFF_DESIGNS)/sfr_top.json \
	       --chains $(LAYOUT_DIR_sfr_top)/scan_chains.txt \
	       --netlist $(call stage_netlist,sfr_top) --netlist $(call stage_netlist,sfr_pipe) \
	       --library $(SIGNOFF_MODELS) $(addprefix --library ,$(SIGNOFF_MACRO_MODELS)) \
	       --hold scan_en=1 --hold test_mode=1 \
	       --sim "$(SIGNOFF_GATE_SIM)" --work $(SIGNOFF_WORK)/scan/sfr_top --timeout $(SIGNOFF_TIMEOUT) || status=1; \
	   exit $$status; } 2>&1 | tee $(SIGNOFF_LOGS)/scan.log

# -----------------------------------------------------------------------------
# Four-state run after reset
# -----------------------------------------------------------------------------

# The RTL, the synthesized netlists and the stage's netlists, each with both
# levels.
.PHONY: signoff-xcheck
signoff-xcheck: $(KIT_FILES)
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/xcheck.log
	@{ { $(call require_simulator,XCHECK) && $(call write_models,XCHECK); } || exit 1; \
	   status=0; \
	   $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/xcheck.py --name rtl --design $(SIGNOFF_DESIGNS)/sfr_top.json \
	       $(addprefix --library ,$(SIGNOFF_MACRO_MODELS)) \
	       --sim "$(SIGNOFF_SIM)" --work $(SIGNOFF_WORK)/xcheck/rtl --timeout $(SIGNOFF_TIMEOUT) || status=1; \
	   $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/xcheck.py --name synth --design $(SIGNOFF_DESIGNS)/sfr_top.json \
	       --netlist $(LAYOUT_DIR_sfr_top)/1_synth.v --netlist $(LAYOUT_DIR_sfr_pipe)/1_synth.v \
	       --library $(SIGNOFF_MODELS) $(addprefix --library ,$(SIGNOFF_MACRO_MODELS)) \
	       --sim "$(SIGNOFF_GATE_SIM)" --work $(SIGNOFF_WORK)/xcheck/synth --timeout $(SIGNOFF_TIMEOUT) || status=1; \
	   { $(call write_netlist,sfr_pipe,XCHECK) && $(call write_netlist,sfr_top,XCHECK) && \
	     $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/xcheck.py --name $(SIGNOFF_STAGE) --design $(SIGNOFF_DESIGNS)/sfr_top.json \
	         --netlist $(call stage_netlist,sfr_top) --netlist $(call stage_netlist,sfr_pipe) \
	         --library $(SIGNOFF_MODELS) $(addprefix --library ,$(SIGNOFF_MACRO_MODELS)) \
	         --sim "$(SIGNOFF_GATE_SIM)" --work $(SIGNOFF_WORK)/xcheck/$(SIGNOFF_STAGE) \
	         --timeout $(SIGNOFF_TIMEOUT); } || status=1; \
	   exit $$status; } 2>&1 | tee $(SIGNOFF_LOGS)/xcheck.log

# -----------------------------------------------------------------------------
# Flat timing, clock insertion and skew
# -----------------------------------------------------------------------------

# The functional mode is timed at both speed grades (func_1ghz and func).
FLAT_RUNS  := func_1ghz:slow func_1ghz:fast func:slow func:fast shift:slow shift:fast
CLOCK_MODE := func_1ghz

# The partition's port budgets allow this offset between a partition's mean
# clock arrival and its strip's or the top's, and the top's hold margin this
# offset between the top's mean and the mean over every register, which
# flat timing counts port budgets from (specification, section 10).
CLOCK_OFFSET_ALLOWANCE_PS     := 12
REFERENCE_OFFSET_ALLOWANCE_PS := 8

.PHONY: signoff-timing
signoff-timing: $(KIT_FILES)
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_WORK)/flat
	@rm -f $(SIGNOFF_LOGS)/timing.log $(SIGNOFF_LOGS)/clock.log $(SIGNOFF_WORK)/flat/*
	@{ $(call write_netlist,sfr_pipe,FLAT_TIMING) && $(call write_netlist,sfr_top,FLAT_TIMING) && \
	   $(call fresh_parasitics,sfr_pipe) && $(call fresh_parasitics,sfr_top) && \
	   { $(foreach run,$(FLAT_RUNS),$(call flat_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))); ) \
	     true; } && \
	   $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/flat_timing.py \
	       $(foreach run,$(FLAT_RUNS),--run $(run):$(SIGNOFF_WORK)/flat/$(subst :,_,$(run))); \
	 } 2>&1 | tee $(SIGNOFF_LOGS)/timing.log || status=1; \
	$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/clock_tree.py \
	    --run slow:$(SIGNOFF_WORK)/flat/$(CLOCK_MODE)_slow --run fast:$(SIGNOFF_WORK)/flat/$(CLOCK_MODE)_fast \
	    2>&1 | tee $(SIGNOFF_LOGS)/clock.log || status=1; \
	$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/clock_offsets.py --out $(SIGNOFF_WORK)/flat/clock_offsets.tsv \
	    --allowance-ps $(CLOCK_OFFSET_ALLOWANCE_PS) --reference-allowance-ps $(REFERENCE_OFFSET_ALLOWANCE_PS) \
	    $(foreach run,$(FLAT_RUNS),--run $(run):$(SIGNOFF_WORK)/flat/$(subst :,_,$(run))) \
	    2>&1 | tee $(SIGNOFF_LOGS)/clock_offsets.log || status=1; \
	exit $${status:-0}

# -----------------------------------------------------------------------------
# Utilization and channels
# -----------------------------------------------------------------------------

# The specification measures utilization after placement, with the scan
# flip-flops in; the routed figure is printed beside it.
UTILIZATION_STAGE ?= 3_place

.PHONY: signoff-floorplan
signoff-floorplan: $(KIT_FILES)
	@mkdir -p $(SIGNOFF_LOGS) $(SIGNOFF_WORK)/layout && rm -f $(SIGNOFF_LOGS)/floorplan.log
	@{ for view in sfr_pipe:$(UTILIZATION_STAGE):$(BUILD_DIR)/sfr_pipe sfr_pipe:$(SIGNOFF_STAGE):$(LAYOUT_DIR_sfr_pipe) \
	               sfr_top:$(SIGNOFF_STAGE):$(LAYOUT_DIR_sfr_top); do \
	       level=$${view%%:*}; stage=$${view#*:}; folder=$${stage#*:}; stage=$${stage%%:*}; \
	       rm -f $(SIGNOFF_WORK)/layout/$${level}_$$stage.tsv; \
	       LAYOUT_DB=$$folder/$$stage.odb LAYOUT_OUT=$(SIGNOFF_WORK)/layout/$${level}_$$stage.tsv \
	           timeout $(SIGNOFF_TIMEOUT) $(PNR_SCRIPT) $(SIGNOFF_SCRIPTS)/layout_figures.tcl \
	           > $(SIGNOFF_WORK)/layout/$${level}_$$stage.log 2>&1 || tail -n 3 $(SIGNOFF_WORK)/layout/$${level}_$$stage.log; \
	   done; \
	   $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/floorplan.py \
	       --partition $(SIGNOFF_WORK)/layout/sfr_pipe_$(UTILIZATION_STAGE).tsv \
	       --routed $(SIGNOFF_WORK)/layout/sfr_pipe_$(SIGNOFF_STAGE).tsv \
	       --top $(SIGNOFF_WORK)/layout/sfr_top_$(SIGNOFF_STAGE).tsv --report $(SIGNOFF_OUT)/sfr_pipe/report.json; \
	 } 2>&1 | tee $(SIGNOFF_LOGS)/floorplan.log

# -----------------------------------------------------------------------------
# IR drop over both levels, approved cells and SLVT share
# -----------------------------------------------------------------------------

# The drops of each grade's runs, whose power follows its clock
IR_PAIRS := sfr_pipe_1ghz:sfr_top_1ghz sfr_pipe:sfr_top

.PHONY: signoff-ir signoff-cells
signoff-ir:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/ir.log
	@{ status=0; \
	   for pair in $(IR_PAIRS); do \
	       echo "runs $${pair%%:*} and $${pair##*:}"; \
	       $(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/ir_split.py --partition $(SIGNOFF_OUT)/$${pair%%:*}/report.json \
	           --top $(SIGNOFF_OUT)/$${pair##*:}/report.json || status=1; \
	   done; \
	   exit $$status; } 2>&1 | tee $(SIGNOFF_LOGS)/ir.log

# Every checkpoint of each level, the final netlist among them
signoff-cells:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/cells.log
	@{ status=0; \
	   for level in $(LEVELS); do \
	       $(MAKE) --no-print-directory check-cells LEVEL=$$level OUT_DIR=$$(case $$level in \
	           sfr_pipe) echo $(LAYOUT_DIR_sfr_pipe);; *) echo $(LAYOUT_DIR_sfr_top);; esac) \
	           CELLS_DIR=$(SIGNOFF_CELLS)/$$level || status=1; \
	       awk -v level=$$level '$$1 == "$(SIGNOFF_STAGE).odb" { \
	           print "FIGURE off_list_cells_" level, $$3; print "FIGURE slvt_share_pct_" level, $$4; found = 1 } \
	           END { if (!found) { print "CHECK_CELLS FAIL " level ": no $(SIGNOFF_STAGE).odb among the checkpoints"; exit 1 } }' \
	           $(SIGNOFF_CELLS)/$$level/summary.txt || status=1; \
	   done; \
	   exit $$status; } 2>&1 | tee $(SIGNOFF_LOGS)/cells.log

# -----------------------------------------------------------------------------
# All checks, and the full run
# -----------------------------------------------------------------------------

SIGNOFF_CHECKS := scan xcheck timing clock clock_offsets floorplan ir cells
SIGNOFF_TARGETS := signoff-scan signoff-xcheck signoff-timing signoff-floorplan signoff-ir signoff-cells

define signoff_summary
$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/summary.py $(foreach config,$(SIGNOFF_CONFIGS),--report $(config)=$(SIGNOFF_OUT)/$(config)/report.json) \
    --log flow=$(SIGNOFF_LOGS)/flow.log $(foreach check,$(SIGNOFF_CHECKS),--log $(check)=$(SIGNOFF_LOGS)/$(check).log)
endef

# Each check runs whatever the others gave, so that one run lists every miss.
.PHONY: signoff-scripts
signoff-scripts:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(foreach check,$(SIGNOFF_CHECKS),$(SIGNOFF_LOGS)/$(check).log)
	@status=0; \
	for target in $(SIGNOFF_TARGETS); do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Every level is built to GDS, its release's metal revision applied, signed
# off whole at both speed grades, the partition first, and checked by the
# project's scripts. The run goes on past a failure so that it lists every
# miss.
SIGNOFF_CONFIGS := sfr_pipe sfr_pipe_1ghz sfr_top sfr_top_1ghz

.PHONY: signoff
signoff: SIGNOFF_ECO = $(RELEASE_ECO)
signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.log
	@for level in $(LEVELS); do \
	    echo "=== final layout of $$level"; \
	    if $(MAKE) --no-print-directory final LEVEL=$$level; then \
	        echo "FLOW PASS $$level built to $(BUILD_DIR)/$$level/6_final.gds" >> $(SIGNOFF_LOGS)/flow.log; \
	    else \
	        echo "FLOW FAIL $$level did not reach GDS" >> $(SIGNOFF_LOGS)/flow.log; \
	    fi; \
	done
	@for level in $(if $(SIGNOFF_ECO),$(LEVELS)); do \
	    echo "=== metal revision $(SIGNOFF_ECO) of $$level"; \
	    if $(MAKE) --no-print-directory eco-synth eco-spare ECO=$(SIGNOFF_ECO) LEVEL=$$level; then \
	        echo "FLOW PASS $$level revision $(SIGNOFF_ECO) built to $(BUILD_DIR)/eco/$(SIGNOFF_ECO)/$$level/6_final.gds" \
	            >> $(SIGNOFF_LOGS)/flow.log; \
	    else \
	        echo "FLOW FAIL $$level revision $(SIGNOFF_ECO) did not reach GDS" >> $(SIGNOFF_LOGS)/flow.log; \
	    fi; \
	done
	@$(MAKE) --no-print-directory grade-designs
	@for config in $(SIGNOFF_CONFIGS); do \
	    echo "=== sign-off of $$config"; \
	    $(SIGNOFF) run signoff/$(if $(SIGNOFF_ECO),eco_$(SIGNOFF_ECO)_)$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	        --out $(SIGNOFF_OUT)/$$config > $(SIGNOFF_LOGS)/signoff_$$config.log 2>&1 || true; \
	    tail -n 1 $(SIGNOFF_LOGS)/signoff_$$config.log; \
	done
	@$(MAKE) --no-print-directory signoff-scripts SIGNOFF_STAGE=6_final SIGNOFF_ECO=$(SIGNOFF_ECO) || true
	@echo "=== summary"
	@$(signoff_summary) | tee $(SIGNOFF_LOGS)/summary.txt

.PHONY: signoff-summary
signoff-summary:
	@$(signoff_summary)

# -----------------------------------------------------------------------------
# The checks on their bad inputs
# -----------------------------------------------------------------------------

SIGNOFF_TEST = $(SIGNOFF_WORK)/test

# $(call expect_failure,NAME,COMMAND) passes only when the command fails and
# prints the line EXPECT_NAME.
define expect_failure
if $(2) > $(SIGNOFF_TEST)/$(1).log 2>&1; then \
    echo "$(1): passed a bad input"; status=1; \
elif ! grep -qF "$(EXPECT_$(1))" $(SIGNOFF_TEST)/$(1).log; then \
    tail -n 5 $(SIGNOFF_TEST)/$(1).log; echo "$(1): failed without '$(EXPECT_$(1))'"; status=1; \
else \
    echo "$(1): fails as expected ($(EXPECT_$(1)))"; \
fi
endef

EXPECT_scan      := chain 1: expected 4 not inverting, seen 3 inverting
EXPECT_xcheck    := first unknown: u_pipe0.cfg_rvalid
EXPECT_timing    := FLAT_TIMING FAIL setup in func at slow fails
EXPECT_clock     := CLOCK_TREE FAIL insertion
EXPECT_floorplan := channel u_pipe1 to u_pipe2 is 14.990 um
EXPECT_ir        := IR_SPLIT FAIL VDD drops 3.200%
EXPECT_paths     := PATH_EXCERPTS FAIL $(SIGNOFF_CASES)/paths_broken/timing/func/SS/setup.rpt: path at line 12 has 0 slack lines
EXPECT_offsets   := CLOCK_OFFSETS FAIL u_pipe0 output offset 40.0 ps in func at slow exceeds

.PHONY: test-signoff-scripts
test-signoff-scripts: $(KIT_FILES)
	@rm -rf $(SIGNOFF_TEST) && mkdir -p $(SIGNOFF_TEST)/flat
	@$(call require_simulator,TEST)
	@$(call write_models,TEST)
	@FLAT_TOP=flat_case FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(SIGNOFF_TEST)/flat/case \
	    FLAT_SDC=$(SIGNOFF_CASES)/flat_case.sdc FLAT_THREADS=$(SIGNOFF_THREADS) FLAT_LIB_LIST=$(KIT_DIR)/slow_lib.txt \
	    FLAT_MACRO_LIBS= FLAT_NETLISTS=$(SIGNOFF_CASES)/flat_case.v FLAT_TOP_SPEF=$(SIGNOFF_CASES)/flat_case_top.spef \
	    FLAT_BLOCK_SPEF=$(SIGNOFF_CASES)/flat_case_block.spef FLAT_BLOCK_INSTANCES="u_pipe0 u_pipe1" FLAT_CLOCK=clk \
	    timeout 600 $(PNR) $(SIGNOFF_SCRIPTS)/flat_sta.tcl > $(SIGNOFF_TEST)/flat/case.log 2>&1 \
	    || { tail -n 5 $(SIGNOFF_TEST)/flat/case.log; exit 1; }
	@status=0; \
	$(call expect_failure,scan,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/scan_shift.py --level scan_broken \
	    --design $(SIGNOFF_CASES)/scan_broken.json --chains $(SIGNOFF_CASES)/scan_broken_chains.txt \
	    --netlist $(SIGNOFF_CASES)/scan_broken.v --library $(SIGNOFF_MODELS) --hold scan_en=1 \
	    --sim "$(SIGNOFF_GATE_SIM)" --work $(SIGNOFF_TEST)/scan --timeout 600); \
	$(call expect_failure,xcheck,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/xcheck.py --name unreset --design designs/sfr_top.json \
	    --replace rtl/pipe/sfr_pipe.sv=$(SIGNOFF_CASES)/sfr_pipe_unreset.sv \
	    $(addprefix --library ,$(SIGNOFF_MACRO_MODELS)) --sim "$(SIGNOFF_SIM)" --work $(SIGNOFF_TEST)/xcheck \
	    --timeout 600); \
	$(call expect_failure,timing,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/flat_timing.py --run func:slow:$(SIGNOFF_TEST)/flat/case); \
	$(call expect_failure,clock,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/clock_tree.py --blocks 2 \
	    --run slow:$(SIGNOFF_TEST)/flat/case); \
	$(call expect_failure,floorplan,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/floorplan.py \
	    --partition $(SIGNOFF_CASES)/floorplan_partition.tsv --top $(SIGNOFF_CASES)/floorplan_top.tsv \
	    --report $(SIGNOFF_CASES)/floorplan_report.json); \
	$(call expect_failure,ir,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/ir_split.py \
	    --partition $(SIGNOFF_CASES)/ir_partition_report.json --top $(SIGNOFF_CASES)/ir_top_report.json); \
	$(call expect_failure,paths,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/path_excerpts.py \
	    --run paths_broken:$(SIGNOFF_CASES)/paths_broken --label case --out $(SIGNOFF_TEST)/paths.txt); \
	$(call expect_failure,offsets,$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/clock_offsets.py --blocks 1 \
	    --allowance-ps $(CLOCK_OFFSET_ALLOWANCE_PS) --reference-allowance-ps $(REFERENCE_OFFSET_ALLOWANCE_PS) \
	    --run func:slow:$(SIGNOFF_CASES)/offsets_wide); \
	exit $$status

# Worst setup and hold path of each level and mode from the last sign-off
# run, for the run record (PATHS_LABEL names the commit and run).
PATHS_LABEL ?= the last sign-off run
PATHS_OUT   ?= runs/sfr_release_paths.txt

.PHONY: signoff-paths
signoff-paths:
	$(SIGNOFF_PYTHON) $(SIGNOFF_SCRIPTS)/path_excerpts.py $(foreach config,$(SIGNOFF_CONFIGS),--run $(config):$(SIGNOFF_OUT)/$(config)) \
	    --flat $(SIGNOFF_WORK)/flat --label "$(PATHS_LABEL)" --out $(PATHS_OUT)
