# Spare and ECO-ready cells of a final layout: where they stand and whether a revision uses them
#
# Reads SPARE_DB and writes SPARE_TABLE, one row per spare_, ready_ and spare_tie_ cell: name, cluster,
# master, place (um, lower left) and use. A cell is used when one of its outputs drives a load other
# than a scan flop's SI, directly or through hold buffers that lead only there (a spare flop stands in
# a scan chain while unused); a tie counts the spare inputs that it still holds. The summary lists each cluster's centre and cells.
# Generated tables are written by make spare-cells; see doc/integration.rst.

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Whether a cell's outputs drive a load that the function reads: any load but a scan flop's SI and
# but a cell whose outputs reach only such pins (a scan path's hold buffer), through any depth. The
# answer is kept for each cell, and the walk stops at the first such load.
set ::spare_drives_cache [dict create]
proc spare_drives {inst} {
  set name [$inst getName]
  if {[dict exists $::spare_drives_cache $name]} {
    return [dict get $::spare_drives_cache $name]
  }
  set drives 0
  foreach iterm [$inst getITerms] {
    if {$drives || [[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set drives 1
      break
    }
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {$load eq $inst || [$other isOutputSignal]} {
        continue
      }
      if {[[$load getMaster] isSequential]} {
        if {[[$other getMTerm] getName] ne "SI"} {
          set drives 1
          break
        }
      } elseif {[spare_drives $load]} {
        set drives 1
        break
      }
    }
  }
  dict set ::spare_drives_cache $name $drives
  return $drives
}

# Loads of a cell's outputs, other than the cell's own pins: the inputs that a tie holds
proc spare_loads {inst} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  return $loads
}

set rows {}
set clusters [dict create]
set counts [dict create spare 0 spare_used 0 ready 0 ready_used 0 tie 0 tie_loads 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![string match ready_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set loads [spare_loads $inst]
  if {[string match spare_tie_* $name]} {
    set kind tie
    set cluster -
    dict incr counts tie
    dict incr counts tie_loads $loads
    set use "holds $loads inputs"
  } elseif {[string match ready_* $name]} {
    set kind ready
    set cluster planned_eco
    dict incr counts ready
    set used [spare_drives $inst]
    set use [expr {$used ? "used" : "free"}]
    if {$used} { dict incr counts ready_used }
  } else {
    set kind spare
    if {![regexp {^spare_([a-z]+[0-9]+)_} $name -> cluster]} {
      error "spare-cells: cannot tell the cluster of $name"
    }
    dict incr counts spare
    set used [spare_drives $inst]
    set use [expr {$used ? "used" : "free"}]
    if {$used} { dict incr counts spare_used }
  }
  lappend rows [list $name $kind $cluster $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $use]
  if {$kind eq "spare"} {
    dict lappend clusters $cluster [list $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $use]
  }
}
if {[llength $rows] == 0} {
  error "spare-cells: $::env(SPARE_DB) holds no spare or ECO-ready cell"
}

set out [open $::env(SPARE_TABLE) w]
puts $out "# Spare and ECO-ready cells of $::env(SPARE_LABEL), written by scripts/spare_cells.tcl (make spare-cells)"
puts $out "# name\tkind\tcluster\tmaster\tx_um\ty_um\tuse"
foreach row [lsort -index 0 $rows] {
  lassign $row name kind cluster master x y use
  puts $out [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $kind $cluster $master $x $y $use]
}
close $out

# One line a cluster: centre, cell count, used count, functions
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set sum_x 0.0
  set sum_y 0.0
  set used 0
  set functions [dict create]
  foreach cell $cells {
    lassign $cell master x y use
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$use eq "used"} { incr used }
    regsub {x[0-9p]+f?_ASAP7.*} $master {} function
    dict incr functions $function
  }
  set list {}
  dict for {function count} $functions { lappend list "$count $function" }
  puts [format "spare-cells cluster %-12s centre (%.1f, %.1f) um, %d cells, %d used: %s" $cluster \
    [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}] [llength $cells] $used [join $list ", "]]
}
puts [format "spare-cells %s: %d spare cells (%d used), %d planned ECO cells (%d used), %d ties holding %d inputs" \
  $::env(SPARE_LABEL) [dict get $counts spare] [dict get $counts spare_used] [dict get $counts ready] \
  [dict get $counts ready_used] [dict get $counts tie] [dict get $counts tie_loads]]
