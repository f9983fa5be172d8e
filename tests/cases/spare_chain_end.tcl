# A scan chain that ends on a spare flop
#
# Reads the ECO-ready partition's placed database, hands the net that the
# last flop of chain 0 drives towards scan_out[0] to a spare flop's QN, and
# runs the placement hook's chain-end test on it, which must stop.

source $::env(PROJECT_DIR)/flow/common/spares.tcl
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Walk back from scan_out[0] through the port buffers to the chain's last flop
set net [[$block findBTerm {scan_out[0]}] getNet]
set driver [spare_driver $net]
while {[string match BUF* [[$driver getMaster] getName]]} {
  set net [[$driver findITerm A] getNet]
  set driver [spare_driver $net]
}
set spare ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "case: no spare flop in $::env(CASE_SOURCE)"
}
puts "case: [$driver getName] hands net [$net getName] to [$spare getName]"
[$driver findITerm QN] disconnect
[$spare findITerm QN] disconnect
[$spare findITerm QN] connect $net
spare_chain_ends
