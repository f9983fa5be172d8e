# Flat timing across both levels

# Pick the step
# Run by tclsh, the file times every mode and corner, each in a session of
# its own. The same file is the openroad step that writes a level's netlist
# and estimated parasitics, and the sta step that times one mode at one corner.
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : "run"}]
set levels {mshr_bank purchasel_mshr}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set modes {func shift}
set corners {slow fast}
# Sign-off names its corners by process
set signoff_corner {slow SS fast FF}

# Stop on anything that cannot be read or run
proc stop {message} {
  puts "FAIL  $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

# Return an environment setting, stopping when it is missing
proc setting {name} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  return $::env($name)
}

# Return the Liberty files of one corner
# The SRAM views are typical only, so both corners read them.
proc corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_32x46} {
    lappend files $lib_dir/$macro.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      stop "no Liberty file $file"
    }
  }
  return $files
}

# Write one level's netlist, and with FLAT_SPEF its estimated parasitics (openroad)
if {$step eq "prepare"} {
  set db [setting FLAT_DB]
  if {![file exists $db]} {
    stop "no database $db"
  }
  foreach file [corner_libraries slow] {
    read_liberty $file
  }
  read_db $db
  write_verilog [setting FLAT_NETLIST]
  puts "flat-timing: wrote [setting FLAT_NETLIST] from $db"
  if {[info exists ::env(FLAT_SPEF)]} {
    # Estimate clock wires on M5, as the partition's tree was built
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts "flat-timing: wrote $::env(FLAT_SPEF), parasitics estimated from placement"
  }
  exit 0
}

