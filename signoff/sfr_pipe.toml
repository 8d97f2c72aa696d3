# =============================================================================
# sfr_pipe.toml   Sign-off of the partition, 850 MHz grade
# =============================================================================

include = ["signoff/sfr_pipe.limits.toml", "signoff/sfr_pipe.common.toml"]
design = "designs/sfr_pipe.json"

[files]
synth = "build/sfr_pipe/1_synth.v"
def   = "build/sfr_pipe/6_final.def"
gds   = "build/sfr_pipe/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sfr_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfr_pipe_shift.sdc"]

# -----------------------------------------------------------------------------
# Faults of the project's own checks
# -----------------------------------------------------------------------------

# One scan flip-flop of the final netlist in SLVT, off the approved list
[[fault]]
name    = "slvt_flop_in_final_netlist"
build   = "python3 tests/cases/faults/swap_flavour.py build/sfr_pipe/6_final.v --master SDFHx1_ASAP7_75t_R --count 1"
command = "make check-cells LEVEL=sfr_pipe"
says    = "OFF_LIST_MASTER SDFHx1_ASAP7_75t_SL 1 (slvt_sequential)"
needs   = ["build/sfr_pipe/*.v", "build/sfr_pipe/*.def", "build/sfr_pipe/*.odb"]

# Every logic cell of the clock tree checkpoint in SLVT. Each is approved, so
# the SLVT share fails alone.
[[fault]]
name    = "slvt_logic_at_clock_tree"
build   = "python3 tests/cases/faults/swap_flavour.py build/sfr_pipe/4_cts.def --kind logic"
command = "make check-cells LEVEL=sfr_pipe"
says    = "CHECK_CELLS FAIL sfr_pipe"
needs   = ["build/sfr_pipe/*.v", "build/sfr_pipe/*.def", "build/sfr_pipe/*.odb"]
