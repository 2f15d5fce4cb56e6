012 clean run: one make signoff at one commit, the partition's SRAM column, hold by class
==========================================================================================

This run rebuilt both levels from a clean checkout of 3c1fb2d, with ``build/``
linked to an empty scratch folder, by ``make signoff SIGNOFF_ARGS=--record``.
It took 86 minutes and closed with ``11 passed, 0 failed``: both layouts, the
partition's and the top's whole sign-off runs with SIGNOFF PASS, the outline
goals among them, and every own check on the same layouts. Before it, the
partition's SRAM column was changed at the cause of its long wires. After it,
hold was broken down by class on the run's layouts, the release runs were made
on the same layouts at 3dfacb6, and the hand-off views were built from them.

Partition floorplan
-------------------

The ECO's drive-8 step of record 011 repaired weak drivers on nets that run
round the east end of the partition's SRAM column. On the routed partition of
314bf6c (the sign-off command's database of the whole run of record 011), the
nets whose routed wire exceeds twice their pins' span by 300 um or more were
listed with their pins' places. There were 162, with 211 mm of wire beyond
their spans, against 3,062 mm routed in all. The column stood at the west core
edge, 785 um wide, from the north edge down to y = 382 um: repetition SRAMs 0
and 1 across the first band, repetition SRAM 2 and the state SRAM (MX, pins
up) across the second. By the places of their pins:

==========================================  ====  ==============
nets between                                nets  beyond span
==========================================  ====  ==============
second band and the logic south of column   122   138 mm
first and second band                       28    56 mm
first band and the logic south of column    8     13 mm
first band and the logic east of column     4     5 mm
==========================================  ====  ==============

Most were the state SRAM's: its pins faced up into the second band, while the
lane, engine and arbiter that read and write it stand south of the column, so
its read data, address and write data crossed the SRAM round its east end
(``u_arbiter.rdata`` flip-flops at y = 330 to 373 um fed from the band at
y = 459 um). The rest were scan segments and the combiner's nets between the
two bands. The global route put its tightest spot, 178% of what detailed
routing can fill, at (749, 418) um, the east end of the state SRAM.

Two floorplan changes inside the fixed outline were tried, each judged at
global route on the flow's own reports and then routed, finished through the
ECO and timed by ``signoff run --only slack,clocks,electrical,placement,antenna,routing``:

1. The state SRAM turned to R0, its pins facing south to its users, at the
   same place. Repetition SRAM 2 alone then faces into the second band.
2. The same, with the column moved 30 um east of the core's west edge and that
   channel kept free of cells over the column's height, so that nets between
   the bands can cross at the column's west end too.

=====================================  ==============  =============  ==============
figure                                 314bf6c         state SRAM     and west
                                       (record 011)    turned         channel
=====================================  ==============  =============  ==============
global route: worst setup (flow)       -0.68           0.00           0.00
global route: wire                     3,905 mm        3,755 mm       3,646 mm
global route: tightest spot            178%            133%           114%
global route: die over 100%            2.7%            1.0%           0.7%
routed: nets round the column          162             89             56
routed: wire beyond their spans        211 mm          126 mm         45 mm
routed: all wire (sign-off)            3,050 mm        2,987 mm       2,863 mm
ECO: drive-8 upsizings                 40              2              0
setup, slow corner (sign-off)          +0.643          +0.324         +0.606
hold, fast corner (sign-off)           +0.072          +0.107         +0.086
clock skew (sign-off)                  0.532           0.296          0.409
port skew (sign-off)                   0.363           0.156          0.237
standard-cell area (sign-off)          776,208 um2     778,563 um2    777,848 um2
=====================================  ==============  =============  ==============

The second change was kept: the nets round the column shortened most, the
drive-8 step of the ECO found nothing left to repair, and hold, skew and port
skew improved, as did the partition's power in the clean run below (21.39 mW
against 22.11 mW in record 011). Two figures moved the other way. Setup fell by 37 ps, to +0.606 ns
on a path inside the loop engine (``u_engine.iteration[3]`` to
``u_engine.x[25]``) that the change does not touch, and the standard-cell
area rose by 0.2%. Both lie within the 2% that the sign-off record allows
between rebuilds. The global-route congestion after the change is in
``images/carrier_rx_congestion.png``. The router's tightest spot moved from
the state SRAM's east end (178%) to the first band's east end (114%). In the
picture the west channel runs at about 100% of its tracks over its whole
height, and the worst tiles clear of the macros lie at the east end of the
first band (at most 109%), with 825 tiles at or over 100%, most of them in the
channel and along the column's east end. The routed partition is in
``images/carrier_rx_routed.png``, and the top's congestion in
``images/nolana_ulrx_congestion.png``, whose peak (110%) lies where the centre
channel meets the upper partitions' south edge.

