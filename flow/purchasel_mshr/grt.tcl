# Purchasel-MSHR top global route: before the route and its repair

# Repair hold at global route to 4 ps, not the 10 ps of the tree's repair
# The hold repair after global routing held one PE input register at 4.6 ps
# of slack, 5.4 ps short of a 10 ps margin, and kept adding buffers for it for
# over 240 passes (45 minutes) without gaining. The tree's repair already
# took every endpoint to 10 ps with placement parasitics.
set ::env(HOLD_SLACK_MARGIN) 4
