# Visby-SFR pipe partition (sfr_pipe), 1 GHz speed grade: limits from the specification.
# Every limit is the 850 MHz grade's but the core clock period and the throughput,
# which is one descriptor per two core cycles at 1 GHz.
# One hardened partition per ingress pipe, placed four times at the top.

kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"                   # partitions route on M1 to M6
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 3.0              # sketch row SRAM, for IR analysis

# Core clock: 1 GHz in the functional mode. The same layout is also signed off
# at 850 MHz under sfr_pipe.limits.toml.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Throughput: one descriptor per two core cycles (0.5 G/s per pipe at 1 GHz)
[[goal]]
figure = "bench_pipe_descriptor_rate_gps"
min = 0.5

# Outline of the 850 MHz grade (142.074 x 113.4 um): the speed grade keeps the footprint
[[goal]]
figure = "die_area_um2"
max = 16112
