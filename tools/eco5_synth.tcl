# ECO 5's partition: tools/synth.tcl with the period of its first word in place of the constraints' timing.
# The Gold unit's DMRS bit is the partition's latest path, and its copy must keep room for the ECO's
# placement among the locked cells, so its cones are built for the shorter period
set period [lindex $argv 0]
rename synthesize constrained_synthesize
proc synthesize {args} {
  constrained_synthesize -period $::period {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
