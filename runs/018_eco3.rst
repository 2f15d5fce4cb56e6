018 ECO 3: release 1.4 on release 1.3's routed layouts
======================================================

The sign-off's instance power of release 1.3's partition (run record 017)
put 82% of its 21.96 mW in the clock network and the registers' clock pins,
with the leaves of the ``core_clk`` tree larger than their loads need.
Release 1.4 is ECO 3 on release 1.3's routed layouts: buffers of the
partition's ``core_clk`` tree resized to lower its power, and the top's
REVISION moved from 0x0103 to 0x0104 in metal alone. The RTL change is the
patch ``eco/eco3.patch`` (REVISION's value), applied after the other two.

Hygiene first
-------------

The layout settings that stood in ``tools/`` (the partition's tree builder
skew bound and thread counts, the views by corner, the ECO stages' fill,
thread and spare settings, the extraction rules) moved into the flow's
settings of each level (``flow/common/settings.mk``,
``flow/carrier_rx/settings.mk``, ``flow/eco/settings.mk``), and the top's
detailed placement and clock tree stages no longer write ``3_place.odb``,
which only the timing repair stage writes now. Built from an empty
``build/`` with the changed scripts, the final DEFs of releases 1.1, 1.2 and
1.3 are byte-identical to run record 017's (sha256 prefixes below), and
``make release-top`` run again at once kept all 51 stages.

Failing cases first
-------------------

Release 1.4's register run ``regs_revision_0104`` is release 1.3's
``regs_revision`` generated with the model's release 1.4 map. On release
1.3's patched RTL it failed with 16 errors, one read after reset and one
after each byte strobe from 0x1 to 0xF::

   error at 1489.6 ns: read 0020 gave 00000103, expected 00000104 under mask ffffffff

On release 1.4's RTL it passes. The revision check of release 1.4 expects
0x0104 and failed on release 1.3's final top netlist (value read
0x00000103, bits 0 and 1 from their ``tiehi``, bit 2 from its ``tielo``).

The resize stage
----------------

``carrier-eco3-layout`` reads release 1.3's final partition with its
extracted views by corner, and a fourth corner of typical Liberty whose
SPEF carries 25 fF more at the driver of every leaf's net, for a spare flop
that a later metal-only fix may hang there. The tree below the entry gate
holds 487 buffers. 346 drive only sinks (registers, latches and clock
gates) and are the leaves; the other 141 drive buffers and are tried as
upper levels. 4,081 of the 7,704 registers are on port paths, every
register with an asynchronous reset among them, as the sign-off's clocks
item counts them.

Every leaf above ``sg13g2_buf_1`` (337) started at the smallest size and
grew a size a round until Liberty's and the SDC's limits held at every
corner and its loads held 150 ps at the spare corner. Then, one at a time
from the largest power of a leaf with its sinks, each took the smallest of
those sizes that lowered that power and kept every register on a port path
within 15 ps of release 1.3's arrival at the slow and fast corners, and no
endpoint under the hold floor of 50 ps or the setup floor of 300 ps that
was not there before. The upper levels followed, deepest first, each judged
by every limit again and by the whole partition's power. ``check_antennas``
on the resized database found no violation, so no resize was taken back for
the antenna rule. Estimate, printed before the layout::

   clock resize: 183 leaves resized one at a time, 138 kept
   clock resize: 139 upper buffers tried, 26 resized
   clock resize: estimate, cells resized 209, cells added 0
   clock resize: worst leaf load slew at typical with the spare flop's 25 fF, 150.0 ps at u_combiner.captured\[0\]\[49\]$_DFF_P_/CLK
   clock resize:   not resized, window: 138
   clock resize:   not resized, window (upper): 111
   clock resize:   not resized, kept: spare: 16
   clock resize: estimated saving 0.847 mW of 76.959 mW at typical, the whole partition at the timer's default activity

