# =============================================================================
# eco_rev01_sfr_top.toml   Sign-off of metal revision 1 of the top
# =============================================================================

include = "signoff/sfr_top.limits.toml"
name   = "sfr_top"
design = "build/eco/rev01/src/designs/sfr_top.json"

[files]
synth = "build/eco/rev01/sfr_top/1_synth.v"
def   = "build/eco/rev01/sfr_top/6_final.def"
gds   = "build/eco/rev01/sfr_top/6_final.gds"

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
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------

# Nothing samples the scan outputs in functional mode, so a nominal budget
# only keeps them settling within the cycle.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]

# The functional ports keep their budgets while the chains shift.
[[timing.port]]
name      = "desc*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "exp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "csr_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "sfr_pipe"
lef  = "build/eco/rev01/sfr_pipe/views/sfr_pipe.lef"
gds  = "build/eco/rev01/sfr_pipe/6_final.gds"
lib  = { slow = "build/eco/rev01/sfr_pipe/views/sfr_pipe_slow.lib", typical = "build/eco/rev01/sfr_pipe/views/sfr_pipe_typical.lib", fast = "build/eco/rev01/sfr_pipe/views/sfr_pipe_fast.lib" }

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each into a plain two-flop synchronizer of its own clock"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_bridge.request_q*"]
gated_by = ["u_reset.core_reset_n*"]
reason   = "register port request, into clk through a two-flop synchronizer reset by the core reset register"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_bridge.core_ack_q*"]
gated_by = ["u_reset.reg_reset_n*"]
reason   = "register port acknowledge, into reg_clk through a two-flop synchronizer reset by the register reset register"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.capture_write", "u_bridge.capture_addr", "u_bridge.capture_wdata"]
reason = "request held from before the request rises until the acknowledge, loaded into clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_q"]
reason = "read data held from before the acknowledge rises, loaded into reg_clk only on the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into nine chains in the layout"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Feed points lie on the M9 straps under the bumps. Each rail's bumps stand
# 50 um apart, and the VSS bumps are offset by half a pitch both ways.
[power.sources]
VDD = [
    ["M9", 30.68, 25.0], ["M9", 73.88, 25.0], ["M9", 117.08, 25.0], ["M9", 181.88, 25.0], ["M9", 225.08, 25.0],
    ["M9", 268.28, 25.0], ["M9", 333.08, 25.0], ["M9", 376.28, 25.0], ["M9", 419.48, 25.0], ["M9", 484.28, 25.0],
    ["M9", 527.48, 25.0], ["M9", 570.68, 25.0], ["M9", 635.48, 25.0],
    ["M9", 30.68, 75.0], ["M9", 73.88, 75.0], ["M9", 117.08, 75.0], ["M9", 181.88, 75.0], ["M9", 225.08, 75.0],
    ["M9", 268.28, 75.0], ["M9", 333.08, 75.0], ["M9", 376.28, 75.0], ["M9", 419.48, 75.0], ["M9", 484.28, 75.0],
    ["M9", 527.48, 75.0], ["M9", 570.68, 75.0], ["M9", 635.48, 75.0],
    ["M9", 30.68, 125.0], ["M9", 73.88, 125.0], ["M9", 117.08, 125.0], ["M9", 181.88, 125.0], ["M9", 225.08, 125.0],
    ["M9", 268.28, 125.0], ["M9", 333.08, 125.0], ["M9", 376.28, 125.0], ["M9", 419.48, 125.0], ["M9", 484.28, 125.0],
    ["M9", 527.48, 125.0], ["M9", 570.68, 125.0], ["M9", 635.48, 125.0],
]
VSS = [
    ["M9", 49.68, 50.0], ["M9", 92.88, 50.0], ["M9", 157.68, 50.0], ["M9", 200.88, 50.0], ["M9", 244.08, 50.0],
    ["M9", 308.88, 50.0], ["M9", 352.08, 50.0], ["M9", 395.28, 50.0], ["M9", 460.08, 50.0], ["M9", 503.28, 50.0],
    ["M9", 546.48, 50.0], ["M9", 589.68, 50.0], ["M9", 654.48, 50.0],
    ["M9", 49.68, 100.0], ["M9", 92.88, 100.0], ["M9", 157.68, 100.0], ["M9", 200.88, 100.0], ["M9", 244.08, 100.0],
    ["M9", 308.88, 100.0], ["M9", 352.08, 100.0], ["M9", 395.28, 100.0], ["M9", 460.08, 100.0], ["M9", 503.28, 100.0],
    ["M9", 546.48, 100.0], ["M9", 589.68, 100.0], ["M9", 654.48, 100.0],
    ["M9", 49.68, 150.0], ["M9", 92.88, 150.0], ["M9", 157.68, 150.0], ["M9", 200.88, 150.0], ["M9", 244.08, 150.0],
    ["M9", 308.88, 150.0], ["M9", 352.08, 150.0], ["M9", 395.28, 150.0], ["M9", 460.08, 150.0], ["M9", 503.28, 150.0],
    ["M9", 546.48, 150.0], ["M9", 589.68, 150.0], ["M9", 654.48, 150.0],
]

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "sfr_flow_engine"
text   = ["if (c_next_q[0]) begin"]
reason = "way 0 is always the first match tried, so the next match after an unconfirmed one is never way 0"

# -----------------------------------------------------------------------------
# Metal-only change against release 1.1
# -----------------------------------------------------------------------------

[frozen]
start  = "build/sfr_top/6_final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal revision 1 rewires spare cells of the release 1.1 layout; every cell, filler, tap, pin and the clock tree stay in place"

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
# Only the two functional flat runs are made, which the clock tree check
# reads, to halve the command's time.
[[fault]]
name    = "slow_partition_clock"
build   = "python3 tests/cases/faults/slow_net.py build/sfr_top/6_final.spef --instance u_pipe3 --pin clk --factor 50"
command = "make signoff-timing FLAT_RUNS='func:slow func:fast' SIGNOFF_THREADS=1"
says    = "CLOCK_TREE FAIL insertion"
needs   = ["build/sfr_pipe/6_final.odb", "build/sfr_top/6_final.odb", "build/sfr_pipe/6_final.spef", "build/sfr_top/6_final.spef"]

# Every data net of the partition's worst setup path, five times slower in
# every copy
[[fault]]
name    = "slow_partition_path"
build   = "python3 tests/cases/faults/slow_net.py build/sfr_pipe/6_final.spef --worst-path build/sfr_pipe/reports/6_final_setup_slow.rpt --whole-path --factor 5"
command = "make signoff-timing FLAT_RUNS='func:slow func:fast' SIGNOFF_THREADS=1"
says    = "FLAT_TIMING FAIL setup in func at slow"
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
