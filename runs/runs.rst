Runs
====

The runs that decided something in the layout of Nolana-ULRX, oldest first. Each
has a record of its own beside this table. A commit is the one whose flow and
RTL the run used. Slacks are in ns, at the stage reached: at placement with
ideal clocks and estimated wires, after the clock tree and at global route with
the tree on estimated wires, routed on the flow's extracted wires; WNS and TNS
for setup at the slow corner, hold WNS at the fast corner (from the clock tree
on, the worse of both corners). Overflow is that of the global route, in tracks
over the adjusted capacity (the top's trial route, the partition's own). Cell
area is the level's own standard cells and SRAMs at the stage reached, in um2,
without the partitions at the top. DRC is the router's count of violations after
detailed routing. A dash is a figure that the run did not record.

==================================  ==========  =======  ===========  =============  ======  =======  ========  ========  ===  =========
run                                 date        commit   level        stage reached  WNS     TNS      hold WNS  overflow  DRC  cell area
==================================  ==========  =======  ===========  =============  ======  =======  ========  ========  ===  =========
001 partition, first placement      2026-12-23  d2592ac  carrier_rx   placement      -0.451  -62.904  \-        \-        \-   1,357,462
001 partition, setup repair         2026-12-23  d01ac26  carrier_rx   placement      0.000   \-       \-        \-        \-   \-
002 top, first placement            2026-12-23  c2802ea  nolana_ulrx  global route   -0.101  -0.374   \-        34,054    \-   600,571
003 top, regions take their logic   2026-12-24  308cab9  nolana_ulrx  global route   \-      \-       \-        3,653     \-   \-
003 top, port registers fenced      2026-12-24  41ee8f0  nolana_ulrx  global route   \-      \-       \-        219       \-   \-
004 top, scan_en trunk              2026-12-23  11311fe  nolana_ulrx  placement      \-      \-       \-        \-        \-   \-
004 top, trunk buffers spaced       2026-12-24  0dc06e8  nolana_ulrx  global route   +0.063  0.000    \-        505       \-   614,730
005 partition, before clock gating  2026-12-24  0dc06e8  carrier_rx   placement      +0.695  0.000    -0.234    \-        \-   1,246,816
005 partition, clock gating         2026-12-24  770fdb2  carrier_rx   placement      +0.161  0.000    -0.291    \-        \-   1,235,523
005 top, clock gating               2026-12-24  770fdb2  nolana_ulrx  global route   +0.153  0.000    +0.013    34        \-   606,009
006 partition, clock tree           2026-12-24  abb2a44  carrier_rx   clock tree     -0.180  -0.394   +0.100    \-        \-   \-
006 partition, global route         2026-12-24  abb2a44  carrier_rx   global route   -0.075  -0.075   +0.102    1,346     \-   \-
006 partition, routed               2026-12-24  abb2a44  carrier_rx   routed         -0.145  -0.145   +0.021    \-        0    1,264,949
006 partition, ECO                  2026-12-24  075578a  carrier_rx   routed         -0.137  -0.137   +0.021    \-        0    \-
007 partition, first sign-off       2026-12-24  abb2a44  carrier_rx   sign-off       +0.082  \-       +0.065    \-        0    \-
008 top, tree on routed views       2026-12-24  a9554a2  nolana_ulrx  clock tree     +0.109  0.000    +0.100    \-        \-   \-
008 top, scan_en without delay      2026-12-24  71985e0  nolana_ulrx  routed         +1.208  0.000    +0.105    320       0    \-
009 partition, tree before buffer   2026-12-24  38a1522  carrier_rx   clock tree     -0.898  \-       +0.102    \-        \-   \-
009 partition, SRAM group buffer    2026-12-24  f00ba24  carrier_rx   clock tree     -0.071  \-       +0.100    \-        \-   \-
009 partition, sign-off after ECO   2026-12-24  bf0e826  carrier_rx   sign-off       -0.328  \-       +0.077    \-        0    775,937
010 top, first routed               2026-12-24  dc2c458  nolana_ulrx  sign-off       +1.362  \-       -1.123    258       0    \-
010 top, columns of 120 um          2026-12-24  c6b1da5  nolana_ulrx  sign-off       +1.044  \-       +0.047    378       0    \-
010 top, whole sign-off             2026-12-24  7c72b94  nolana_ulrx  sign-off       +0.244  \-       +0.088    \-        0    311,220
011 partition, drive-8 ECO          2026-12-24  314bf6c  carrier_rx   sign-off       +0.643  \-       +0.072    \-        0    776,208
011 top, first whole run            2026-12-24  314bf6c  nolana_ulrx  sign-off       \-      \-       \-        \-        \-   \-
011 top, diodes in the fences       2026-12-24  314bf6c  nolana_ulrx  sign-off       +0.714  \-       +0.052    \-        0    301,243
012 partition, state SRAM turned    2026-12-24  625de5b  carrier_rx   sign-off       +0.324  \-       +0.107    \-        0    778,563
012 partition, west channel         2026-12-24  625de5b  carrier_rx   sign-off       +0.606  \-       +0.086    \-        0    777,848
012 partition, clean make signoff   2026-12-24  3c1fb2d  carrier_rx   sign-off       +0.606  \-       +0.086    \-        0    777,848
012 top, clean make signoff         2026-12-24  3c1fb2d  nolana_ulrx  sign-off       +0.697  \-       +0.070    \-        0    299,826
012 partition, release run          2026-12-24  3dfacb6  carrier_rx   sign-off       +0.606  \-       +0.086    \-        0    777,848
012 top, release run                2026-12-24  3dfacb6  nolana_ulrx  sign-off       +0.697  \-       +0.070    \-        0    299,826
013 partition, views by corner      2026-12-24  4b0f550  carrier_rx   sign-off       +0.606  \-       +0.086    \-        0    777,848
013 top, views by corner            2026-12-24  4b0f550  nolana_ulrx  sign-off       +0.362  \-       +0.009    \-        0    302,460
014 partition, compact outline      2026-12-24  f899a85  carrier_rx   global route   -0.003  \-       +0.100    956       0    \-
014 top, compact trial 1            2026-12-24  6f45e11  nolana_ulrx  global route   +0.920  0.000    +0.103    49        \-   283,591
014 top, compact trial 2            2026-12-24  a3b6e5e  nolana_ulrx  global route   \-      \-       \-        57,545    \-   \-
014 top, compact trial 3            2026-12-24  177de5f  nolana_ulrx  global route   +0.602  0.000    +0.102    1         0    279,683
015 partition, clean make signoff   2026-12-25  471954b  carrier_rx   sign-off       +0.448  \-       +0.076    \-        0    764,459
015 top, clean make signoff         2026-12-25  471954b  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    295,644
015 partition, release run          2026-12-25  78067f1  carrier_rx   sign-off       +0.448  \-       +0.076    \-        0    764,459
015 top, release run                2026-12-25  affb38d  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    295,644
016 partition, ECO 1 clean run      2026-12-25  11878ae  carrier_rx   sign-off       +0.448  \-       +0.076    \-        0    764,770
016 top, ECO 1 clean run            2026-12-25  ad56f9d  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    295,644
016 partition, release run          2026-12-25  e2b4bfd  carrier_rx   sign-off       +0.448  \-       +0.076    \-        0    764,770
016 top, release run                2026-12-25  e2b4bfd  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    295,644
016 top, release run, stop_reuse    2026-12-25  e477b83  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    295,644
017 partition, trial (stopped)      2026-12-25  d6e5073  carrier_rx   sign-off       \-      \-       \-        \-        \-   \-
017 top, trial                      2026-12-25  69dce88  nolana_ulrx  sign-off       \-      \-       \-        \-        \-   \-
017 first clean run (stopped)       2026-12-25  9cc56e7  carrier_rx   sign-off       \-      \-       \-        \-        \-   \-
017 partition, ECO 2 clean run      2026-12-25  d63e563  carrier_rx   sign-off       +0.448  \-       +0.076    \-        0    772,172
017 top, ECO 2 clean run            2026-12-25  d63e563  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    299,049
017 partition, release run          2026-12-25  ad2521f  carrier_rx   sign-off       +0.448  \-       +0.076    \-        0    772,172
017 top, release run                2026-12-25  ad2521f  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    299,049
018 partition, attempt 1, leaves    2026-12-25  \-       carrier_rx   resize plan    \-      \-       \-        \-        \-   \-
018 partition, probe, no window     2026-12-25  \-       carrier_rx   resize plan    \-      \-       \-        \-        \-   \-
018 partition, one routing pass     2026-12-25  83dd3ab  carrier_rx   route          \-      \-       \-        \-        0    \-
018 partition, attempt 3, 19 ps     2026-12-25  fee02e6  carrier_rx   route          \-      \-       \-        \-        0    \-
018 partition, trial                2026-12-25  fee02e6  carrier_rx   sign-off       +0.390  \-       +0.060    \-        0    770,465
018 partition, ECO 3 clean run      2026-12-25  b2c0a49  carrier_rx   sign-off       +0.390  \-       +0.060    \-        0    770,465
018 top, ECO 3 clean run            2026-12-25  b2c0a49  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    299,049
018 partition, release run          2026-12-25  e422573  carrier_rx   sign-off       +0.390  \-       +0.060    \-        0    770,465
018 top, release run                2026-12-25  e422573  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    299,049
019 partition, first routed pass    2026-12-25  \-       carrier_rx   route          \-      \-       \-        \-        0    \-
019 partition, second pass          2026-12-25  \-       carrier_rx   route          \-      \-       \-        \-        0    \-
019 partition, trial                2026-12-25  96b2294  carrier_rx   route          \-      \-       \-        \-        0    \-
019 partition, trial (stopped)      2026-12-25  2350ed7  carrier_rx   sign-off       \-      \-       \-        \-        \-   \-
019 top, trial (stopped)            2026-12-25  2350ed7  nolana_ulrx  sign-off       \-      \-       \-        \-        \-   \-
019 partition, first clean run      2026-12-25  64ca8ce  carrier_rx   sign-off       +0.373  \-       +0.060    \-        0    769,097
019 top, first clean run            2026-12-25  64ca8ce  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    299,049
019 partition, ECO 4 clean run      2026-12-26  620d6f8  carrier_rx   sign-off       +0.373  \-       +0.060    \-        0    769,097
019 top, ECO 4 clean run            2026-12-26  620d6f8  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    299,049
019 partition, release run          2026-12-26  5f73413  carrier_rx   sign-off       +0.373  \-       +0.060    \-        0    769,097
019 top, release run                2026-12-26  5f73413  nolana_ulrx  sign-off       +0.676  \-       +0.074    \-        0    299,049
020 partition, ECO 5 trial          2026-12-26  \-       carrier_rx   sign-off       -0.304  \-       \-        \-        \-   \-
020 partition, layout trial         2026-12-26  \-       carrier_rx   sign-off       \-      \-       \-        \-        \-   \-
020 top, layout trial               2026-12-26  \-       nolana_ulrx  sign-off       +0.003  \-       -0.033    \-        \-   303,940
020 partition, clean run            2026-12-26  ad690ee  carrier_rx   sign-off       +0.430  \-       +0.071    \-        0    792,180
020 top, clean run                  2026-12-26  ad690ee  nolana_ulrx  sign-off       +0.496  \-       +0.022    \-        0    301,110
==================================  ==========  =======  ===========  =============  ======  =======  ========  ========  ===  =========

