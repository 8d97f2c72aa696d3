# ==============================================================================
# bench.mk   Testbench copy with the mended 1.0 ns tests
# ==============================================================================

BENCH_MENDED_DIR  ?= $(BUILD_DIR)/bench_mended
BENCH_MENDED_JOBS ?= 6

# A folder with sfr_top/ and sfr_pipe/ netlists, such as build, adds the
# gate-level runs. Each netlist build takes about six minutes.
BENCH_NETLIST_DIR ?=

.PHONY: bench-mended
bench-mended:
	BENCH_MENDED_DIR=$(BENCH_MENDED_DIR) JOBS=$(BENCH_MENDED_JOBS) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) \
	$(if $(BENCH_NETLIST_DIR),TOP_SYNTH=$(BENCH_NETLIST_DIR)/sfr_top/1_synth.v PIPE_SYNTH=$(BENCH_NETLIST_DIR)/sfr_pipe/1_synth.v \
	    TOP_FINAL=$(BENCH_NETLIST_DIR)/sfr_top/6_final.v PIPE_FINAL=$(BENCH_NETLIST_DIR)/sfr_pipe/6_final.v) \
	    scripts/bench/mended_runs.sh