# Time one mode at one corner with both levels' netlists linked (sta)
if {$step eq "time"} {
  set mode [setting FLAT_MODE]
  set corner [setting FLAT_CORNER]
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_verilog [setting FLAT_BANK_NETLIST]
  read_verilog [setting FLAT_TOP_NETLIST]
  if {![link_design purchasel_mshr]} {
    stop "the top does not link with the partition's netlist"
  }
  foreach bank $::banks {
    set instance [get_cells -quiet $bank]
    if {$instance eq "" || [get_property $instance ref_name] ne "mshr_bank"} {
      stop "$bank is not linked to the partition's netlist"
    }
  }
  puts "flat-timing: linked purchasel_mshr with [llength [get_cells -hierarchical *]] instances"

  # Read parasitics, the partition's once for each copy
  proc read_parasitics {} {
    read_spef [setting FLAT_TOP_SPEF]
    foreach bank $::banks {
      read_spef -path $bank [setting FLAT_BANK_SPEF]
    }
  }
  read_parasitics

  # Read the top's constraints for the mode
  # The propagated clock waits for both levels' trees, since a placed top
  # has none and would time its unbuffered clock net.
  set ::MODE $mode
  set ::clock_tree_built [setting FLAT_PROPAGATED]
  read_sdc $::project_dir/constraints/purchasel_mshr.sdc
  if {!$::clock_tree_built} {
    puts "flat-timing: clocks are ideal, since a level has no clock tree yet"
  }

  # Derate the partition's typical-only SRAMs, as its own constraints do
  foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }

  # Read the parasitics again, since the constraints set port loads after them
  read_parasitics

  # Count drivers that have loads but no parasitics
  # Unloaded ones (tree dummy loads, unused SRAM outputs and ports) are fine.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set loaded {}
  foreach line [split $unannotated "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      lappend loaded $name
    }
  }
  puts "flat-timing: [llength $loaded] loaded drivers without parasitics [lrange $loaded 0 4]"
  puts "RESULT $mode $corner unannotated [llength $loaded] 0"

  foreach {check side} {setup max hold min} {
    set wns [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    puts [format "RESULT %s %s %s %.1f %.1f" $mode $corner $check [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
  }
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 1 -format end
  }
  exit 0
}

if {$step ne "run"} {
  stop "unknown step $step"
}

# Pick the sources: sign-off's extraction, the flow's routed databases, or
# placed databases with estimated parasitics
set results $project_dir/build/flow/results/asap7
set work [expr {[info exists ::env(FLAT_TIMING_WORK)] ? $::env(FLAT_TIMING_WORK) : "$project_dir/build/checks/flat_timing"}]
set wanted [expr {[info exists ::env(FLAT_TIMING_SOURCE)] ? $::env(FLAT_TIMING_SOURCE) : "auto"}]
file mkdir $work

# Return the first file of a list that exists, or ""
proc first_existing {files} {
  foreach file $files {
    if {[file exists $file]} {
      return $file
    }
  }
  return ""
}

set signoff_dir [expr {[info exists ::env(FLAT_TIMING_SIGNOFF_DIR)] ? $::env(FLAT_TIMING_SIGNOFF_DIR) : "$project_dir/build/signoff"}]
set missing [dict create signoff {} routed {}]
foreach level $levels {
  foreach file [list layout/final.v parasitics/SS.spef parasitics/FF.spef] {
    if {![file exists $signoff_dir/$level/$file]} {
      dict lappend missing signoff $signoff_dir/$level/$file
    }
  }
  foreach file {6_final.odb 6_final.spef} {
    if {![file exists $results/$level/base/$file]} {
      dict lappend missing routed $results/$level/base/$file
    }
  }
}
set source ""
foreach candidate {signoff routed} {
  if {$wanted in [list auto $candidate] && ![llength [dict get $missing $candidate]]} {
    set source $candidate
    break
  }
}
if {$source eq "" && $wanted in {auto estimate}} {
  set source estimate
}
if {$source eq ""} {
  if {![dict exists $missing $wanted]} {
    stop "unknown source $wanted, auto, signoff, routed or estimate wanted"
  }
  stop "no $wanted data: missing [join [dict get $missing $wanted] {, }]"
}
foreach candidate {signoff routed} {
  if {[llength [dict get $missing $candidate]]} {
    puts "flat-timing: no $candidate data, [lindex [dict get $missing $candidate] 0] is missing"
  }
}

# Gather each level's netlist and parasitics
set threads [expr {[info exists ::env(CHECKS_THREADS)] ? $::env(CHECKS_THREADS) : 4}]
foreach level $levels {
  switch $source {
    signoff {
      dict set netlist $level $signoff_dir/$level/layout/final.v
      foreach corner $corners {
        dict set spef $level $corner $signoff_dir/$level/parasitics/[dict get $signoff_corner $corner].spef
      }
      dict set propagated $level 1
      puts "flat-timing: $level from sign-off's extraction in $signoff_dir/$level"
    }
    routed {
      set db $results/$level/base/6_final.odb
      dict set netlist $level $work/$level.final.v
      foreach corner $corners {
        dict set spef $level $corner $results/$level/base/6_final.spef
      }
      dict set propagated $level 1
      puts "flat-timing: $level from $db and the flow's 6_final.spef at both corners"
      if {[catch {exec env FLAT_STEP=prepare FLAT_DB=$db FLAT_NETLIST=[dict get $netlist $level] \
                    openroad -no_init -no_splash -threads $threads -exit [info script] \
                    > $work/$level.prepare.log 2>@1}]} {
        stop "the netlist of $level was not written, see $work/$level.prepare.log"
      }
    }
    estimate {
      set db [first_existing [list $results/$level/base/4_cts.odb $results/$level/base/3_place.odb]]
      if {$db eq ""} {
        stop "no placed database of $level in $results/$level/base"
      }
      dict set netlist $level $work/$level.estimate.v
      foreach corner $corners {
        dict set spef $level $corner $work/$level.estimate.spef
      }
      dict set propagated $level [string match *4_cts.odb $db]
      puts "flat-timing: $level from $db, parasitics ESTIMATED from placement"
      if {[catch {exec env FLAT_STEP=prepare FLAT_DB=$db FLAT_NETLIST=[dict get $netlist $level] \
                    FLAT_SPEF=[dict get $spef $level slow] \
                    openroad -no_init -no_splash -threads $threads -exit [info script] \
                    > $work/$level.prepare.log 2>@1}]} {
        stop "the netlist or parasitics of $level were not written, see $work/$level.prepare.log"
      }
    }
  }
}
set both_trees [expr {[dict get $propagated mshr_bank] && [dict get $propagated purchasel_mshr]}]

if {$source eq "estimate"} {
  puts "flat-timing: ******************************************************************"
  puts "flat-timing: ESTIMATE ONLY: placed databases and estimated parasitics."
  puts "flat-timing: These figures are no sign-off figures."
  puts "flat-timing: ******************************************************************"
}

# Time each mode at each corner, one session each
set failures 0
set rows {}
foreach mode $modes {
  foreach corner $corners {
    set log $work/$mode.$corner.log
    puts "flat-timing: timing $mode at $corner"
    set status [catch {exec env FLAT_STEP=time FLAT_MODE=$mode FLAT_CORNER=$corner \
                          FLAT_TOP_NETLIST=[dict get $netlist purchasel_mshr] \
                          FLAT_BANK_NETLIST=[dict get $netlist mshr_bank] \
                          FLAT_TOP_SPEF=[dict get $spef purchasel_mshr $corner] \
                          FLAT_BANK_SPEF=[dict get $spef mshr_bank $corner] \
                          FLAT_PROPAGATED=$both_trees \
                          sta -no_init -no_splash -threads 1 -exit [info script] > $log 2>@1}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    set found 0
    foreach line [split $text "\n"] {
      if {[regexp {^RESULT (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> row_mode row_corner check wns tns]} {
        if {![string is double -strict $wns] || ![string is double -strict $tns]} {
          stop "unparsed result in $log: $line"
        }
        incr found
        if {$check eq "unannotated"} {
          if {$wns > 0} {
            puts "FAIL  $mode $corner: $wns loaded drivers have no parasitics, see $log"
            incr failures
          }
          continue
        }
        lappend rows [list $row_mode $row_corner $check $wns $tns]
      }
    }
    if {$status || $found != 3} {
      puts "FAIL  $mode $corner: the session stopped or gave $found of 3 results, see $log"
      incr failures
    }
  }
}

# Report WNS and TNS in ps
puts ""
puts [format "%-6s %-5s %-6s %10s %12s" mode corner check "WNS (ps)" "TNS (ps)"]
foreach row $rows {
  lassign $row mode corner check wns tns
  set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
  if {$wns < 0} {
    incr failures
  }
  puts [format "%-6s %-5s %-6s %10.1f %12.1f  %s" $mode $corner $check $wns $tns $verdict]
}
puts ""

if {$source eq "estimate"} {
  puts "flat-timing: ESTIMATE ONLY, from placed databases; not a sign-off figure"
  if {$wanted eq "auto"} {
    puts "FAIL  no routed database of both levels, so flat timing is not signed off"
    puts "FLAT TIMING FAIL"
    exit 1
  }
  puts [expr {$failures ? "FLAT TIMING ESTIMATE FAIL" : "FLAT TIMING ESTIMATE PASS (not a sign-off figure)"}]
  exit [expr {$failures ? 1 : 0}]
}
puts "flat-timing: from $source data"
puts [expr {$failures ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit [expr {$failures ? 1 : 0}]