The first build routed the resized cells' nets once, and the port window
check on its views read 9 registers up to 36 ps late at the slow corner
(``u_combiner.mem_upper`` and ``mem_din[29]`` to ``[31]`` behind
``clkbuf_leaf_2__00265_``, whose rerouted net grew from 284 um in 7 Metal4
segments to 300 um in 54), where the stage had read at most 15 ps on
release 1.3's parasitics. Taking the resizes back in the same session did
not cure it, since the nets routed again came out longer than release 1.3's
wires. The stage now extracts its routed nets by corner, as the views do,
and a miss of 19 ps or of the hold floor takes back the resizes on the
registers' clock paths for a new session from release 1.3's database (ee47f03,
fee02e6). In this run three sessions gave::

   clock resize: routed, worst port-register shift 0.0378 ns, 9 registers outside 0.019 ns, hold floor kept
   clock resize: 5 resizes taken back, the layout is made again from the plan
   clock resize: routed, worst port-register shift 0.0192 ns, 20 registers outside 0.019 ns, hold floor kept
   clock resize: 1 resizes taken back, the layout is made again from the plan
   clock resize: routed, worst port-register shift 0.0185 ns, 0 registers outside 0.019 ns, hold floor kept
   clock resize: cells resized 203, added 0, moved 0, 6 resizes taken back after routing
   clock resize: nets rerouted 254
   clock resize: router violations 0
   clock resize: antenna violations 0

.. list-table:: Buffers of the partition's core_clk tree resized in run 018
   :header-rows: 1

   * - From
     - To
     - Planned
   * - ``sg13g2_buf_16``
     - ``sg13g2_buf_8``
     - 10
   * - ``sg13g2_buf_8``
     - ``sg13g2_buf_4``, ``_2``, ``_1``
     - 23, 36, 8
   * - ``sg13g2_buf_4``
     - ``sg13g2_buf_2``, ``_1``
     - 125, 3
   * - ``sg13g2_buf_2``
     - ``sg13g2_buf_1``
     - 4

Six of the 209 planned were taken back after routing; the leaves of the
main tree are now 18 ``buf_16``, 151 ``buf_8``, 47 ``buf_4``, 165 ``buf_2``
and 13 ``buf_1`` (power breakdown below).

The top's metal stage
---------------------

``nolana_ulrx-eco3-layout`` moves bits 0 and 1 of REVISION from their
``tiehi`` to their ``tielo`` cell and bit 2 the other way. A session read
from release 1.3's final DEF makes the other 15,940 nets special, routes the
three bit nets, and the database session splices their wiring into release
1.3's final database, checks the rules in a box around them and the antenna
rule on the whole top, and compares its DEF with the start::

   metal revision: REVISION reads 0x0104
   metal revision: cells before 46050, after 46050
   metal revision: router violations 0 within 20 um of the moved nets' pins
   metal revision: antenna violations 0
   compare: nets 15943, with new pins and wiring 3, with other wiring alone 0
   compare: layers of the old and new wires Metal1 Metal2 Metal3 Via1 Via2
   compare: layers that they do not use Metal4 Metal5 TopMetal1 TopMetal2 Via3 Via4 TopVia1 TopVia2
   compare: PASS

Restricted to Metal1 and Metal2, as the integration notes' procedure had
it, the router left 6 violations at bits 0 and 1 (shorts with three
neighbouring nets and between the two bit nets, a spacing fault with VDD),
so the nets take Metal3 and Via2 too, which the old wires of bits 1 and 2
already used. The fill is kept, and the flow's final report and the GDS
merge follow (100 shared cells compared, all equal).

Clean run
---------

One ``make signoff SIGNOFF_ARGS=--record`` ran at b2c0a49 from a clean
checkout with ``build/`` linked to an empty folder. It rebuilt releases 1.1
to 1.3, made ECO 3 (partition 418 s with the layouts before it, top 278 s),
ran the own checks beside the partition's whole sign-off run, then the
top's, then hold by class, and closed with ``15 passed, 2 failed`` in 76
minutes. The two failed steps are the sign-off runs, which ended SIGNOFF
OPEN, each on its power goal alone (below); every other check of both runs
and every own check passed.

