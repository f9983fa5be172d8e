# Bump feed points of the top grid
# Prints the [power] sources of signoff/purchasel_mshr.common.toml: one point per bump,
# bumps every BUMP_PITCH_Y um along a supply's M9 strap, on the first of its
# straps from the west edge and on each one at least BUMP_PITCH_X um east of
# the last strap chosen.

# Keep each line whole: with the default buffer, OpenROAD's stdout loses
# characters at 4 kB boundaries of a long line.
fconfigure stdout -buffersize 1000000

set db_file $::env(BUMP_DB)
set pitch_y [expr {[info exists ::env(BUMP_PITCH_Y)] ? $::env(BUMP_PITCH_Y) : 43.2}]
set pitch_x [expr {[info exists ::env(BUMP_PITCH_X)] ? $::env(BUMP_PITCH_X) : 21.6}]
read_db $db_file
set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

# Collect the M9 strap centres of each supply net
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "bump_sources: no net $name in $db_file"
  }
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
    }
  }
  set points {}
  set last -1e9
  foreach x [lsort -real -unique $centres] {
    if {$x - $last < $pitch_x - 0.001} {
      continue
    }
    set last $x
    for {set y [expr {$pitch_y / 2.0}]} {$y < $die_height} {set y [expr {$y + $pitch_y}]} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  if {[llength $points] == 0} {
    error "bump_sources: net $name has no M9 strap"
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