Run 002's overflow comes from a report that was not kept, and the stage of the
second row of run 001 and of the first of run 004 is known from the commit
message alone (see the records). Run 008's rows are trials; its second gives
the slack after the tree beside the overflow of its global route and the
router's count after detailed routing. From run 009 on, sign-off rows give
sign-off's own slacks and cell area. Run 007's slacks are sign-off's, on its own
extraction at each corner, for the layout before the ECO. The first whole run
of the top in run 011 failed ``levels`` alone, since it started before the
partition's run had ended, and its figures were not kept: the second run on the
same layouts emptied its folder (see the record). Run 012's first two rows are
trials on uncommitted copies of 625de5b, timed by the sign-off command's
slack, clock, electrical and layout checks alone. Its release rows are
``signoff run --release`` on the clean run's layouts at 3dfacb6 (see the
record). Run 013's rows are the whole sign-off runs of ``make signoff`` at
4b0f550. Run 014's rows are the compact outline's trials, judged at global
route: the partition's WNS and hold are those after its clock tree, the top's
WNS is the placed slack and its hold that after the tree, and the top's cell
area is its own cells at placement. Run 015's rows are the compact outline's
whole sign-off runs and release runs, on the same layouts. Run 016's rows are
release 1.2's clean make signoff run, whose top sign-off ran after the top's
configuration was mended at ad56f9d, and its release runs on the same layouts,
the last with the extended run ``stop_reuse``. Run 017's first three rows
are trials whose figures were not kept: whole sign-off runs of both levels on
builds of the working tree (at d6e5073 with its make rules and sign-off
configurations not yet committed, and at 69dce88), the partition's stopped during DRC after ``frozen`` and
``equiv`` had passed, the top's failing ``electrical`` (fanout of the select
gate, mended in 9cc56e7) and, without the partition's report, ``power``,
``ir``, ``drc``, ``lvs`` and ``levels``; and the first clean run, stopped
after the partition's sign-off failed ``design``, ``bench``, ``mutants`` and
``coverage`` on missing patched files (mended in d63e563). The other rows are
release 1.3's clean make signoff run and its release runs on the same
layouts. Run 018's first two rows are resize plans of the stage on the working tree
before b5d005b, not routed: leaves alone (183 resized, 0.68 mW estimated)
and a probe with the window left out (436 resized, 2.40 mW estimated,
insertion 2.749 ns over its budget). The third is the partition's first
ECO 3 layout, routed once, whose port window check failed (9 registers up
to 36 ps late). The fourth is attempt 3, the window before routing at 19 ps,
which routed in three sessions with 197 resized, fewer than the release, and
was not kept. The fifth is a whole sign-off run of the partition on the
trial build, which failed ``goals`` on power and ``record``, since its
figures were not yet recorded. The others are release 1.4's clean make signoff run, both ending
SIGNOFF OPEN on their power goals, and its release runs on the same layouts,
which take no pending row and so end SIGNOFF FAIL on the same items. Run
019's first two rows are ECO 4 layouts on the working tree before 96b2294:
the first routed once and stopped because the routed nets moved the mean
clock arrival past its bound (41.6 against 38.8 ps), the second stopped on
a fault of the stage once routed. The third is the trial build of release
1.5's partition, routed in two sessions with 131 resized. The fourth and
fifth are whole sign-off runs on the trial build, stopped once the
partition's power (20.439 mW) and the top's ``frozen`` item had passed. The
first clean run ended SIGNOFF PASS at both levels but failed the port
window check on its make rule. The others are release 1.5's second clean
make signoff run, SIGNOFF PASS at both levels with every own check passed,
and its release runs on the same layouts. Run 020's first row is the slack
of a sign-off run on a scratch functional ECO of release 1.5's partition,
not committed. The second and third are whole sign-off runs on the first
layout of release 1.6 from an uncommitted tree, whose partition passed every
item it reached before the run was stopped, and whose top failed hold in
``shift``, with ``power``, ``ir``, ``drc``, ``lvs`` and ``levels`` unrun for
want of the partition's report. The last two are release 1.6's clean make
signoff run.

