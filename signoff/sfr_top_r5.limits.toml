# Visby-SFR reporter top, five-row derivative (sfr_top_r5): limits from the specification.
# Every limit is the 850 MHz base top's; the outline is added when the derivative's
# RTL is frozen. Four five-row partitions, the shared candidate, heap and record
# logic, four SRAMs.

kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the top's own planned 14,000 cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; each partition holds 1.0

[routing]
top_layer = "M7"                   # top-level signals up to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x128 = 3.0              # record table
fakeram_256x64 = 2.0               # record counters
fakeram7_128x64 = 1.5              # rank heap
fakeram7_256x32 = 1.5              # residency index

# Core clock: 850 MHz in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Register clock: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Descriptor buses, four pipes on the north edge
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Export bus on the east edge
[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register port on the register clock
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chain inputs and outputs at the 100 MHz shift clock
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Every other port: drive and load only
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: four pipes at one descriptor per two core cycles, 1.7 G/s
[[goal]]
figure = "bench_descriptor_rate_gps"
min = 1.7
