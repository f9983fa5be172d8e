# Partition feed points under the top's M7 straps
# Prints the [power] sources of signoff/mshr_bank.toml: one point where each
# M7 supply strap of the top crosses an M6 supply strap of the partition, in
# the partition's own coordinates.

# Keep each line whole: with the default buffer, OpenROAD's stdout loses
# characters at 4 kB boundaries of a long line.
fconfigure stdout -buffersize 1000000

set top_file $::env(TOP_DB)
set bank_file $::env(BANK_DB)
set instance [expr {[info exists ::env(BANK_INSTANCE)] ? $::env(BANK_INSTANCE) : "u_bank0"}]

# Return the strap boxes of each supply net on one layer, in microns
proc strap_boxes {block layer_name} {
  set boxes {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "partition_sources: no net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        dict lappend boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          ord::dbu_to_microns $value
        }]
      }
    }
  }
  return $boxes
}

# Find the partition's place and the top's M7 straps over it
read_db $top_file
set top [ord::get_db_block]
set bank [$top findInst $instance]
if {$bank eq "NULL"} {
  error "partition_sources: no instance $instance in $top_file"
}
set bank_box [$bank getBBox]
set bank_xmin [ord::dbu_to_microns [$bank_box xMin]]
set bank_xmax [ord::dbu_to_microns [$bank_box xMax]]
set top_straps [strap_boxes $top M7]
set strap_x {}
dict for {name boxes} $top_straps {
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    set centre [expr {($xmin + $xmax) / 2.0}]
    if {$centre > $bank_xmin && $centre < $bank_xmax} {
      dict lappend strap_x $name [expr {$centre - $bank_xmin}]
    }
  }
}

# Cross them with the partition's own M6 supply straps
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $bank_file
set block [[$bank_db getChip] getBlock]
set bank_straps [strap_boxes $block M6]
foreach name {VDD VSS} {
  if {![dict exists $strap_x $name] || ![dict exists $bank_straps $name]} {
    error "partition_sources: $name has no M7 strap over the partition or no M6 strap in it"
  }
  set points {}
  foreach box [dict get $bank_straps $name] {
    lassign $box xmin ymin xmax ymax
    set y [expr {($ymin + $ymax) / 2.0}]
    foreach x [lsort -real [dict get $strap_x $name]] {
      if {$x > $xmin && $x < $xmax} {
        lappend points [format {["M6", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    error "partition_sources: no crossing for $name"
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
