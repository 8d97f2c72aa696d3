# =============================================================================
# faults.mk   Faults planted in copied layout databases
# =============================================================================

include tools/tools.mk

FAULT_CASES := tests/cases/faults

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

.PHONY: skip-scan-flop
skip-scan-flop:
	FAULT_DB=build/sfr_pipe/6_final.odb FAULT_CHAINS=build/sfr_pipe/scan_chains.tsv \
	    FAULT_CHAIN=1 FAULT_POSITION=401 $(PNR_SCRIPT) $(FAULT_CASES)/skip_scan_flop.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

.PHONY: move-partition
move-partition:
	FAULT_DB=build/sfr_top/6_final.odb FAULT_INSTANCE=u_pipe2 FAULT_SHIFT_UM=5 \
	    $(PNR_SCRIPT) $(FAULT_CASES)/move_partition.tcl
