# =============================================================================
# sfr_top.common.toml   Sign-off settings of the top at both grades
# =============================================================================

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

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each into a plain two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_q*"]
reason = "register port request, into clk through a two-flop synchronizer outside the core reset, so that a core reset keeps a request and its acknowledge"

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
reason = "read data loaded once for each acknowledge and held until the synchronized request falls, after reg_clk has loaded it on the synchronized acknowledge"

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
