# =============================================================================
# stages.mk   Floorplan and placement stages of each level
# =============================================================================

LEVEL        ?= sfr_pipe
BUILD_DIR    ?= build
OUT_DIR      ?= $(BUILD_DIR)/$(LEVEL)
KIT_DIR      ?= $(BUILD_DIR)/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE     ?= constraints/$(LEVEL)_func_1ghz.sdc
NETLIST      ?= $(OUT_DIR)/1_synth.v
THREADS      ?= 8
CHECK_EDIT   ?=
LAYOUT_VIEW  ?= openroad -exit -no_init
MODES        ?= func_1ghz func shift

ifndef PNR
$(error PNR, the place-and-route command, comes from tools/tools.mk)
endif

ifeq ($(LEVEL),sfr_top)
PART          := top
PICTURE_WIDTH := 4400
else
PART          := pipe
PICTURE_WIDTH := 1600
endif

PARTITION_VIEWS ?= $(BUILD_DIR)/sfr_pipe/views
VIEW_CORNERS    := slow typical fast
PICTURE_BLOCKS   = $(if $(filter sfr_top,$(LEVEL)),$(PARTITION_VIEWS)/sfr_pipe.lef)
PARTITION_CHAINS = $(if $(filter sfr_top,$(LEVEL)),$(PARTITION_VIEWS)/sfr_pipe_scan_chains.txt)

STAGE_ENV = PARTITION_VIEWS=$(PARTITION_VIEWS) LEVEL=$(LEVEL) FLOW_DIR=flow OUT_DIR=$(OUT_DIR) KIT_DIR=$(KIT_DIR) \
            PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS)

# $(call sum,FILES) stands for FILES in a rule's inputs by sum files that are
# rewritten only when a file's content changes, so a stage is redone when its
# scripts, settings or constraints change and not when their dates do.
SUM_DIR := $(OUT_DIR)/sums
sum      = $(patsubst %,$(SUM_DIR)/%.sum,$(1))

$(SUM_DIR)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# run_stage SCRIPT, INPUT, NAME[, MORE SETTINGS]
define run_stage
	@mkdir -p $(OUT_DIR)/logs $(OUT_DIR)/reports
	$(STAGE_ENV) STAGE_IN=$(2) $(4) $(PNR) flow/$(1) > $(OUT_DIR)/logs/$(3).log 2>&1 \
	    || { tail -n 20 $(OUT_DIR)/logs/$(3).log; exit 1; }
	@grep -h "^outline\|^derivation\|^scan\|^place\|^check\|^ports\|^threshold\|^trunk\|^cts\|^route\|^final" $(OUT_DIR)/logs/$(3).log || true
endef

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

$(OUT_DIR)/2_1_floorplan.odb: $(NETLIST) $(call sum,flow/floorplan_$(PART).tcl) $(call sum,flow/open.tcl) $(call sum,flow/settings/$(LEVEL).tcl) $(PICTURE_BLOCKS)
	$(call run_stage,floorplan_$(PART).tcl,$<,2_1_floorplan)

$(OUT_DIR)/2_2_grid.odb: $(OUT_DIR)/2_1_floorplan.odb $(call sum,flow/grid_$(PART).tcl)
	$(call run_stage,grid_$(PART).tcl,$<,2_2_grid)

$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/2_2_grid.odb $(call sum,flow/scan_swap.tcl)
	$(call run_stage,scan_swap.tcl,$<,2_3_scan_swap)

# The top asks the partition's own make for its views at every run, so a
# view made since, or made again, is seen; a stage that reads one is redone
# only when the view's file is written again.
ifeq ($(LEVEL)$(ECO_START),sfr_top)
PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/sfr_pipe,.lef .gds .v .sdc _scan_chains.txt \
                            $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
$(PARTITION_VIEW_FILES) &: FORCE
	@$(MAKE) --no-print-directory views LEVEL=sfr_pipe
endif

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

