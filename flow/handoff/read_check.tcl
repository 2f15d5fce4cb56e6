foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# an unannotated driver counts only where its net reaches another pin, since unused SRAM outputs
# have no wire to extract
read_spef $::env(HANDOFF_SPEF)
close [file tempfile listing]
report_parasitic_annotation -report_unannotated > $listing
set file [open $listing]
set unloaded 0
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  # an output that no net takes, as a spare cell's, reads as the net NULL
  if {$net in {"" NULL}} {
    incr unloaded
    continue
  }
  if {[llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    puts "unannotated $name"
  } else {
    incr unloaded
  }
}
close $file
file delete $listing
puts "drivers without parasitics or loads: $unloaded"

# the committed constraints, read beside the hand-off ones for comparison, count port budgets from
# the built tree
if {[info exists ::env(HANDOFF_REFERENCE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(HANDOFF_SDC)
puts "constraints read"
check_setup -verbose

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the port paths, which the port budgets decide
foreach {kind ends} [list from [all_inputs -no_clocks] to [all_outputs]] {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -$kind $ends -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    puts "port slack $kind $delay $slack"
  }
}
puts "checked $::env(HANDOFF_SDC)"
