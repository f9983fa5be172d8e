# Purchasel-MSHR top level, ECO-ready base (release 1.1): sign-off configuration
# The variant ready is the base top with clusters of spare cells, built around the ECO-ready partition
# and closed by the base's closure round (variant ready_closure) and a second round (ready_final, mk/ready.mk). It has the base's
# design, limits and settings; the spare cells have no load and every input on a tie-low cell.
include = ["signoff/purchasel_mshr.limits.toml", "signoff/purchasel_mshr.common.toml"]
name = "purchasel_mshr-$variant"
design = "designs/purchasel_mshr.json"
patience = 6

[vars]
flow = "build/flow"                # the flow's work folder
variant = "ready"                  # the ORFS variant of the ECO-ready base, at both levels
layout = "ready_final"             # the ORFS variant of the final layout: the second round on the closed top

[files]
synth = "$flow/results/asap7/purchasel_mshr/$variant/1_2_yosys.v"
odb = "$flow/results/asap7/purchasel_mshr/$layout/6_final.odb"
gds = "$flow/results/asap7/purchasel_mshr/$layout/6_final.gds"

# The ECO-ready partition, from its own passing sign-off
[[macro]]
name = "mshr_bank"
lef = "$flow/mshr_bank/views_$variant/mshr_bank.lef"
gds = "$flow/results/asap7/mshr_bank/$variant/6_final.gds"
lib = { slow = "$flow/mshr_bank/views_$variant/mshr_bank_slow.lib", fast = "$flow/mshr_bank/views_$variant/mshr_bank_fast.lib", typical = "$flow/mshr_bank/views_$variant/mshr_bank_typical.lib" }
report = "build/signoff/mshr_bank-$variant/report.json"