$(OUT_DIR)/3_1_stitch.odb: $(OUT_DIR)/2_floorplan.odb $(call sum,flow/scan_stitch.tcl) $(PARTITION_CHAINS)
	$(call run_stage,scan_stitch.tcl,$<,3_1_stitch)

$(OUT_DIR)/3_2_global.odb: $(OUT_DIR)/3_1_stitch.odb $(call sum,flow/place_global.tcl) $(call sum,$(SDC_FILE)) $(call sum,$(wildcard constraints/$(LEVEL)_common*.sdc))
	$(call run_stage,place_global.tcl,$<,3_2_global)

$(OUT_DIR)/3_place.odb: $(OUT_DIR)/3_2_global.odb $(call sum,flow/place_detail.tcl) $(call sum,flow/spares.tcl)
	$(call run_stage,place_detail.tcl,$<,3_3_detail)

$(OUT_DIR)/reports/3_place.png: $(OUT_DIR)/3_place.odb $(call sum,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PICTURE_LEFS="$(foreach m,$(shell sed -n 's/^set macro_masters *{\(.*\)}/\1/p' flow/settings/$(LEVEL).tcl),$(PLATFORM_DIR)/lef/$(m).lef) $(PICTURE_BLOCKS)" \
	    PICTURE_DEF=$(OUT_DIR)/3_place.def PICTURE_NETS=0 PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$@ \
	    $(LAYOUT_VIEW) flow/picture.tcl > $(OUT_DIR)/logs/3_place_picture.log 2>&1

# -----------------------------------------------------------------------------
# Clock tree, routing and final partition
# -----------------------------------------------------------------------------

# Repair after the tree times the slow and the fast corner in one session.
ifeq ($(LEVEL),sfr_pipe)
REPAIR_CORNERS := slow fast
FINAL_GDS_LEFS  = $(KIT_TECH_LEF) $(shell cat $(KIT_DIR)/cells_lef.txt) $(MACRO_LEFS)
FINAL_GDS_CELLS = $(wildcard $(PLATFORM_DIR)/gds/*.gds)

$(OUT_DIR)/4_cts.odb: $(OUT_DIR)/3_place.odb $(call sum,flow/cts.tcl) $(call sum,flow/clock_report.tcl) $(call sum,flow/modes.tcl) \
                      $(call sum,flow/scan_order.tcl) $(call sum,flow/hold_classes.tcl) $(call sum,$(PNR_HOOKS)) $(call sum,$(wildcard constraints/$(LEVEL)_*.sdc))
	$(call run_stage,cts.tcl,$<,4_cts,LIB_CORNERS="$(REPAIR_CORNERS)")

$(OUT_DIR)/5_route.odb: $(OUT_DIR)/4_cts.odb $(call sum,flow/route.tcl) $(call sum,flow/modes.tcl) $(call sum,flow/hold_classes.tcl) $(call sum,$(PNR_HOOKS))
	$(call run_stage,route.tcl,$<,5_route,LIB_CORNERS="$(REPAIR_CORNERS)")

# An ECO's final stage comes from the frozen one instead (flow/eco.mk).
ifndef ECO_START
$(addprefix $(OUT_DIR)/6_final.,odb def v spef) &: $(OUT_DIR)/5_route.odb $(call sum,flow/final.tcl) $(call sum,flow/clock_report.tcl) \
                                                 $(call sum,flow/modes.tcl)
	$(call run_stage,final.tcl,$<,6_final,LIB_CORNERS="$(REPAIR_CORNERS)")
endif

# Cells stay instances of the kit's layouts; the SRAMs have none and stay
# empty.
$(OUT_DIR)/6_final.gds: $(OUT_DIR)/6_final.def $(call sum,flow/gds_merge.py)
	$(PYTHON) flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(FINAL_GDS_LEFS),--lef $(lef)) $(foreach gds,$(FINAL_GDS_CELLS),--gds $(gds)) \
	    --allow-empty 'fakeram.*' --out $@.tmp > $(OUT_DIR)/logs/6_final_gds.log 2>&1 \
	    || { tail -n 5 $(OUT_DIR)/logs/6_final_gds.log; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $(OUT_DIR)/logs/6_final_gds.log

$(OUT_DIR)/reports/6_final.png: $(OUT_DIR)/6_final.def $(call sum,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(MACRO_LEFS)" \
	    PICTURE_DEF=$< PICTURE_NETS=1 PICTURE_SUPPLY=0 PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$@ \
	    $(LAYOUT_VIEW) flow/picture.tcl > $(OUT_DIR)/logs/6_final_picture.log 2>&1

# The documents keep a small copy of the picture.
doc/images/$(LEVEL)_routed.png: $(OUT_DIR)/reports/6_final.png
	@mkdir -p $(@D)
	convert $< -resize 900x -colors 64 -strip PNG8:$@

# An ECO round on the routed partition with a sign-off run's parasitics
# (ECO_SIGNOFF, its output folder). It writes the final stage again.
ECO_SIGNOFF ?= $(BUILD_DIR)/signoff/sfr_pipe

.PHONY: eco
eco: $(OUT_DIR)/6_final.odb
	@test -f $(ECO_SIGNOFF)/parasitics/SS.spef -a -f $(ECO_SIGNOFF)/parasitics/FF.spef \
	    || { echo "no sign-off parasitics under $(ECO_SIGNOFF)"; exit 1; }
	cp $< $(OUT_DIR)/6_final_before_eco.odb
	$(call run_stage,eco_pipe.tcl,$(OUT_DIR)/6_final_before_eco.odb,6_eco,LIB_CORNERS="$(REPAIR_CORNERS)" \
	    ECO_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/FF.spef)
	$(MAKE) --no-print-directory final views LEVEL=$(LEVEL)

.PHONY: cts route final final-picture
cts: $(OUT_DIR)/4_cts.odb
route: $(OUT_DIR)/5_route.odb
final: $(OUT_DIR)/6_final.gds
final-picture: $(OUT_DIR)/reports/6_final.png doc/images/$(LEVEL)_routed.png
endif

# -----------------------------------------------------------------------------
# Threshold route, clock trunk, trees, routing and final top
# -----------------------------------------------------------------------------

ifeq ($(LEVEL),sfr_top)
REPAIR_CORNERS  := slow fast
TOP_VIEWS        = $(foreach corner,$(REPAIR_CORNERS),$(PARTITION_VIEWS)/sfr_pipe_$(corner).lib)
TOP_HOOKS        = PNR_HOOKS=$(PNR_HOOKS)

$(OUT_DIR)/4_1_ports.odb: $(OUT_DIR)/3_place.odb $(call sum,flow/ports_top.tcl)
	$(call run_stage,ports_top.tcl,$<,4_1_ports)

$(OUT_DIR)/4_2_threshold.odb: $(OUT_DIR)/4_1_ports.odb $(call sum,flow/threshold_top.tcl) $(call sum,$(PNR_HOOKS))
	$(call run_stage,threshold_top.tcl,$<,4_2_threshold,$(TOP_HOOKS))

$(OUT_DIR)/4_3_trunk.odb: $(OUT_DIR)/4_2_threshold.odb $(call sum,flow/clock_trunk_top.tcl) $(call sum,$(PNR_HOOKS))
	$(call run_stage,clock_trunk_top.tcl,$<,4_3_trunk,$(TOP_HOOKS))

$(OUT_DIR)/4_cts.odb: $(OUT_DIR)/4_3_trunk.odb $(call sum,flow/cts_top.tcl) $(call sum,flow/clock_report_top.tcl) $(call sum,flow/modes.tcl) $(TOP_VIEWS) \
                      $(call sum,flow/scan_order.tcl) $(call sum,flow/hold_classes.tcl) $(call sum,$(PNR_HOOKS))
	$(call run_stage,cts_top.tcl,$<,4_cts,$(TOP_HOOKS) LIB_CORNERS="$(REPAIR_CORNERS)")

$(OUT_DIR)/5_route.odb: $(OUT_DIR)/4_cts.odb $(call sum,flow/route_top.tcl) $(call sum,$(PNR_HOOKS)) $(call sum,flow/hold_classes.tcl) $(call sum,flow/modes.tcl)
	$(call run_stage,route_top.tcl,$<,5_route,$(TOP_HOOKS) LIB_CORNERS="$(REPAIR_CORNERS)")

# One recipe writes all four, so the GDS and the views see a new DEF as soon
# as the stage has run.
ifndef ECO_START
$(addprefix $(OUT_DIR)/6_final.,odb def v spef) &: $(OUT_DIR)/5_route.odb $(call sum,flow/final_top.tcl) \
                                                 $(call sum,flow/clock_report_top.tcl)
	$(call run_stage,final_top.tcl,$<,6_final,LIB_CORNERS="$(REPAIR_CORNERS)")
endif

# The partitions are instances of their own GDS; the SRAMs have none and
# stay empty.
TOP_GDS_LEFS  = $(KIT_TECH_LEF) $(shell cat $(KIT_DIR)/cells_lef.txt) $(MACRO_LEFS) $(PARTITION_VIEWS)/sfr_pipe.lef
TOP_GDS_CELLS = $(wildcard $(PLATFORM_DIR)/gds/*.gds)

$(OUT_DIR)/6_final.gds: $(OUT_DIR)/6_final.def $(call sum,flow/gds_merge_top.py) $(PARTITION_VIEWS)/sfr_pipe.gds
	$(PYTHON) flow/gds_merge_top.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(foreach lef,$(TOP_GDS_LEFS),--lef $(lef)) $(foreach gds,$(TOP_GDS_CELLS),--gds $(gds)) \
	    --block $(PARTITION_VIEWS)/sfr_pipe.gds --allow-empty 'fakeram.*' --out $@.tmp \
	    > $(OUT_DIR)/logs/6_final_gds.log 2>&1 || { tail -n 5 $(OUT_DIR)/logs/6_final_gds.log; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $(OUT_DIR)/logs/6_final_gds.log

$(OUT_DIR)/reports/6_final.png: $(OUT_DIR)/6_final.def $(call sum,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PICTURE_LEFS="$(MACRO_LEFS) $(PARTITION_VIEWS)/sfr_pipe.lef" PICTURE_DEF=$< PICTURE_NETS=1 PICTURE_SUPPLY=0 \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_PNG=$@ $(LAYOUT_VIEW) flow/picture.tcl > $(OUT_DIR)/logs/6_final_picture.log 2>&1

# The documents keep a small copy of the picture.
doc/images/$(LEVEL)_routed.png: $(OUT_DIR)/reports/6_final.png
	@mkdir -p $(@D)
	convert $< -resize 1200x -colors 64 -strip PNG8:$@

# Latency and skew over both levels, from both netlists and their
# parasitics, one corner a session
$(OUT_DIR)/reports/6_final_clock_flat_%.rpt: $(OUT_DIR)/6_final.odb $(call sum,flow/clock_flat_top.tcl) \
        $(PARTITION_VIEWS)/sfr_pipe.v $(PARTITION_VIEWS)/sfr_pipe_%.spef
	$(STAGE_ENV) LIB_CORNER=$* $(PNR) -no_init flow/clock_flat_top.tcl > $(OUT_DIR)/logs/clock_flat_$*.log 2>&1 \
	    || { tail -n 20 $(OUT_DIR)/logs/clock_flat_$*.log; exit 1; }
	@grep -h "^clock" $(OUT_DIR)/logs/clock_flat_$*.log

.PHONY: cts route final final-picture clock-flat
cts: $(OUT_DIR)/4_cts.odb
route: $(OUT_DIR)/5_route.odb
final: $(OUT_DIR)/6_final.gds
final-picture: $(OUT_DIR)/reports/6_final.png doc/images/$(LEVEL)_routed.png
clock-flat: $(foreach corner,$(REPAIR_CORNERS),$(OUT_DIR)/reports/6_final_clock_flat_$(corner).rpt)
endif

# -----------------------------------------------------------------------------
# SRAM paths
# -----------------------------------------------------------------------------

# Worst setup and hold slack into and out of the SRAMs on the final database,
# which judges the SRAMs' clock lead.
$(OUT_DIR)/reports/6_final_sram_paths.rpt: $(OUT_DIR)/6_final.odb $(call sum,flow/sram_report.tcl) $(call sum,flow/sram_paths.tcl)
	$(call run_stage,sram_report.tcl,$<,6_sram_paths,LIB_CORNERS="$(REPAIR_CORNERS)")
	@cat $@

.PHONY: sram-paths
sram-paths: $(OUT_DIR)/reports/6_final_sram_paths.rpt

# -----------------------------------------------------------------------------
# Views for the level above
# -----------------------------------------------------------------------------

VIEW_SOURCE  ?= $(if $(filter sfr_pipe,$(LEVEL)),$(OUT_DIR)/6_final.odb,$(OUT_DIR)/3_place.odb)

$(OUT_DIR)/views/$(LEVEL).sdc: $(call sum,$(SDC_FILE)) $(call sum,$(wildcard constraints/$(LEVEL)_common*.sdc)) $(call sum,flow/strip_sdc.tcl)
	@mkdir -p $(@D)
	tclsh flow/strip_sdc.tcl $(SDC_FILE) $@

# One session for each corner, so that no view takes another corner's delays.
$(OUT_DIR)/views/$(LEVEL)_%.lib: $(VIEW_SOURCE) $(OUT_DIR)/views/$(LEVEL).sdc $(call sum,flow/views_$(PART).tcl)
	$(call run_stage,views_$(PART).tcl,$<,views_$*,LIB_CORNER=$* SDC_FILE=$(OUT_DIR)/views/$(LEVEL).sdc)

$(OUT_DIR)/views/$(LEVEL).lef: $(OUT_DIR)/views/$(LEVEL)_slow.lib

# Every delay arc must be faster at the fast corner than at the typical one,
# and there than at the slow one, before the level above reads the views.
$(OUT_DIR)/reports/views_corner_order.ok: $(foreach corner,$(VIEW_CORNERS),$(OUT_DIR)/views/$(LEVEL)_$(corner).lib) \
                                          $(call sum,scripts/handoff/check_views.py)
	@rm -f $@ && mkdir -p $(@D)
	$(PYTHON) scripts/handoff/check_views.py $(OUT_DIR)/views $(LEVEL) | tee $(@D)/views_corner_order.log
	@touch $@

$(OUT_DIR)/views/$(LEVEL)_scan_chains.txt: $(VIEW_SOURCE)
	@mkdir -p $(@D)
	cp $(OUT_DIR)/scan_chains.txt $@

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
$(OUT_DIR)/views/$(LEVEL)_%.spef: $(OUT_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

$(OUT_DIR)/views/$(LEVEL).v: $(OUT_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(OUT_DIR)/views/$(LEVEL).gds: $(OUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS = $(if $(filter sfr_pipe,$(LEVEL)),$(OUT_DIR)/views/$(LEVEL).v $(OUT_DIR)/views/$(LEVEL).gds \
                  $(OUT_DIR)/views/$(LEVEL).sdc $(foreach corner,$(VIEW_CORNERS),$(OUT_DIR)/views/$(LEVEL)_$(corner).spef))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# A test case (CHECK_EDIT) runs the checks again whatever their age.
.PHONY: check-again
check-again:
CHECK_AGAIN = $(if $(CHECK_EDIT),check-again)

# Every mode's constraints, the functional mode at both grades, are read on
# the placed design, each in a session of its own.
$(OUT_DIR)/reports/ci_checks.ok: $(OUT_DIR)/3_place.odb $(call sum,flow/ci_checks.tcl) $(call sum,$(wildcard constraints/$(LEVEL)_*.sdc)) $(CHECK_AGAIN)
	@rm -f $@
	@for mode in $(MODES); do \
	    sdc=constraints/$(LEVEL)_$$mode.sdc; status=0; \
	    $(STAGE_ENV) SDC_FILE=$$sdc STAGE_IN=$< CHECK_EDIT=$(CHECK_EDIT) $(PNR) flow/ci_checks.tcl \
	        > $(OUT_DIR)/logs/ci_checks_$$mode.log 2>&1 || status=$$?; \
	    grep -h "^check" $(OUT_DIR)/logs/ci_checks_$$mode.log || true; \
	    [ $$status -eq 0 ] || { tail -n 5 $(OUT_DIR)/logs/ci_checks_$$mode.log; exit 1; }; \
	done
	@touch $@

define check_floorplan
	@status=0; \
	LEVEL=$(LEVEL) PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS) CHECK_DEF=$(OUT_DIR)/3_place.def \
	    CHECK_CHAINS=$(OUT_DIR)/scan_chains.txt CHECK_EDIT=$(CHECK_EDIT) \
	    $(LAYOUT_VIEW) scripts/floorplan/check_floorplan.tcl > $(OUT_DIR)/logs/floorplan_check.log 2>&1 || status=$$?; \
	grep "^floorplan" $(OUT_DIR)/logs/floorplan_check.log || true; \
	[ $$status -eq 0 ] || { tail -n 5 $(OUT_DIR)/logs/floorplan_check.log; exit 1; }
endef

$(OUT_DIR)/reports/floorplan_check.ok: $(OUT_DIR)/3_place.odb $(call sum,scripts/floorplan/check_floorplan.tcl) $(CHECK_AGAIN)
	@rm -f $@
	$(check_floorplan)
	@touch $@

# -----------------------------------------------------------------------------
# Early sign-off
# -----------------------------------------------------------------------------

# Constraints and taps are judged on the placed partition; a level that is
# not placed here is judged on its synthesized netlist.
SIGNOFF     ?= signoff
EARLY_STAGE ?= $(if $(filter sfr_pipe,$(LEVEL)),$(OUT_DIR)/3_place.odb,$(NETLIST))
EARLY_INPUT  = $(patsubst %.odb,%.def,$(EARLY_STAGE))

# Both speed grades are judged, each in a folder of its own.
early: $(EARLY_STAGE) $(BUILD_DIR)/designs/$(LEVEL)_1ghz.json
	$(SIGNOFF) run signoff/$(LEVEL)_1ghz.toml --early $(EARLY_INPUT) --out $(OUT_DIR)/signoff_early_1ghz
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out $(OUT_DIR)/signoff_early

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: floorplan place ci-place place-picture check-floorplan views early

floorplan: $(OUT_DIR)/2_floorplan.odb

place: $(OUT_DIR)/3_place.odb $(OUT_DIR)/reports/3_place.png

place-picture: $(OUT_DIR)/reports/3_place.png

views: $(foreach corner,$(VIEW_CORNERS),$(OUT_DIR)/views/$(LEVEL)_$(corner).lib) $(OUT_DIR)/views/$(LEVEL).lef \
       $(OUT_DIR)/reports/views_corner_order.ok $(OUT_DIR)/views/$(LEVEL)_scan_chains.txt $(HANDOFF_VIEWS)

# CHECK_EDIT=tests/cases/floorplan/misplaced.tcl runs the check on a spoilt
# copy; broken_macro_supply.tcl does the same for ci-place.
check-floorplan: $(OUT_DIR)/3_place.odb
	$(check_floorplan)

ci-place: $(OUT_DIR)/reports/ci_checks.ok $(OUT_DIR)/reports/floorplan_check.ok
