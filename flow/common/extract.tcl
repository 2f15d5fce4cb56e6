read_db $::env(EXTRACT_DB)

# the flow's wire estimate leaves its own via resistances in the database; extraction takes the
# technology LEF's values instead
set lef [open $::env(EXTRACT_TECH_LEF)]
set layer ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
  }
}
close $lef
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "via resistance [$layer getName] [$layer getResistance]"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).nominal

# the kit's rules are nominal; its maximum and minimum rule sets give about 1.115 and 0.884 times the
# capacitance of its nominal set on the routed partition, so the slow and fast corners scale the
# capacitance unit by as much and keep the nominal resistance, as the flat timing check does
set scale [dict get {slow 1.115 typ 1 fast 0.884} $::env(EXTRACT_CORNER)]
set in [open $::env(EXTRACT_SPEF).nominal]
set out [open $::env(EXTRACT_SPEF) w]
set pending 1
while {[gets $in line] >= 0} {
  if {$pending && $line eq "*C_UNIT 1 PF"} {
    set line "*C_UNIT $scale PF"
    set pending 0
  }
  puts $out $line
}
close $in
close $out
file delete $::env(EXTRACT_SPEF).nominal
if {$pending} {
  error "no capacitance unit of 1 PF in the extracted parasitics"
}
puts "capacitance scale $scale"
