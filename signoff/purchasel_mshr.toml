# Purchasel-MSHR top level, sign-off configuration
include = ["signoff/purchasel_mshr.limits.toml", "signoff/purchasel_mshr.common.toml"]
design = "designs/purchasel_mshr.json"
patience = 6

[vars]
flow = "build/flow"                # the flow's work folder
layout = "closure"                 # the ORFS variant of the final layout: the closure round on the routed top (make layout-top-closed)

[files]
synth = "$flow/results/asap7/purchasel_mshr/base/1_2_yosys.v"
odb = "$flow/results/asap7/purchasel_mshr/$layout/6_final.odb"
gds = "$flow/results/asap7/purchasel_mshr/$layout/6_final.gds"

[[macro]]
name = "mshr_bank"
lef = "$flow/mshr_bank/views/mshr_bank.lef"
gds = "$flow/results/asap7/mshr_bank/base/6_final.gds"
lib = { slow = "$flow/mshr_bank/views/mshr_bank_slow.lib", fast = "$flow/mshr_bank/views/mshr_bank_fast.lib", typical = "$flow/mshr_bank/views/mshr_bank_typical.lib" }
report = "build/signoff/mshr_bank/report.json"
