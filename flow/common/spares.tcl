# Spare and ECO-ready cells

# Each spare input takes a tie-low cell of its own group, placed among its
# loads, so that an ECO can take the input off the tie by metal alone.
set ::spare_tie_master TIELOx1_ASAP7_75t_R
set ::spare_tie_loads 8
set ::spare_tie_span 10
set ::spare_tie_count 0
set ::spare_cell_count 0
set ::spare_ready_count 0

proc spare_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Put a cell at a point of the core; detailed placement legalizes it later
proc spare_place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set width [$site getWidth]
  set height [$site getHeight]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $width * $width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $height * $height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc spare_create {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  spare_place $inst $x $y
  return $inst
}

# Inputs of a spare cell that a tie takes: every signal input but a flop's
# clock and scan pins, which spare_flop connects
proc spare_inputs {inst} {
  set pins {}
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {$sequential && [$mterm getName] in {CLK SE SI}} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

# Tie a list of input pins, in the order given, in groups of at most
# spare_tie_loads pins within spare_tie_span um of the group's first pin
proc spare_tie {iterms} {
  set groups {}
  set group {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    if {[llength $group] > 0} {
      lassign [[[lindex $group 0] getInst] getLocation] first_x first_y
      set span [expr {abs($x - $first_x) + abs($y - $first_y)}]
      if {[llength $group] == $::spare_tie_loads || $span > [spare_um $::spare_tie_span]} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $iterm
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  set block [ord::get_db_block]
  foreach group $groups {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
    }
    set name "spare_tie_$::spare_tie_count"
    incr ::spare_tie_count
    set tie [spare_create $name $::spare_tie_master \
      [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set net [odb::dbNet_create $block "${name}_lo"]
    [$tie findITerm L] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
  }
}

# Connect a spare flop's clock to the clock port's net, so that the tree
# takes it as a sink, and its scan enable to the scan enable port's net, as
# every other scan flop's. Its scan input stays open here: the spares are
# placed ahead of the chains, and the stitch takes each spare flop into the
# chain that passes it, so that a used spare needs no scan change.
proc spare_flop {inst} {
  set block [ord::get_db_block]
  foreach {pin port} [list CLK $::spare_clock_port SE scan_en] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "spares: no net on port $port for [$inst getName]/$pin"
    }
    [$inst findITerm $pin] connect [$bterm getNet]
  }
}

# Return the cell that drives a net, or NULL
proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Stop if a chain ends on a spare flop, through the port buffers: the scan
# output would be the spare's only load, and the ECO generator and the
# equivalence cut take a spare flop whose output drives no more than scan
# inputs for unused. Returns the number of scan outputs read.
proc spare_chain_ends {} {
  set block [ord::get_db_block]
  set outputs 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    incr outputs
    set driver [spare_driver [$bterm getNet]]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [spare_driver $net]}]
    }
    if {$driver ne "NULL" && [string match spare_* [$driver getName]]} {
      error "spares: [$bterm getName] is driven by spare flop [$driver getName]"
    }
  }
  if {$outputs == 0} {
    error "spares: no scan output port"
  }
  puts "spares: no chain of $outputs scan outputs ends on a spare flop"
  return $outputs
}

# Split the placed cells whose names match a pattern into groups by k-means
# and return each group's centre
proc spare_centres {pattern count} {
  set block [ord::get_db_block]
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend points [list $x $y]
    }
  }
  if {[llength $points] < $count} {
    error "spares: $pattern matches [llength $points] cells, fewer than $count clusters"
  }
  set points [lsort -integer -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lindex $points [expr {(2 * $k + 1) * [llength $points] / (2 * $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums {}
    for {set k 0} {$k < $count} {incr k} {
      lappend sums {0 0 0}
    }
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sums $k] sum_x sum_y members
      if {$members > 0} {
        lappend moved [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      } else {
        lappend moved [lindex $centres $k]
      }
    }
    set centres $moved
  }
  return $centres
}

# Place clusters of the spare mix over the cells that a pattern matches
proc spare_clusters {name pattern count} {
  set inputs {}
  set index 0
  foreach centre [spare_centres $pattern $count] {
    lassign $centre x y
    foreach {master copies} $::spare_mix {
      regsub {_ASAP7.*} $master {} short
      for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [spare_create "spare_${name}${index}_[string tolower $short]_$copy" $master $x $y]
        incr ::spare_cell_count
        if {[[$inst getMaster] isSequential]} {
          spare_flop $inst
        }
        lappend inputs {*}[spare_inputs $inst]
      }
    }
    spare_tie $inputs
    set inputs {}
    incr index
  }
  puts "spares: $count clusters over $pattern, $::spare_cell_count spare cells and $::spare_tie_count ties so far"
}

# Place the cells that the planned ECO adds where its routed round put them
proc spare_ready {table} {
  set inputs {}
  set file [open $table]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line "\t"] kind name master x y
    if {$kind ne "add"} {
      continue
    }
    set inst [spare_create "ready_$name" $master [spare_um $x] [spare_um $y]]
    incr ::spare_ready_count
    lappend inputs {*}[spare_inputs $inst]
  }
  close $file
  set inputs [lsort -command spare_compare_place $inputs]
  spare_tie $inputs
  puts "spares: $::spare_ready_count cells of the planned ECO placed, $::spare_tie_count ties so far"
}

# Order pins by bands of ten rows, then from west to east
proc spare_compare_place {a b} {
  set band [spare_um 2.7]
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  if {$ay / $band != $by / $band} {
    return [expr {$ay / $band - $by / $band}]
  }
  return [expr {$ax - $bx}]
}

# Give the cells that the planned ECO resizes their larger size
proc spare_resize {table} {
  set block [ord::get_db_block]
  set file [open $table]
  set resized 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line "\t"] kind name master
    if {$kind ne "resize"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spares: no cell $name to resize to $master"
    }
    set new_master [[ord::get_db] findMaster $master]
    if {$new_master eq "NULL"} {
      error "spares: no master $master"
    }
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster $new_master
    }
    incr resized
  }
  close $file
  puts "spares: $resized cells at the size that the ECO gives them"
}
