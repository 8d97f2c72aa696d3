# =============================================================================
# sfr_pipe.common.toml   Sign-off settings of the partition at both grades
# =============================================================================

# -----------------------------------------------------------------------------
# Port budgets, derived from the top's budgets, strip delays and the measured
# clock offsets (specification, section 10)
# -----------------------------------------------------------------------------

# Clock, from the top's clock tree
[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Descriptor ports, behind one north strip buffer each
[[timing.port]]
name      = "desc_*"
input_ns  = [-0.035, 0.640]
output_ns = [-0.010, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Candidate link, to and from the credit receiver in the south strip
[[timing.port]]
name      = "cand_*"
input_ns  = [0.000, 0.250]
output_ns = [-0.030, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Configuration port, through registers of the south strip
[[timing.port]]
name      = "cfg_*"
input_ns  = [0.000, 0.250]
output_ns = [-0.035, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Threshold, epoch pulse and reset, from the strip registers
[[timing.port]]
name      = "thresh_rank*"
input_ns  = [0.000, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "epoch_start"
input_ns  = [0.000, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "rst_n"
input_ns  = [0.000, 0.250]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan chains, partition to partition in functional mode
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.000, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.025, 0.700]
load_ff   = 4.0

# Scan chains from and to the tester in scan shift
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [-0.025, 4.350]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [-0.025, 4.350]
load_ff   = 4.0

# Scan enable, held by case analysis in both modes
[[timing.port]]
name      = "scan_en"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into eight chains in the layout"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["desc_data[132]", "desc_data[133]", "desc_data[134]", "desc_data[135]",
          "desc_data[136]", "desc_data[137]", "desc_data[138]", "desc_data[139]",
          "desc_data[140]", "desc_data[141]", "desc_data[142]", "desc_data[143]",
          "desc_data[144]", "desc_data[145]", "desc_data[146]", "desc_data[147]",
          "desc_data[148]", "desc_data[149]", "desc_data[150]", "desc_data[151]",
          "desc_data[152]", "desc_data[153]", "desc_data[154]", "desc_data[155]",
          "desc_data[156]", "desc_data[157]", "desc_data[158]", "desc_data[159]"]
reason = "descriptor bits 159:132 are reserved and ignored by the specification (section 2.1)"

# -----------------------------------------------------------------------------
# Coverage and mutants
# -----------------------------------------------------------------------------

# The top reads only bits 15:0 of the row-0 hash, so the partition's own
# bench checks every candidate field at the partition port.
[[extra_bench]]
top       = "sfr_pipe_tb"
files     = ["model/sfr_model_pkg.sv", "tb/sfr_tb_pkg.sv", "tb/sfr_pipe_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=partition +seed=1", "+test=partition +seed=2"]
