# Visby-SFR pipe partition, five-row derivative (sfr_pipe_r5): limits from the specification.
# Every limit is the 850 MHz base partition's but the cell ceiling; the outline is
# added when the derivative's RTL is frozen.
# One hardened partition per ingress pipe, placed four times at the top.

kind = "block"
kit = "asap7"
cells = 75000                      # ceiling: twice the planned 37,500 cells (row-count table, five rows)

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"                   # partitions route on M1 to M6
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0              # sketch row SRAM, five per partition, for IR analysis

# Core clock: 850 MHz in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Throughput: one descriptor per two core cycles (0.425 G/s per pipe)
[[goal]]
figure = "bench_pipe_descriptor_rate_gps"
min = 0.425
