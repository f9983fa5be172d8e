# Purchasel-MSHR top-level macro placement

source $::env(PROJECT_DIR)/flow/common/macros.tcl
lassign [core_box] core_xmin core_ymin core_xmax core_ymax
set column_width $::env(TOP_COLUMN)
set channel $::env(TOP_CHANNEL)

# Return the macros of a master, keyed by the index in their instance names
proc indexed_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# Place the banks, two a row, with their pins facing the spine
# Banks 0 and 1 sit north at R0, banks 2 and 3 south mirrored about x.
set banks [indexed_macros mshr_bank {^u_bank([0-3])$}]
if {[dict size $banks] != 4} {
  error "found [dict size $banks] banks, expected four"
}
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set spine_bottom [expr {$::env(TOP_MARGIN) + $bank_height}]
set spine_top [expr {$spine_bottom + $::env(TOP_SPINE)}]
set west_x $column_width
set east_x [expr {$column_width + $bank_width + $channel}]
set south_y [expr {$spine_bottom - $bank_height}]
foreach {index orient x y} [list 0 R0 $west_x $spine_top 1 R0 $east_x $spine_top \
                                 2 MX $west_x $south_y 3 MX $east_x $south_y] {
  place_macro_inside [dict get $banks $index] $orient $x $y
}

# Place the response buffers in two rows of eight in the spine's west half
# Ports 0 to 7 sit along the north banks and ports 8 to 15 along the south
# banks, in port order from the west. The request crossbar keeps the first
# 22 um of the spine, and each buffer's pins face west with a band before
# them for hold buffers.
set buffers [indexed_macros fakeregfile_32x46 {^g_response\\?\[([0-9]+)\\?\]\.}]
if {[dict size $buffers] != 16} {
  error "found [dict size $buffers] response buffers, expected sixteen"
}
lassign [macro_size [dict get $buffers 0]] buffer_width buffer_height
set first_x [expr {$column_width + 22.0}]
set pitch 9.6
set edge_gap 2.0
set band_depth 3.5
dict for {port buffer} $buffers {
  set x [expr {$first_x + ($port % 8) * $pitch + $band_depth}]
  if {$port < 8} {
    set y [expr {$spine_top - $edge_gap - $buffer_height}]
  } else {
    set y [expr {$spine_bottom + $edge_gap}]
  }
  place_macro_inside $buffer R0 $x $y
  pin_edge_band $buffer $band_depth
}

# Remove the rows in the channels between banks and in the die margins
# Only the spine and the west column hold cells. A repair buffer that the
# placer drops into a channel drives wires across a bank, where the top has
# no horizontal layer.
lassign [macro_box [dict get $banks 0]] - - north_west_xmax north_ymax
lassign [macro_box [dict get $banks 1]] north_east_xmin - north_east_xmax -
lassign [macro_box [dict get $banks 2]] - south_ymin south_west_xmax -
lassign [macro_box [dict get $banks 3]] south_east_xmin - south_east_xmax -
foreach region [list \
    [list $north_west_xmax $spine_top $north_east_xmin $core_ymax] \
    [list $south_west_xmax $core_ymin $south_east_xmin $spine_bottom] \
    [list $north_east_xmax $spine_top $core_xmax $core_ymax] \
    [list $south_east_xmax $core_ymin $core_xmax $spine_bottom] \
    [list $column_width $north_ymax $core_xmax $core_ymax] \
    [list $column_width $core_ymin $core_xmax $south_ymin]] {
  cut_rows_in $region
}

# Keep the west routing column for wires, repeaters and the grid
create_blockage -region [list $core_xmin $core_ymin $column_width $core_ymax] -soft
