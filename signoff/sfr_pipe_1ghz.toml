# =============================================================================
# sfr_pipe_1ghz.toml   Sign-off of the partition, 1 GHz grade
# =============================================================================

include = ["signoff/sfr_pipe_1ghz.limits.toml", "signoff/sfr_pipe.common.toml"]
# The design description at the grade's clock period (make grade-designs)
design = "build/designs/sfr_pipe_1ghz.json"

[files]
synth = "build/sfr_pipe/1_synth.v"
def   = "build/sfr_pipe/6_final.def"
gds   = "build/sfr_pipe/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sfr_pipe_func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfr_pipe_shift.sdc"]
