# Purchasel-MSHR top level, the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                      # ceiling, set at twice the first estimate of 18,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_32x46 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz shift
uncertainty_ns = [0.008, 0.033]

# PE-cluster ports, where the cluster edge abuts
[[timing.port]]
name = "pe_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

# memory port, with the NoC router across the die
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# throughput, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_requests_per_cycle"
min = 4.0

[[goal]]
figure = "bench_fill_lines_per_cycle"
min = 0.5

[[goal]]
figure = "bench_fill_words_per_cycle"
min = 8.0

# Outline fixed at RTL freeze: 252.2 by 278.96 um die, four partitions, the
# spine and the west routing column
[[goal]]
figure = "die_area_um2"
max = 70354
