# Test edit for the routed ECO round

# Put a buffer ahead of one fill buffer data input with odb alone, as a
# functional edit would, and name the two nets whose connections changed
set block [ord::get_db_block]
set load [$block findITerm {u_fill_buffer_ram.u_ram/wd_in[91]}]
if {$load eq "NULL" || [$load getNet] eq "NULL"} {
  error "ECO test edit: no connected pin u_fill_buffer_ram.u_ram/wd_in\[91\]"
}
set driven_net [$load getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_test_buffer]
set buffered_net [odb::dbNet_create $block eco_test_net]
lassign [$load getAvgXY] found x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
$load disconnect
$load connect $buffered_net
[$buffer findITerm A] connect $driven_net
[$buffer findITerm Y] connect $buffered_net
set ::eco_touched_nets [list [$driven_net getName] [$buffered_net getName]]
puts "ECO test edit: eco_test_buffer between [$driven_net getName] and u_fill_buffer_ram.u_ram/wd_in\[91\]"
