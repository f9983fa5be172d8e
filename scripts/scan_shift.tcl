# Scan netlist and chain map of one level

# Stop on anything that cannot be read or traced
proc stop {message} {
  puts "FAIL  $message"
  puts "SCAN SHIFT FAIL"
  exit 1
}

foreach name {SCAN_LEVEL SCAN_DB SCAN_NETLIST SCAN_CHAINS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set level $::env(SCAN_LEVEL)
set chains_file $::env(SCAN_CHAINS)
if {![file exists $::env(SCAN_DB)]} {
  stop "no database $::env(SCAN_DB)"
}

puts "scan-shift: reading $::env(SCAN_DB)"
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "the database holds [$block getName], not $level"
}

# Write the stitched netlist
write_verilog $::env(SCAN_NETLIST)
puts "scan-shift: wrote $::env(SCAN_NETLIST)"

# Read the partition's chains, which the top's chains pass through
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
  if {[catch {open $::env(SCAN_BLOCK_CHAINS)} channel]} {
    stop "no partition chain map $::env(SCAN_BLOCK_CHAINS)"
  }
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\d+)$} $line -> input output flops inversions]} {
      stop "unparsed line in $::env(SCAN_BLOCK_CHAINS): $line"
    }
    dict set block_chains $input [list $output $flops $inversions]
  }
  close $channel
  puts "scan-shift: [dict size $block_chains] partition chains from $::env(SCAN_BLOCK_CHAINS)"
}

# Return the bit index of a bus pin name
proc bit_index {name} {
  if {![regexp {\[(\d+)\]$} $name -> bit]} {
    stop "pin $name has no bit index"
  }
  return $bit
}

# Return the scan output port on a net, or ""
proc scan_output {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  return ""
}

# Return the output net of a buffer or inverter
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Tell whether a net leads on, through buffers and inverters, to a chain element
# Hold repair on the routed top strings up to a few dozen buffers on one
# scan link, so the search goes 64 cells deep.
proc leads_on {net depth} {
  global block_chains
  if {$net eq "NULL" || $depth > 64} {
    return 0
  }
  if {[scan_output $net] ne ""} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      return 1
    }
    if {[$master getType] eq "BLOCK" && [string match scan_in* $pin]} {
      return 1
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && [leads_on [output_of [$iterm getInst]] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Follow one chain from its scan input to a scan output
# A step is a scan flop (its QN inverts), a buffer, an inverter or a
# partition's own chain. Returns {output flops inversions}.
proc trace {input} {
  global block block_chains
  set net [[$block findBTerm $input] getNet]
  set flops 0
  set inversions 0
  set visited {}
  while {1} {
    if {$net eq "NULL"} {
      stop "$input: chain open after $flops flops"
    }
    if {[dict exists $visited [$net getName]]} {
      stop "$input: chain loops at [$net getName]"
    }
    dict set visited [$net getName] 1
    set output [scan_output $net]
    if {$output ne ""} {
      return [list $output $flops $inversions]
    }
    set steps {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend steps [list flop $inst]
      } elseif {[$master getType] eq "BLOCK" && [string match scan_in* $pin]} {
        lappend steps [list block $inst $pin]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]] && [leads_on [output_of $inst] 0]} {
        lappend steps [list [expr {[string match *INV* [$master getName]] ? "inverter" : "buffer"}] $inst]
      }
    }
    if {[llength $steps] != 1} {
      stop "$input: [llength $steps] ways on from net [$net getName] after $flops flops"
    }
    lassign [lindex $steps 0] kind inst pin
    switch $kind {
      flop {
        incr flops
        set inversions [expr {$inversions ^ 1}]
        set net [[$inst findITerm QN] getNet]
      }
      inverter {
        set inversions [expr {$inversions ^ 1}]
        set net [output_of $inst]
      }
      buffer {
        set net [output_of $inst]
      }
      block {
        set bit [bit_index $pin]
        if {![dict exists $block_chains $bit]} {
          stop "$input: no partition chain for [$inst getName]/$pin"
        }
        lassign [dict get $block_chains $bit] out_bit block_flops block_inversions
        incr flops $block_flops
        set inversions [expr {$inversions ^ $block_inversions}]
        set iterm [$inst findITerm "scan_out\[$out_bit\]"]
        if {$iterm eq "NULL"} {
          stop "$input: [$inst getName] has no pin scan_out\[$out_bit\]"
        }
        set net [$iterm getNet]
      }
    }
  }
}

# Trace every chain in bit order and write the map
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend inputs [list [bit_index [$bterm getName]] [$bterm getName]]
  }
}
if {![llength $inputs]} {
  stop "$level has no scan inputs"
}
set channel [open $chains_file w]
set chained 0
foreach input [lsort -integer -index 0 $inputs] {
  lassign $input bit name
  lassign [trace $name] output flops inversions
  puts $channel "$name $output $flops $inversions"
  incr chained $flops
}
close $channel

# Count the scan flops that no chain reaches
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set block_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    foreach chain [dict values $block_chains] {
      incr block_flops [lindex $chain 1]
    }
  }
}
puts "scan-shift: $level has [llength $inputs] chains through $chained flops ($scan_flops own, $block_flops in partitions)"
if {$chained != $scan_flops + $block_flops} {
  stop "$level: the chains reach $chained flops of [expr {$scan_flops + $block_flops}]"
}
puts "scan-shift: wrote $chains_file"