=================================  =======================================================================
record                             decided
=================================  =======================================================================
``001_carrier_first_placement``    a setup repair on the placed partition before legalization
``002_top_first_placement``        the scan_en trunk and the contents of the regions
``003_top_congestion``             regions that take their own unnamed logic, port registers by the spine
``004_scan_en_trunk``              a fixed buffer trunk for scan_en, then a wider buffer spacing
``005_clock_gating``               clock gating in synthesis, chains by clock branch, scan_en's own budget
``006_carrier_cts_route``          SRAM clocks 0.4 ns early, layer adjustments at the SRAM bands, ECO stage
``007_carrier_first_signoff``      the ECO's two repairs; rtl, mutants and record left open
``008_top_tree_route``             the top's tree on the routed views, clock trunks, scan_en without delay
``009_carrier_second_pass``        packed slot pairs, ties removed, one buffer below each SRAM gate, hold ECO
``010_top_to_signoff``             shift budgets and trunks, wider columns, ECO diodes, the whole runs
``011_closing_both_levels``        drive 8 on long routed wires, scan inputs held, diodes in the fences
``012_clean_run``                  the state SRAM facing south and a west channel, one clean make signoff
``013_partition_views_by_corner``  the partition's views extracted and written by corner, release 1.0 again
``014_compact_trials``             the compact outline's three trials at placement and global route
``015_compact_signoff``            the compact outline's closure, clock mux clones, one clean make signoff
``016_eco1``                       ECO 1 on release 1.1's routed layouts (release 1.2), one clean make signoff
``017_eco2``                       ECO 2 on release 1.2's routed layouts (release 1.3), one clean make signoff
``018_eco3``                       ECO 3 on release 1.3's routed layouts (release 1.4), routed sessions until the
                                   port window holds, one clean make signoff, the power goal left open
``019_eco4``                       ECO 4 on release 1.4's routed layouts (release 1.5), split port windows,
                                   the constraints read again as the mean moves, two clean make signoff runs
``020_release16``                  release 1.6's mends laid out afresh rather than as an ECO, the outline
                                   kept, the top's hold in shift and the revision ties, one clean make signoff
=================================  =======================================================================

Landing checks
--------------

The landing checks (``make ci``, through the CI script) decide no layout, and
are listed here from release 1.6 on: each run from a clean clone with an empty
HOME, on this project's machine.

==========  =======  ======================================================  =========
date        commit   result                                                  time
==========  =======  ======================================================  =========
2026-12-26  63ac3e2  ``12 passed, 0 failed`` (run record 020)                13.5 min
2026-12-26  739e053  no check ran: the clean environment's search path        0.7 s
                     named the system Python, whose package installer
                     refuses system-wide installs, so the script stopped
                     at its first step; the invocation, not the checkout,
                     was at fault
2026-12-26  739e053  ``12 passed, 0 failed``, with the search path of the     11.9 min
                     machine's own Python
2026-12-26  d0f1070  ``12 passed, 0 failed``                                  12.0 min
==========  =======  ======================================================  =========