The final DEFs that this run built (sha256 prefixes):

==========================  ===============  ===============  ===============
level                       release 1.2      release 1.3      release 1.4
==========================  ===============  ===============  ===============
partition                   10de4d119e30     6fcc633984d4     9b1b46a75780
top                         8ebef31bf26c     b5a4bc57cb58     33b3baa2e44d
==========================  ===============  ===============  ===============

Those of releases 1.1 (partition 6ccd33d87eb7, top 8ebef31bf26c), 1.2 and
1.3 are byte-identical to run record 017's, so ``make signoff RELEASE=1.3``
still builds release 1.3 as signed off. Release 1.4's equal those of the
trial build at fee02e6. The layout steps of ``make signoff`` (``make
release-partition release-top``), run again right after the clean run, kept
all 59 stages and ran none (10 s). After the resize stage lost code left from
its earlier in-session take-back (3a505da), that stage ran again on the
trial build and gave the same routed DEF (abf1154057ca) and the same final
DEFs of both levels, so every later stage kept its output. The same holds after the four ECO
stages came to write their outputs through one shared piece and the patched
copies and the top's patched synthesis through one make macro each (84e48c2,
6befcbe): the ECO stages of releases 1.2 to 1.4 ran again on the trial build
and gave the final DEFs above, and every later stage kept its output.

Partition
---------

``carrier_rx-compact-eco3``: SIGNOFF OPEN, 29 checks passed (``frozen``
with ``logic`` against release 1.3's final DEF, ``equiv`` against ECO 1's
netlist, ``rtl`` against the patched RTL, ``bench``, ``mutants``,
``coverage``, ``power``, ``clocks``, DRC with the kit's extra rules and LVS
among them), and ``goals`` open on ``power_mw`` alone::

   fail power_mw: 21.143 (at most 20.8)
   pass cells_resized: 203 (at most 209)

=====================================  ==============  ==============
figure                                 release 1.3     release 1.4
=====================================  ==============  ==============
setup (slow corner)                    +0.448 ns       +0.390 ns
hold (fast corner)                     +0.076 ns       +0.060 ns
placed cells                           40,275          40,275
cell area                              772,172 um2     770,465 um2
utilization of the core                64.51%          64.42%
routed wire                            2,754 mm        2,754 mm
power at the workload                  21.96 mW        21.14 mW
clock network power                    10.23 mW        9.47 mW
static IR drop (VDD)                   0.035%          0.034%
clock skew (sign-off's measure)        0.308 ns        0.681 ns
port skew                              0.135 ns        0.116 ns
clock-pin slew at typical              59.5 ps         99.9 ps
cells added, removed, resized, moved   440, 0, 0, 0    0, 0, 203, 0
nets rerouted                          144             289
line and branch coverage               96.7%, 96.0%    96.7%, 96.0%
mutants killed (all, control)          96.7%, 90.0%    96.7%, 90.0%
=====================================  ==============  ==============

The sign-off command counts 289 nets whose wiring changed, against the
stage's 254 routed again: the router moved the wires of 35 neighbours to
make way. The mutants check left release 1.3's survivors (28, 94 and 105).

Power by group, from the sign-off's instance power (``make
carrier-power-breakdown``):

==========================================  ==============  ==============
group                                       release 1.3     release 1.4
==========================================  ==============  ==============
main tree, upper levels (93 buffers)        1.908 mW        1.727 mW
main tree, leaves (394 buffers)             5.557 mW        4.979 mW
rest of the tree (entry path, ungated       0.594 mW        0.595 mW
branch, below the clock gates)
clock gates (1,162 and the entry gate)      2.182 mW        2.173 mW
registers (6,495 flops)                     7.548 mW        7.502 mW
lockup latches                              0.217 mW        0.217 mW
logic                                       2.734 mW        2.734 mW
SRAMs                                       1.222 mW        1.222 mW
total                                       21.956 mW       21.143 mW
==========================================  ==============  ==============

