006 carrier_rx: clock tree, routing and ECO
===========================================

The partition went from placement to GDS on the flow of abb2a44, with the RTL
and synthesis of 770fdb2 (27,636 cells, 1,166 lockup latches, six chains). The
placement was run again under the new settings and came out as in run 005:
slack 0.000 at the slow corner, hold -0.291 ns at the fast corner on the state
SRAM's ``A_DIN[46]``.

The tree is built in clusters of 8 without a fixed buffer spacing. A trial on
the same placement, in a session of its own, with a buffer every 100 um gave a
tree 23 to 27 cells deep and 2.88 to 3.20 ns long at the slow corner, over the
2.7 ns budget; without the spacing it was 9 to 14 deep and 1.64 to 1.97 ns. The
tree builder balanced the SRAMs nearly with the registers (0.21 to 0.30 ns
ahead at the slow corner), so ``cts.tcl`` moves each SRAM group's clock gate up
the tree until its SRAMs lead by about 0.4 ns: the state SRAM's gate by two
nets, the repetition SRAMs' gate by one (the next, at 0.497 ns, was taken
back). The 125 SRAM inputs that still missed the 0.1 ns hold margin got one
``sg13g2_dlygate4sd3_1`` each, and repair against the built tree closed hold.

The first global route, with the adjustments of 0.65 on Metal2 and 0.5 on
Metal3, overflowed by 3,658 tracks, nearly all sideways, at the east mouths of
the two SRAM bands (x 600 to 800 um, y 400 to 500 and 900 to 1000 um), where
every SRAM net turns into the band. Trial global routes on the tree's database
(no repair) compared four sets; Metal2 at 0.5 and Metal3 to Metal5 at 0.15 had
the least overflow and went into the flow. Its global route still ends with 8
gcell edges short of free tracks at the mouth of the lower band; detailed
routing cleared them and ended with no violation after seven passes, 80 s on 8
threads.

The first sign-off run (007) failed two electrical checks on this layout, and
075578a mends both by ECO on the routed database: a buffer on each of the 12
scan ports, which the stitch connects to their first flop or last latch after
the flow has buffered the ports, and capacitance repaired with 12% in hand,
since sign-off reads the slow corner with 1.12 times the nominal capacitance.

::

  [INFO CTS-0901]  Latency 1607.5 - 1967.4 ps, skew 360.0 ps, largest slew at a register 102.6 ps, wire 197267 um
  sram clock: u_arbiter.u_mem_gate.u_cell on clknet_5_23__f__00265_, 0.417 ns ahead
  sram clock: u_combiner.u_mem_gate.u_cell on clknet_3_3__f__00265_, 0.345 ns ahead
  sram inputs: 125 delay cells
  [WARNING GRT-9016] 748 gcell edges exceed the adjusted capacity by 1346 tracks, and 16 have more wires than free tracks; the tightest area is near (763.2, 489.6) um.
  [INFO GRT-0012] Found 116 antenna violations.
  [INFO DRT-0199]   Number of violations = 0.
  eco: 40 nets rewired
  clock slow: 7661 register pins, insertion 1.661 to 2.109 ns, mean 1.764 ns, skew 0.447 ns
  clock fast: 7661 register pins, insertion 0.734 to 0.959 ns, mean 0.796 ns, skew 0.225 ns

==================  ===========  ===========  ===========  ==================
trial global route  Metal2       Metal3       Metal4, 5    over adjusted (edges short of tracks)
==================  ===========  ===========  ===========  ==================
A                   0.65         0.5          0.15         3,866 (0)
B                   0.65         0.3          0.15         2,228 (1)
C, taken            0.5          0.15         0.15         950 (0)
D                   0.3          0.3          0.3          3,221 (0)
==================  ===========  ===========  ===========  ==================

Slacks in ns, from the build of abb2a44 (075578a for the ECO). Placement, tree
and global route are on estimated wires; routed figures are on wires extracted
with the flow's rules (``make carrier-routed-timing``). Insertion and spread
are the mean of early and late arrival over the 7,661 register clock pins,
without clock gates and SRAMs; the SRAM lead is against that mean.

=====================================  =========  ===============  ===============  ===============  ===============
carrier_rx                             placed     clock tree       global route     routed           routed, ECO
=====================================  =========  ===============  ===============  ===============  ===============
setup WNS, slow corner                 0.000      -0.180           -0.075           -0.145           -0.137
hold WNS, both corners                 -0.291     +0.100           +0.102           +0.021           +0.021
insertion, slow corner                 ideal      1.798 to 2.003   \-               1.661 to 2.106   1.661 to 2.109
insertion, fast corner                 ideal      0.757 to 0.979   \-               0.734 to 0.954   0.734 to 0.959
spread over registers, slow / fast     \-         0.205 / 0.221    \-               0.445 / 0.221    0.447 / 0.225
SRAM lead, slow corner                 \-         0.303 to 0.418   \-               0.205 to 0.326   0.209 to 0.327
design area (um2)                      1,235,523  \-               \-               1,264,949        \-
gcell edges short of tracks            \-         \-               8                \-               \-
router violations / antenna nets       \-         \-               \- / 0           0 / 0            0 / 0
stage time                             \-         37 s             41 s             82 s             56 s
=====================================  =========  ===============  ===============  ===============  ===============

Every setup miss after the tree is ``scan_en`` into an SCE pin: at the tree
the clock entry gate's (-0.180) and the two SRAM gates' (-0.148 and -0.066,
their clocks now earlier), TNS -0.394; at global route the entry gate's alone
(-0.075); routed, that of ``u_arbiter.mem_din[19]`` (-0.145, -0.137 after the
ECO). The flow's constraints
leave ``scan_en`` free with 2.48 ns inside the partition counted from the
registers' mean, while the entry gate takes its clock near the root and the
band's flops lie at the far end of the ``scan_en`` tree; sign-off holds
``scan_en`` constant in both modes and does not time these paths, so the budget
at clock gates is open. Routed hold is +0.021 ns at ``u_cfg_slice``'s request
registers, under the flow's 0.1 ns margin. The extracted SRAM lead is 0.2 to
0.33 ns, less than the 0.4 ns aimed at on estimated wires, and the spread over
registers at the slow corner grew from 0.205 to 0.445 ns at extraction, inside
the 0.6 ns budget. The flow's extraction is nominal, one corner for both.
