# ECO-ready top, second round: clock leaves split where slow, then buffers at slow partition outputs
#
# Both edits time the closure round's layout with sign-off's parasitics: first the clock split
# (flow/common/clock_split.tcl), then a buffer at each partition output pin that starts a setup path
# under its target (flow/common/output_buffers.tcl). The round's own repairs follow them.
set common [file join [file dirname [file dirname [file normalize [info script]]]] common]
source [file join $common clock_split.tcl]
source [file join $common output_buffers.tcl]
