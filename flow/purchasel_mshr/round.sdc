# Constraints of the ECO-ready top's second round: sign-off's parasitics first
#
# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read (at_mean_arrival). A routed round (flow/common/eco_route.tcl) reads them
# before sign-off's parasitics, so that they pick it from the database's own wires: on the closure
# round of run 031 the round's register read 35 ps from sign-off's, and PE inputs of port 15 met
# hold by +30.4 ps in the round and missed it by 3.8 ps in sign-off. Read from here (FLOW_SDC_FILE),
# sign-off's parasitics come first, so that the round counts from sign-off's register; the round
# reads them again after the constraints, whose port loads are timed wrongly until then.
foreach {corner spef} $::env(ECO_SPEF) {
  read_spef -corner $corner $spef
}
set ::eco_sdc_after_parasitics 1
source $::env(PROJECT_DIR)/constraints/purchasel_mshr.sdc
