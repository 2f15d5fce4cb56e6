set_thread_count 4
set out [open $::env(FLAT_OUT) w]

# the libraries come first, since the parasitics are written in their units
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# one level's database: its netlist and parasitics, both from there so that their names agree
if {[info exists ::env(FLAT_DB)]} {
  read_db $::env(FLAT_DB)
  write_verilog $::env(FLAT_NETLIST)
  if {$::env(FLAT_RULES) eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts $out "parasitics estimated from placement by the platform's wire rc"
  } else {
    extract_parasitics -ext_model_file $::env(FLAT_RULES)
    write_spef $::env(FLAT_SPEF)
    puts $out "parasitics extracted with [file tail $::env(FLAT_RULES)]"
  }
  puts $out "done"
  close $out
  exit
}

# both levels, linked flat
read_verilog $::env(FLAT_CARRIER_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
puts $out "linked [link_design -no_black_boxes nolana_ulrx]"

set partitions [get_cells -filter "ref_name == carrier_rx" *]
set partition_names [lmap partition $partitions {get_full_name $partition}]
puts $out "partitions $partition_names"

# parasitics of the top and of each partition copy
read_spef $::env(FLAT_TOP_SPEF)
foreach name $partition_names {
  if {$name in $::env(FLAT_SKIP_PATHS)} {
    puts "partition $name left without parasitics"
    continue
  }
  read_spef -path $name $::env(FLAT_CARRIER_SPEF)
}
report_parasitic_annotation -report_unannotated > $::env(FLAT_OUT).annotation

# an unannotated driver counts only where its net reaches another pin, since unloaded tie
# outputs and unused SRAM outputs have no wire to extract
set annotation [open $::env(FLAT_OUT).annotation]
set unloaded 0
foreach line [split [read $annotation] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -of_objects $net]] > 1} {
    puts $out "unannotated $name"
  } else {
    incr unloaded
  }
}
close $annotation
puts $out "unloaded $unloaded"

# constraints with the tree built, so that port budgets count from the mean register arrival, here over
# the registers of the whole block with the partitions' own. the 20 SRAM clock pins count among them,
# since a design linked from Liberty alone has no macros, and move the mean by little.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  puts $out "sdc_error [string map {"\n" " "} $message]"
}
set_propagated_clock [all_clocks]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $::env(FLAT_OUT).constraints

# spare flops with their clock on a tie-low cell, which the check above lists as unclocked
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] > 0} continue
  set cell [get_cells -of_objects $pin]
  if {![string match spare_* [lindex [split [get_full_name $cell] /] end]]} continue
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[lmap driver $drivers {get_property [get_cells -of_objects $driver] ref_name}] eq "sg13g2_tielo"} {
    puts $out "spare [get_full_name $pin]"
  }
}

# slack, misses, the worst endpoints and the worst paths across a partition's boundary
set boundary [get_pins -of_objects $partitions]
foreach check $::env(FLAT_CHECKS) {
  set delay [dict get {setup max hold min} $check]
  puts $out "slack $check [worst_slack -$delay] [total_negative_slack -$delay]"

  set misses [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  puts $out "misses $check [llength $misses]"

  # worst slack inside each partition copy, inside the top, and across a boundary
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set head [lindex [split [get_full_name $pin] /] 0]
      lappend ends [expr {$head in $partition_names && [string first / [get_full_name $pin]] > 0 ? $head : "top"}]
    }
    set where [expr {[lindex $ends 0] eq [lindex $ends 1] ? [lindex $ends 0] : "across"}]
    set slack [get_property $path slack]
    if {![dict exists $worst $where] || $slack < [dict get $worst $where]} {
      dict set worst $where $slack
    }
  }
  dict for {where slack} $worst {
    puts $out "scope $check $where $slack"
  }

  foreach {kind paths} [list worst [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] \
                             boundary [find_timing_paths -path_delay $delay -through $boundary -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]] {
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $out "path $check $kind [get_property $path slack] $start $end"
    }
  }
  if {$check eq "hold"} {
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
      puts $out "path hold miss [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
  }

  report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout} -digits 3 > $::env(FLAT_OUT).$check
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout} -digits 3 > $::env(FLAT_OUT).$check.boundary
}

# removal on the reset that reaches the partitions' reset port, from the register that drives it into the
# partitions and the top. The pins inside the partitions stand for the port, whose hierarchical pin has
# no logic value.
if {$::env(FLAT_RESET) ne ""} {
  set register_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  set reset_loads {}
  foreach name $partition_names {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/$::env(FLAT_RESET)]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        lappend reset_loads $pin
        puts $out "reset_pin [get_full_name $pin] [sta::pin_sim_logic_value $pin]"
      }
    }
  }
  set reset_from {}
  if {[llength $reset_loads] > 0} {
    foreach pin [get_fanin -flat -to $reset_loads -startpoints_only] {
      if {[$pin is_top_level_port] || [dict exists $register_clocks [get_full_name $pin]]} {
        lappend reset_from $pin
        puts $out "reset_from [get_full_name $pin]"
      }
    }
  }
  set worst_end ""
  if {[llength $reset_from] > 0} {
    foreach path [find_timing_paths -path_delay min -from $reset_from -group_path_count 100000000 -endpoint_path_count 1] {
      if {[$path check_role] ne "removal"} continue
      set slack [get_property $path slack]
      puts $out "removal [get_full_name [get_property $path endpoint]] $slack"
      if {$worst_end eq "" || $slack < $worst_slack} {
        set worst_end [get_property $path endpoint]
        set worst_slack $slack
      }
    }
  }
  if {$worst_end ne ""} {
    report_checks -path_delay min -from $reset_from -to $worst_end -fields {capacitance slew fanout} -digits 3 \
      > $::env(FLAT_OUT).removal
  }
}
puts $out "done"
close $out
