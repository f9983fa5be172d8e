# Purchasel-MSHR top clock tree: before the tree

source $::env(PROJECT_DIR)/flow/common/cts.tcl

# Free the bands before the response RAM pins for hold buffers
remove_pin_bands

# Estimate clock wires on M5, where the tree runs, not the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the partition clock pins off the clock net
# The tree builder would hang them on the gates' and RAMs' tree and delay
# every top register by the partition's insertion delay to match. They get a
# trunk of their own from the clock port after the tree (post_cts.tcl).
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pin [[[ord::get_db_block] findInst $bank] findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    error "Clock tree: $bank/clk is not connected"
  }
  $pin disconnect
}
puts "Clock tree: partition clock pins taken off the clock net"
