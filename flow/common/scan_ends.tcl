# a lockup latch after a synchronizer's first stage gives that stage a second reader,
# which the crossing check fails, so each run of one clock net in a chain ends on
# another flop of the run
set ::scan_first_stages {*_sync.meta* *_sync.stage1*}

proc first_stage {flop} {
  foreach pattern $::scan_first_stages {
    if {[string match $pattern [$flop getName]]} { return 1 }
  }
  return 0
}

proc settle_run {run} {
  set tail [expr {[llength $run] - 1}]
  while {$tail >= 0 && [first_stage [lindex $run $tail]]} {
    incr tail -1
  }
  if {$tail < 0} {
    utl::error FLW 43 "scan: the [llength $run] flops on clock net [[[lindex $run 0] findITerm CLK] getNet] getName] are all synchronizer first stages"
  }
  return [concat [lreplace $run $tail $tail] [lrange $run $tail $tail]]
}

proc settle_segment_ends {chain} {
  set settled {}
  set run {}
  foreach flop $chain {
    if {$run ne "" && [[$flop findITerm CLK] getNet] ne [[[lindex $run end] findITerm CLK] getNet]} {
      lappend settled {*}[settle_run $run]
      set run {}
    }
    lappend run $flop
  }
  if {$run ne ""} {
    lappend settled {*}[settle_run $run]
  }
  return $settled
}