By level, the upper buffers at depth 4 fell from 0.790 to 0.719 mW and at
depth 6 from 0.517 to 0.421 mW; the leaves' mix went from 22 ``buf_16``,
204 ``buf_8``, 148 ``buf_4`` and 20 smaller to 18, 151, 47 and 178. The
registers' power did not rise with the slower edges but fell slightly
(7.548 to 7.502 mW), and the saving of 0.813 mW is close to the stage's
estimate of 0.847 mW.

Top
---

``nolana_ulrx-compact-eco3``: SIGNOFF OPEN, 29 checks passed (``frozen``
with ``base_layers``, ``clock_tree`` and every layer above Metal3 and Via2
unchanged against release 1.3's final DEF, ``equiv`` against the patched
synthesized netlist, ``rtl``, ``bench`` with ``regs_revision_0104``,
``mutants``, ``coverage``, DRC and LVS among them), on the partition's new
views by corner, with ``goals`` open on the block's power and ``levels``
open because the partition's run is::

   fail power_mw: 88.598 (at most 87.8)

=====================================  ==============  ==============
figure                                 release 1.3     release 1.4
=====================================  ==============  ==============
setup, slow                            +0.676 ns       +0.676 ns
hold, fast                             +0.074 ns       +0.074 ns
cells at synthesis                     12,357          11,951
placed cells                           15,971          15,971
power at the workload (with the four   91.85 mW        88.60 mW
partitions)
static IR drop (VDD)                   0.098%          0.098%
clock skew (sign-off's measure)        0.698 ns        0.698 ns
port skew                              0.441 ns        0.441 ns
cells added, removed, resized, moved   218, 0, 0, 0    3, 3, 0, 0
nets rerouted                          291             3
line and branch coverage               98.0%, 96.8%    98.0%, 96.8%
mutants killed (all, control)          93.3%, 80.0%    93.3%, 80.0%
=====================================  ==============  ==============

The three cells added and three removed are the tie cells that gained and
lost a net. The top's worst setup slack is release 1.3's (0.675692 ns) and its
worst hold slack 3 fs less (0.074459 against 0.074462 ns), since the
registers on the partition's port paths kept their arrivals within 20 ps
(own check below). The mutants check left release 1.3's
survivors (0, 27, 98, 104, 108 and 110).

Own checks
----------

==================================  ==============================================  ==========================
check                               release 1.4                                     release 1.3 (run 017)
==================================  ==============================================  ==========================
scan shift                          six and six chains, all 28,739 flops; 175       the same
                                    spare flops apart
reset unknown                       both levels, on the patched RTL                 the same
soft-bit buffer reset sweep         1,773 steps                                     the same
hold buffers                        partition 0.58%, top 0.88%                      0.57%, 0.88%
core_clk skew, slow                 0.556 ns partition, 0.626 ns block              0.199 ns, 0.620 ns
core_clk insertion, slow            1.676 to 2.232 ns, 2.497 to 3.123 ns            1.681 to 1.880 ns, 2.503
                                                                                    to 3.123 ns
idle against full load              8.1% (3.79 of 46.60 mW)                         7.6% (3.79 of 49.73 mW)
flat timing                         setup +0.342 ns, hold +0.062 ns                 +0.413 ns, +0.086 ns
revision                            0x00000104, bits 0 and 1 from ``u_low``, bit    0x00000103
                                    2 from ``u_high``, both cells present
port window                         slow +17.6 ps worst, fast -6.0 ps, 0 of 4,081   (new)
                                    registers over 20 ps
hold by class                       passed                                          passed
==================================  ==============================================  ==========================

The partition's skew grew from 0.199 to 0.556 ns at the slow corner, within
its budget of 0.6 ns, because the registers behind the smaller leaves
(``u_combiner.captured`` among them, now the latest at 2.232 ns) take their
edge later while those on port paths keep theirs. The SRAM clock pins keep
their arrival (1.338 to 1.433 ns against 1.352 to 1.433 ns), so their
advance on the register mean, now 0.373 to 0.467 ns, is about 30 ps more
than release 1.3's 0.344 to 0.425 ns. Flat timing's worst setup and hold paths lie inside the partition
copies.

The power goal
--------------

The goal of 20.8 mW is missed by 0.34 mW, and the block's of 87.8 mW by
0.80 mW. Three attempts were made:

=====================================  ============================  ==========================
attempt                                resized                       power
=====================================  ============================  ==========================
leaves alone, the plan's first step    183 (stage estimate, not      0.68 mW saved (estimate)
                                       routed)
