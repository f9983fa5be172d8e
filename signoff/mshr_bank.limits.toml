# MSHR bank partition, the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the planned 21,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeregfile_128x64 = 2.0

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

# Outline fixed at RTL freeze: 113.4 by 87.48 um die, about 1.3:1, sized
# for the specification's 56% utilization of the core
[[goal]]
figure = "die_area_um2"
max = 9921