The trials were run on uncommitted copies of 625de5b; the kept change landed
as 3cde0c4 with the same commands, and the clean run reproduced the trial's
layout (cell area 777,848 um2 in both).

The clean run
-------------

``make signoff`` now starts the partition's whole run as soon as its layout
is done and builds the top and runs the own checks beside it (e00d723). Its
steps, from the run's log:

::

  === layout-partition passed in 221 s
  === layout-top passed in 192 s
  === scan-shift passed in 77 s
  === reset-unknown passed in 1 s
  === hold-area passed in 6 s
  === clock-tree passed in 8 s
  === idle-power passed in 360 s
  === flat-timing passed in 69 s
  === self-tests passed in 44 s
  === carrier_rx passed in 2577 s
  === nolana_ulrx passed in 1598 s
  11 passed, 0 failed

The closing lines of the two sign-off runs:

::

  PASS  drc          3 of 3 items passed, 3323 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS carrier_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS nolana_ulrx: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` was not applicable because the clean checkout stood outside the
project's folder, with no locked files beside it, and ``record`` because the
run recorded its figures (``runs/signoff.csv``, committed as 3dfacb6). The
release runs below were made in the project's own checkout, where ``lock``
passed at both levels. The partition's DRC ran the kit's extra rules, the
top's the main rules (``[decks] extra_rules = false``).

The closing lines of the own checks:

::

  6495 of 6495 scan flops on the chains
  scan shift carrier_rx: PASS
  28739 of 28739 scan flops on the chains
  scan shift nolana_ulrx: PASS
  reset unknown outputs carrier_rx: PASS
  reset unknown outputs nolana_ulrx: PASS
  hold buffers 4079 um2, 0.52% of standard-cell area (limit 10%)
  hold buffers 3110 um2, 1.05% of standard-cell area (limit 10%)
  carrier_rx: 7661 register clock pins, insertion 1.842 to 2.153 ns (limit 2.7), skew 0.311 ns (limit 0.6)
  nolana_ulrx: 32437 register clock pins, insertion 2.454 to 2.889 ns (limit 5.1), skew 0.435 ns (limit 0.8)
  clock skew and insertion: PASS
  standard cells: idle 4.03 mW, full load 48.10 mW, ratio 8.4% (limit 15%)
  idle power: PASS
  flat timing: setup +0.487 ns (slow, func), hold +0.043 ns (fast, func)

The flat check's worst hold is on ``scan_in[3]`` to
``port_cfg_rdata[42]``'s scan input at the top, where it counts the port
budget from the whole block's mean arrival; sign-off's top run, which counts
it from the top's own registers, gives that class +0.389 ns.

=============================  ================  ===============
figure                         record 011        this run
                               (314bf6c)         (3c1fb2d)
=============================  ================  ===============
partition setup, slow          +0.643            +0.606
partition hold, fast           +0.072            +0.086
partition cell area            776,208 um2       777,848 um2
partition routed wire          3,050 mm          2,863 mm
partition power                22.11 mW          21.39 mW
top setup, slow                +0.714            +0.697
top hold, fast                 +0.052 (shift)    +0.070
top cell area                  301,243 um2       299,826 um2
top power                      93.0 mW           90.05 mW
flat setup / hold              +0.651 / +0.033   +0.487 / +0.043
hold buffers, partition / top  0.54% / 0.92%     0.52% / 1.05%
block skew, slow               0.559             0.435
idle against full load         8.3%              8.4%
=============================  ================  ===============

Hold closure by class
---------------------

``make hold-classes`` (f0cd6ee) was run on this run's layouts after it, with
the sign-off command's parasitics of each corner and the committed
constraints of each mode, one corner and mode a session. Each endpoint's worst
hold path is classed by where it starts and ends, an endpoint is counted once,
and each hold cell goes to the class of the endpoints that it leads to, so
that the classes add up to the level's hold-buffer figure. The level's worst
slack equals the sign-off command's in all eight cases. Slacks are in ns.

``carrier_rx``:

============================================  ============  ============  =============  =============  =========  ==========  ==================
class                                         func slow ns  func fast ns  shift slow ns  shift fast ns  endpoints  hold cells  hold cell area um2
============================================  ============  ============  =============  =============  =========  ==========  ==================
SRAM inputs, RM_IHPSG13_1P_512x64_c2_bm_bist  0.451         0.133         0.451          0.133          420        105         1640.2
SRAM inputs, RM_IHPSG13_1P_64x64_c2_bm_bist   0.251         0.110         0.251          0.110          105        64          1034.2
shift inside the level                        0.329         0.109         0.329          0.109          7661       2           14.5
port paths                                    0.332         0.086         0.332          0.086          4215       112         1382.6
gated and free-running sinks                  0.455         0.186         0.455          0.186          628        0           0.0
remainder                                     0.379         0.133         0.379          0.133          6918       1           7.3
level                                         0.251         0.086         0.251          0.086          19947      284         4078.8
============================================  ============  ============  =============  =============  =========  ==========  ==================

The partition has ``core_clk`` alone, so it has no crossing rows. Its port
class holds the 4,035 removal checks from ``core_rst_n``, and 14 of its hold
cells (about 180 um2) drive only scan-enable pins: both modes hold
``scan_en`` constant, so those pins carry no hold check, and the cells are
counted with the port class, where their paths start.

``nolana_ulrx``:

============================================  ============  ============  =============  =============  =========  ==========  ==================
class                                         func slow ns  func fast ns  shift slow ns  shift fast ns  endpoints  hold cells  hold cell area um2
============================================  ============  ============  =============  =============  =========  ==========  ==================
SRAM inputs, RM_IHPSG13_2P_512x32_c2_bm_bist  0.434         0.070         0.434          0.070          108        54          691.3
shift into and between partition instances    0.963         0.344         20.507         20.166         24         0           0.0
shift inside the level                        0.392         0.102         0.393          0.102          2806       0           0.0
port paths                                    0.942         0.389         0.977          0.894          327        0           0.0
core_clk to axi_clk                           1.028         0.297         1.024          0.297          39         0           0.0
axi_clk to core_clk                           0.366         0.160         0.362          0.158          60         2           14.5
between unrelated clock trees                 none          none          0.293          0.101          11         0           0.0
gated and free-running sinks                  0.379         0.103         0.379          0.103          3296       150         2053.9
remainder                                     0.414         0.149         0.414          0.149          1441       32          350.2
level                                         0.366         0.070         0.293          0.070          8112       238         3109.9
============================================  ============  ============  =============  =============  =========  ==========  ==================

The row between unrelated clock trees holds paths between the trees of the
asynchronous clocks, which carry no hold check in ``func`` and are timed in
``shift``, where ``scan_clk`` drives every tree. The shift rows of the hop
into and between partitions have half the ``scan_clk`` period, since the
lockup latches open on its falling edge. ``shift`` has fewer endpoints than
``func`` (6,131 against 8,108), because ``test_mode`` holds the reset
synchronizers released.

The asynchronous crossings carry no hold check by their constraints
(``set_false_path -hold``). Each is bounded by ``set_max_delay 8.680
-ignore_clock_latency`` instead: ``dfe_clk`` to ``core_clk`` (35 endpoints,
+6.571 ns against the bound at the slow corner), ``core_clk`` to ``dfe_clk``
(7, +7.781 ns), ``core_clk`` to ``dec_clk`` (14, +0.697 ns) and ``dec_clk``
to ``core_clk`` (15, +7.754 ns). The resets are bounded by ``set_max_delay
8.680`` from their pins, with no hold check.

Release runs
------------

``signoff run --release`` ran at each level at 3dfacb6, in the project's own
checkout with ``build/`` linked to the clean run's folder, so on the same
layouts, side by side with their own ``--out`` folders. 3dfacb6 adds to
3c1fb2d the reset tests of the Nolana-ULRX test plan, hold by class, the run
pictures, the hand-off rules and the recorded figures; the RTL, constraints
and flow are the same. The top's ``levels`` item read the partition's whole
run of the clean run. Both passed:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS carrier_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS nolana_ulrx: 31 passed; not applicable: frozen, rebuilt, faults

A release of over 10,000 cells leaves the kit's extra DRC rules out, so the
partition's release ran the main rules only; its whole run in the clean run
ran both. The new reset runs passed on the RTL and, in ``gatesim``, on both
levels' synthesized and final netlists.

The hand-off views were built from the same layouts, beside the release runs, by ``make handoff
HANDOFF_RUN="run record 012, make signoff at 3c1fb2d"`` (138 files, 53
steps, 10 minutes on 2 threads), and the pin order by ``make pin-order``.

Not run or not checked
----------------------

* The hold table's per-class figures have no counterpart in the sign-off
  reports; only each level's worst slack was compared.
* The congestion pictures show the global route of the routing stage as the
  database keeps it, without the ECO's buffers and diodes.
* A floorplan with the repetition banks facing one band, or with a channel
  through the column, was not tried.
