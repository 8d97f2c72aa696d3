# =============================================================================
# sfr_top_1ghz.toml   Sign-off of the top, 1 GHz grade
# =============================================================================

include = ["signoff/sfr_top_1ghz.limits.toml", "signoff/sfr_top.common.toml"]
# The design description at the grade's clock period (make grade-designs)
design = "build/designs/sfr_top_1ghz.json"

[files]
synth = "build/sfr_top/1_synth.v"
def   = "build/sfr_top/6_final.def"
gds   = "build/sfr_top/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sfr_top_func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfr_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Partition, signed off at the same grade
# -----------------------------------------------------------------------------

[[macro]]
name   = "sfr_pipe"
lef    = "build/sfr_pipe/views/sfr_pipe.lef"
gds    = "build/sfr_pipe/6_final.gds"
report = "build/signoff/sfr_pipe_1ghz/report.json"
lib    = { slow = "build/sfr_pipe/views/sfr_pipe_slow.lib", typical = "build/sfr_pipe/views/sfr_pipe_typical.lib", fast = "build/sfr_pipe/views/sfr_pipe_fast.lib" }