leaves, then upper levels (release)    209 planned, 203 routed       21.14 mW (sign-off)
window before routing 19 ps, not 15    214 planned, 197 routed       fewer resized than the
                                                                     release, not kept
=====================================  ============================  ==========================

The window binds: of the 337 leaves above the smallest size, 138 keep
their size for it, and 111 of the 139 upper buffers. The 4,081 registers on
port paths include every register on ``core_rst_n``, and most leaves clock
at least one. With the window left out (a probe, not a release) the stage
estimates 2.40 mW from 436 resizes but puts the insertion at 2.749 ns, over
the 2.7 ns budget. ``tb/pending`` lists both power goals with this cause,
and release 1.4 goes on from this run's layouts.

Release runs and hand-off
-------------------------

``signoff run --release`` on the clean run's layouts at e422573 (the clean
run's commit with its sign-off records and pictures), each with an ``--out``
of its own so that the clean run's reports stay in place for the top's
``levels`` item. A release run takes no pending row, so the open items of
the clean run fail there:

================================  ========  ============================================
configuration                     commit    verdict
================================  ========  ============================================
``carrier_rx-compact-eco3``       e422573   SIGNOFF FAIL, 30 checks passed, ``record``
                                            among them (15 of 15 figures); ``goals``
                                            failed on ``power_mw`` (21.143); survivors
                                            28, 94 and 105
``nolana_ulrx-compact-eco3``      e422573   SIGNOFF FAIL, 30 checks passed, ``record``
                                            among them (18 of 18); ``goals`` failed on
                                            ``power_mw`` (88.598) and ``levels`` on the
                                            partition's open verdict; survivors 0, 27,
                                            98, 104, 108 and 110
================================  ========  ============================================

The hand-off views of release 1.4 (``make handoff``, ``HANDOFF_RUN="run
record 018, make signoff at b2c0a49"``) were built from the clean run's
layouts: 138 files in 53 steps. Both LEFs equal release 1.3's byte for byte,
so the resizes and the metal change leave every pin and its antenna figures
as they were. ``make pin-order`` on release 1.4's layouts gives the table
of the Pin order, compact outline row for row; only the DEF checksums and
the run named in its text differ.

The landing checks (``.ci/run``, ``make ci``) passed at 201ab2d from a
clean checkout with an empty HOME: ``21 passed, 0 failed`` in 13.2 minutes,
the patch lane with lock, design and bench of both ECO 3 configurations
among them.

Not checked
-----------

The power goals of both levels are missed and stand in ``tb/pending``; the
release is not signed off. The port window and the resize stage measure the
clock arrival on the flow's own extraction by corner, which the views take;
the sign-off command's clocks item measures it on its own extraction and
holds the port registers to 500 ps, not 20 ps. Attempts 1 and 3 of the power
goal were judged by the stage's estimate and routed count, not by a
sign-off run. The spare-flop headroom rests on a load of 25 fF put at each
leaf's driver in a copy of the typical SPEF, not on a routed spare flop. The
top's metal change was checked for rules in a box of 20 um around the moved
nets' pins, and the whole top by the sign-off command's DRC and LVS.
