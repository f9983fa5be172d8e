# Routed ECO edit: hold buffers ahead of the endpoints that sign-off's hold reports name
#
# Sourced by a routed round (ECO_ROUND_EDIT) after sign-off's parasitics are read. The flow and
# sign-off count input budgets from the register nearest the mean clock arrival, and they can pick
# different registers, so an input path can meet hold in the round and miss it in sign-off (on the
# ECO-ready top's closure round, PE inputs of port 15: +30.4 ps there, -3.8 ps in sign-off at SS).
# Each path of ECO_SIGNOFF_HOLD_REPORTS (sign-off's hold.rpt files) whose slack is under
# ECO_SIGNOFF_HOLD_TARGET ps gets one hold buffer at its endpoint pin for every 10 ps it lacks.

proc eco_signoff_hold_plan {reports target} {
  set worst [dict create]
  foreach report $reports {
    if {![file exists $report]} {
      error "ECO sign-off hold: no report $report"
    }
    set channel [open $report]
    set last ""
    set endpoint ""
    while {[gets $channel line] >= 0} {
      if {[string match "Startpoint:*" $line]} {
        set last ""
        set endpoint ""
      } elseif {[regexp {^\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[v^] (\S+) \(} $line -> pin]} {
        set last $pin
      } elseif {[regexp {data arrival time} $line] && $endpoint eq ""} {
        set endpoint $last
      } elseif {[regexp {slack \((MET|VIOLATED)\)} $line] && $endpoint eq ""} {
        error "ECO sign-off hold: a path without an endpoint pin in $report"
      } elseif {[regexp {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        set ps [expr {$slack * 1000.0}]
        if {![dict exists $worst $endpoint] || $ps < [dict get $worst $endpoint]} {
          dict set worst $endpoint $ps
        }
        set last ""
      }
    }
    close $channel
  }
  if {[dict size $worst] == 0} {
    error "ECO sign-off hold: no path read from $reports"
  }
  set plan {}
  dict for {endpoint ps} $worst {
    if {$ps < $target} {
      set count [expr {int(ceil(($target - $ps) / 10.0))}]
      puts "ECO sign-off hold: $endpoint at [format %.1f $ps] ps gets $count buffers"
      lappend plan [list $endpoint $count]
    }
  }
  return $plan
}

set ::eco_hold_prefix eco_signoff_hold_$::env(FLOW_VARIANT)
set plan [eco_signoff_hold_plan $::env(ECO_SIGNOFF_HOLD_REPORTS) [eco_setting ECO_SIGNOFF_HOLD_TARGET 10.0]]
puts "ECO: [eco_hold_apply $plan] hold buffers added at the endpoints of sign-off's hold reports"
