# =============================================================================
# sfr_top.toml   Sign-off of the top, 850 MHz grade
# =============================================================================

include = ["signoff/sfr_top.limits.toml", "signoff/sfr_top.common.toml"]
design = "designs/sfr_top.json"

[files]
synth = "build/sfr_top/1_synth.v"
def   = "build/sfr_top/6_final.def"
gds   = "build/sfr_top/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sfr_top_func.sdc"]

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
report = "build/signoff/sfr_pipe/report.json"
lib    = { slow = "build/sfr_pipe/views/sfr_pipe_slow.lib", typical = "build/sfr_pipe/views/sfr_pipe_typical.lib", fast = "build/sfr_pipe/views/sfr_pipe_fast.lib" }

# -----------------------------------------------------------------------------
# Faults of the project's own checks
# -----------------------------------------------------------------------------

# Chain 1 of the partition's final database bypasses one flip-flop
[[fault]]
name    = "scan_chain_skips_flop"
build   = "make -f tests/cases/faults/faults.mk skip-scan-flop"
command = "make signoff-scan"
says    = "SCAN_SHIFT FAIL sfr_pipe"
needs   = ["build/sfr_pipe/6_final.odb", "build/sfr_top/6_final.odb"]

# A partition whose answer pipeline has no reset
[[fault]]
name    = "unreset_answer_pipeline"
build   = "cp tests/cases/signoff/sfr_pipe_unreset.sv rtl/pipe/sfr_pipe.sv"
command = "make signoff-xcheck"
says    = "first unknown: u_pipe0.cfg_rvalid"
needs   = ["build/sfr_pipe/1_synth.v", "build/sfr_top/1_synth.v", "build/sfr_pipe/6_final.odb", "build/sfr_top/6_final.odb"]

# The clock net into u_pipe3 with 50 times its resistance and capacitance.
# Only the two flat runs that the clock tree check reads are made, to save
# the command's time.
[[fault]]
name    = "slow_partition_clock"
build   = "python3 tests/cases/faults/slow_net.py build/sfr_top/6_final.spef --instance u_pipe3 --pin clk --factor 50"
command = "make signoff-timing FLAT_RUNS='func_1ghz:slow func_1ghz:fast' SIGNOFF_THREADS=1"
says    = "CLOCK_TREE FAIL insertion"
needs   = ["build/sfr_pipe/6_final.odb", "build/sfr_top/6_final.odb", "build/sfr_pipe/6_final.spef", "build/sfr_top/6_final.spef"]

# The net into the end of the flat worst setup path at 1 GHz (runs pipe-016
# and top-015) with 50 times its resistance and capacitance, in every copy.
# The partition's own worst paths end at its descriptor ports, whose flat
# slack is far larger.
[[fault]]
name    = "slow_partition_path"
build   = "python3 tests/cases/faults/slow_net.py build/sfr_pipe/6_final.spef --instance 'g_row[1].u_hash.c6_q[17]$_DFFE_PP_' --pin D --factor 50"
command = "make signoff-timing FLAT_RUNS='func_1ghz:slow func_1ghz:fast' SIGNOFF_THREADS=1"
says    = "FLAT_TIMING FAIL setup in func_1ghz at slow"
needs   = ["build/sfr_pipe/6_final.odb", "build/sfr_top/6_final.odb", "build/sfr_pipe/6_final.spef", "build/sfr_top/6_final.spef"]

# u_pipe2 moved 5 um east, which widens the channel to its west
[[fault]]
name    = "wide_partition_channel"
build   = "make -f tests/cases/faults/faults.mk move-partition"
command = "make signoff-floorplan"
says    = "FLOORPLAN FAIL channel u_pipe1 to u_pipe2"
needs   = ["build/sfr_pipe/3_place.odb", "build/sfr_pipe/6_final.odb", "build/sfr_top/6_final.odb"]

# The partition's VDD drop raised to 1.4%. The top's own report is written
# only when its run ends, so the test case's top report (1.8%) stands in.
[[fault]]
name    = "partition_ir_drop"
build   = "python3 tests/cases/faults/raise_ir_drop.py build/signoff/sfr_pipe/report.json --rail VDD --pct 1.4"
command = "python3 scripts/signoff/ir_split.py --partition build/signoff/sfr_pipe/report.json --top tests/cases/signoff/ir_top_report.json"
says    = "IR_SPLIT FAIL VDD drops 3.200%"
