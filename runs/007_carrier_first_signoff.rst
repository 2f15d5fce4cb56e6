007 carrier_rx: first whole sign-off run
========================================

The first whole sign-off run of the partition read the routed layout of run 006
before its ECO (abb2a44, RTL and synthesis of 770fdb2), with the configuration
and benches of 8340fc4; the checkout's test cases held edits not yet committed.
It took 50 minutes on 8 jobs beside other runs, the extra DRC rules over 35 of
them. 25 checks passed, among them slack, clocks, routing, antenna, drc, lvs,
power and ir; four failed.

``electrical`` found one output over its capacitance limit at the slow corner,
and the 12 scan ports without a buffer. The flow's repair keeps loads to the
limit on its own extraction, while sign-off reads the slow corner with 1.12
times the nominal capacitance; and the chains are stitched after the flow has
buffered the ports, so each scan port meets its first flop or its last lockup
latch. The ECO stage of 075578a mends both on the routed database (run 006).

A run of ``electrical`` and ``slack`` alone on the ECO's layout (075578a)
passed both: 19 of 19 and 42 of 42 items, setup +0.082 ns and hold +0.052 ns.
A second partial run on it passed placement, grid, antenna, routing, lvs and
equiv. Its drc, power, ir, clocks and the other checks were not run again, so
the ECO's layout has no whole run yet.

``rtl`` and ``mutants`` judge synthesis and the benches, not the layout, and
``record`` wants a row in ``runs/signoff.csv`` that only a run with
``--record`` writes. The equivalence check of the same run passed.

::

  FAIL  electrical   16 of 19 items passed, 183 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer7840/X 304.3 fF (at most 300)
          fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 7 more
  PASS  slack        42 of 42 items passed, 191 s
  PASS  clocks       10 of 10 items passed, 677 s
  FAIL  mutants      1 of 2 items passed, 2630 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
  PASS  drc          3 of 3 items passed, 2988 s
  FAIL  rtl          5 of 6 items passed, 2993 s
          fail registers: 2759 of 6434 registers' next states differ from the RTL: u_engine.update_acquire, u_engine.update_loop, u_gold.seed_frame_odd, u_regs.reply_rdata[0], u_scheduler.acquired[0] and 2754 more
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for carrier_rx: run once with --record, and commit it
  SIGNOFF FAIL carrier_rx (not signed off): 25 passed; failed: mutants, rtl, electrical, record

===================================  ==================  ==================  ==================================
check or figure                      run 007 (abb2a44)   ECO (075578a)       budget or limit
===================================  ==================  ==================  ==================================
setup slack, worst corner (ns)       +0.082 (slow)       +0.082              0
hold slack, worst corner (ns)        +0.065 (fast)       +0.052              0
clock latency, slow corner (ns)      1.877               \-                  2.7 in the partition, 2.2 planned
clock skew (ns)                      0.557               \-                  0.6 over register clock pins
port skew (ns)                       0.351               \-                  \-
clock slew (ps)                      65.8                \-                  150 at typical
capacitance, slow corner (fF)        304.3               under the limit     300
ports without a buffer               12                  0                   0
router violations, DRC markers       0, 0                0, not run          0
power (mW), IR drop                  21.413, 0.038%      \-                  \-, 5%
mutants caught                       83.333%             \-                  85%
registers differing from the RTL     2,759 of 6,434      \-                  0
===================================  ==================  ==================  ==================================

Most registers that ``rtl`` finds different are the scheduler's (2,753 of the
2,757 that differ, besides 146 undecided in the engine and the lane). The 64
registers of ``u_scheduler.slot_pair`` are named ``slot_pair[N]`` in the RTL and
``slot_pair[u][b]`` in the netlist, so they have no partner, and
``u_gold.seed_slot_pair[0]`` and ``[1]`` are unmatched; the differences were
not traced beyond that. Density was not checked, and the shift mode's
crossings were not searched.
