# Purchasel-MSHR top level, ECO revision on the ECO-ready base (release 1.1): sign-off configuration
# The top of release 1.1's ECO revision is the ECO-ready top's closed layout around the metal-only ECO
# partition (make layout-top-ready-eco): the requirements freeze the top for the ECO, so only the
# partition's GDS and views change. It has the base's limits and shared settings.
include = ["signoff/purchasel_mshr.limits.toml", "signoff/purchasel_mshr.common.toml"]
name = "purchasel_mshr-$variant"
design = "build/eco/purchasel_mshr_eco.json"
patience = 6

[vars]
flow = "build/flow"                # the flow's work folder
variant = "ready_eco"              # the ORFS variant of the metal-only ECO, at both levels
base = "ready_final"               # the ORFS variant of the ECO-ready base's final top layout

# The top's RTL is the same in both revisions, so its synthesized netlist is the base's
[files]
synth = "$flow/results/asap7/purchasel_mshr/ready/1_2_yosys.v"
odb = "$flow/results/asap7/purchasel_mshr/$variant/6_final.odb"
gds = "$flow/results/asap7/purchasel_mshr/$variant/6_final.gds"

# Frozen against the ECO-ready base's final top, its cell layers included
# The ECO top's database is the base's own (the partition's abstract does not change), and sign-off
# refuses a start that is the final file itself, so the start is the base's final layout as DEF.
[frozen]
start = "$flow/results/asap7/purchasel_mshr/$base/6_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "the requirements freeze the top for the ECO, and the metal-only ECO changes no cell at either level; only the partition's wires inside it change"

# The ECO partition, from its own passing sign-off
[[macro]]
name = "mshr_bank"
lef = "$flow/mshr_bank/views_$variant/mshr_bank.lef"
gds = "$flow/results/asap7/mshr_bank/$variant/6_final.gds"
lib = { slow = "$flow/mshr_bank/views_$variant/mshr_bank_slow.lib", fast = "$flow/mshr_bank/views_$variant/mshr_bank_fast.lib", typical = "$flow/mshr_bank/views_$variant/mshr_bank_typical.lib" }
report = "build/signoff/mshr_bank-$variant/report.json"

# The ECO run of the bench; the design description holds the twelve runs of the base with +eco
[[extra_bench]]
top = "purchasel_mshr_tb"
files = ["tb/*.sv"]
inc = ["tb"]
plusargs = ["+test=late_merge +eco"]

# A metal-only ECO: no cell added, removed, moved or resized at the top
[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 0
