# ECO-ready top, third round: both edits read sign-off's reports of the second round
#
# First a buffer at each partition output pin of a setup path under its target
# (flow/common/signoff_setup.tcl), then hold buffers at the endpoints of the hold
# paths under theirs (flow/common/signoff_hold.tcl). The two touch other paths:
# the setup paths leave a partition, the hold paths end at top registers.
set common [file join [file dirname [file dirname [file normalize [info script]]]] common]
source [file join $common signoff_setup.tcl]
source [file join $common signoff_hold.tcl]
