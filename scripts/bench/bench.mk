# ==============================================================================
# bench.mk   Testbench runs beyond the sign-off's run list
# ==============================================================================
# make bench-fault  release 2.0's testbench (tb/ with tests/cases/tb_mended
#                   reversed) fails threshold seed 6 and set_full seed 8 at
#                   1.0 ns, and tb/ passes both
# make bench-probe  tb/ on the RTL at 1.0 and 1.176 ns: threshold seeds 1-200,
#                   set_full seeds 1-300, every other listed test seeds 1-20
# Neither is part of make ci.

BENCH_JOBS ?= 6

# BENCH_SIM=signoff builds the bench in Verilator with the sign-off's options,
# as the sign-off runs it. BENCH_SIM=project builds it with the simulator's
# Verilator-compatible build (SIM_VERILATE, tools/tools.mk), whose random
# streams differ, so its seeds are other trials than the sign-off's.
BENCH_SIM ?= signoff
bench_build = $(if $(filter project,$(BENCH_SIM)),$(SIM_VERILATE),verilator)

# A folder with sfr_top/ and sfr_pipe/ netlists, such as build, adds the
# gate-level runs with tb/. Each netlist build takes about six minutes.
BENCH_NETLIST_DIR ?=

bench_run = MODE=$(1) BENCH_OUT=$(BUILD_DIR)/bench_$(1)$(if $(filter project,$(BENCH_SIM)),_project) JOBS=$(BENCH_JOBS) PLATFORM_DIR=$(PLATFORM_DIR) \
	PYTHON=$(PYTHON) BENCH_BUILD="$(bench_build)" BENCH_SIM=$(BENCH_SIM) \
	$(if $(BENCH_NETLIST_DIR),TOP_SYNTH=$(BENCH_NETLIST_DIR)/sfr_top/1_synth.v \
	    PIPE_SYNTH=$(BENCH_NETLIST_DIR)/sfr_pipe/1_synth.v \
	    TOP_FINAL=$(BENCH_NETLIST_DIR)/sfr_top/6_final.v PIPE_FINAL=$(BENCH_NETLIST_DIR)/sfr_pipe/6_final.v) \
	scripts/bench/bench_runs.sh

.PHONY: bench-fault bench-probe
bench-fault:
	$(call bench_run,fault)

bench-probe:
	$(call bench_run,probe)
