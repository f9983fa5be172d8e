# Purchasel-MSHR top level, ECO revision: sign-off configuration
# The ECO revision's top is the base's closed top layout around the ECO partition (make layout-top-eco):
# the requirements freeze the top for the ECO, so only the partition's GDS and views change. The
# sign-off file format cannot switch tables by a variable, so the ECO revision has this file of its own,
# with the base's limits and shared settings.
include = ["signoff/purchasel_mshr.limits.toml", "signoff/purchasel_mshr.common.toml"]
name = "purchasel_mshr-$variant"
design = "build/eco/purchasel_mshr_eco.json"
patience = 6

[vars]
flow = "build/flow"                # the flow's work folder
variant = "eco"                    # the ORFS variant of the ECO revision, at both levels
base = "closure"                   # the ORFS variant of the base's final top layout

# The top's RTL is the same in both revisions, so its synthesized netlist is the base's
[files]
synth = "$flow/results/asap7/purchasel_mshr/base/1_2_yosys.v"
odb = "$flow/results/asap7/purchasel_mshr/$variant/6_final.odb"
gds = "$flow/results/asap7/purchasel_mshr/$variant/6_final.gds"

# Frozen against the base's final top
# The ECO top's database is the base's own (the partition's abstract does not change), and sign-off
# refuses a start that is the final file itself, so the start is the base's final layout as DEF.
[frozen]
start = "$flow/results/asap7/purchasel_mshr/$base/6_final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the requirements freeze the top for the ECO; only the partition inside it changes"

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
