# Macro helpers

# Return the one instance of a macro master, found by name pattern
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: [llength $found] instances of $pattern, expected one"
  }
  return [lindex $found 0]
}

# Return the core box in microns as {xmin ymin xmax ymax}
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    ord::dbu_to_microns $value
  }]
}

# Return a macro's width and height in microns
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Return a placed macro's box in microns as {xmin ymin xmax ymax}
proc macro_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
}

# Place a macro at a corner point, pulled back inside the core
# place_macro snaps the pins to the routing tracks, which can push a macro
# that is flush with an edge just outside it.
proc place_macro_inside {inst orient x y} {
  lassign [core_box] core_xmin core_ymin core_xmax core_ymax
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $y]
    lassign [macro_box $inst] xmin ymin xmax ymax
    set dx [expr {$xmax > $core_xmax ? $core_xmax - $xmax - 0.01 : ($xmin < $core_xmin ? $core_xmin - $xmin + 0.01 : 0)}]
    set dy [expr {$ymax > $core_ymax ? $core_ymax - $ymax - 0.01 : ($ymin < $core_ymin ? $core_ymin - $ymin + 0.01 : 0)}]
    if {$dx == 0 && $dy == 0} {
      return
    }
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  error "[$inst getName] does not fit inside the core at $x $y"
}

# Keep placement out of a band in front of a macro's pin edge
# The kit's SRAM pins are all on the master's west edge. The band is removed
# before clock tree synthesis, so that hold buffers can use it.
proc pin_edge_band {inst depth} {
  lassign [macro_box $inst] xmin ymin xmax ymax
  if {[$inst getOrient] in {MY R180}} {
    set band [list $xmax $ymin [expr {$xmax + $depth}] $ymax]
  } else {
    set band [list [expr {$xmin - $depth}] $ymin $xmin $ymax]
  }
  puts "Band in front of [$inst getName]: $band"
  create_blockage -region $band -soft
  return $band
}

# Remove the row sites inside a region, so that nothing is placed there
# Each row that crosses the region is replaced by its pieces on either side.
proc cut_rows_in {region} {
  set block [ord::get_db_block]
  lassign [lmap value $region {ord::microns_to_dbu $value}] xmin ymin xmax ymax
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ymin || [$box yMin] >= $ymax || [$box xMax] <= $xmin || [$box xMin] >= $xmax} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_xmin [$box xMin]
    set row_xmax [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row

    set west_sites [expr {max(0, ($xmin - $row_xmin) / $site_width)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_xmin $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_xmin + (($xmax - $row_xmin + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {max(0, ($row_xmax - $east_start) / $site_width)}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}
