019 ECO 4: release 1.5 on release 1.4's routed layouts
======================================================

Release 1.4 missed its power goals (21.14 mW against 20.8 mW in the
partition, 88.60 mW against 87.8 mW for the block, run record 018) because
its 20 ps port-register window held every register on ``core_rst_n``.
Release 1.5 is ECO 4 on release 1.4's routed layouts: buffers of the
partition's ``core_clk`` tree resized again under two windows, one for the
registers on data ports and one for those that the reset alone reaches, and
the top's REVISION moved from 0x0104 to 0x0105 in metal alone. The RTL
change is the patch ``eco/eco4.patch`` (REVISION's value), applied after
the other three.

Failing cases first
-------------------

Release 1.5's register run ``regs_revision_0105`` is ``regs_revision_0104``
generated with the model's release 1.5 map. On release 1.4's patched RTL it
failed with 16 errors, the first::

   error at 1489.6 ns: read 0020 gave 00000104, expected 00000105 under mask ffffffff

On release 1.5's RTL it passes, and every earlier case file came out of the
generator byte-identical. The revision check of release 1.5 failed on
release 1.4's final top netlist::

   value read 0x00000104, expected 0x00000105
   revision check: FAIL

Removal on the reset, release 1.4
---------------------------------

Hold by class and flat timing gained a removal row on ``core_rst_n``. Run
on release 1.4's layouts of run record 018 they give:

==================================  ==========  ==========  ==================================================
where                               slow        fast        worst endpoint
==================================  ==========  ==========  ==================================================
partition, ``func`` and ``shift``   +0.370 ns   +0.101 ns   ``u_scheduler.g_user[11].word1[28]`` ``RESET_B``
flat, into the partitions           +3.649 ns   +1.339 ns   the same register in ``u_carrier2``
flat, the whole block               +0.964 ns   +0.343 ns   ``u_softbit_buffer.commit_ptr[8]`` ``RESET_B``
==================================  ==========  ==========  ==================================================

The partition has 4,025 removal endpoints. Its own removal check binds the
reset-only registers long before the 150 ps window: the worst of them has
51 ps above the 50 ps hold floor at fast. At the top the reset is constant
in ``shift``, so no removal check exists there.

The resize stage
----------------

``carrier-eco4-reference`` writes release 1.3's clock arrival at every
register, as the stage reads it, and the own clock check's arrivals of
release 1.4 at slow. ``carrier-eco4-layout`` then reads release 1.4's final
partition with its views by corner and the committed constraints with the
tree built. Its start::

   clock resize: 177 registers on data ports, window 0.015 ns
   clock resize: 3904 registers on reset ports, window 0.140 ns
   clock resize: constraints read at the start, reference u_queue.g_word[23].entry[4]$_DFFE_PP_/CLK, mean 1.9190 ns at slow and 0.8319 ns at fast (shift +0.0000 and +0.0000 ns), worst removal 0.1023 ns and port-path hold 0.0888 ns at fast, clock check 1.676 to 2.232 ns
   clock resize: the mean may move by 0.0388 ns at slow and fast, by 0.0328 ns before routing
   clock resize: data set, 177 registers, worst shift from the reference 0.0126 ns, room 0.0024 ns
   clock resize: reset set, 3904 registers, worst shift from the reference 0.0185 ns, room 0.1215 ns
   clock resize: clock check of the start 1.6758 to 2.2322 ns, spread 0.5565 ns, the caps; the stage's own extraction without derates gives 1.7815 to 2.3955 ns
   clock resize: 19946 minimum-delay endpoints, 4025 of them removal checks at reset pins

The reference register that the constraints choose on release 1.4 is no
longer the one written into release 1.4's constraints, since ECO 3 moved
the mean. The bound on the mean comes from the port-path hold slack
(0.0888 ns, an output path), not from removal (0.1023 ns). The stage's
figures of the start equal the own clock check's on release 1.4 because
the stage takes the own check's arrivals and adds its own shifts. Its own
arrivals on the views' slow extraction lie 81 to 173 ps later, since that
extraction scales the capacitance for the slow corner. In the stage's
measure (with the derates) the data set had 2.4 ps left under its 15 ps
window before routing.

The leaves went first, then the upper levels, each trial held to the
windows, the skew cap, the mean's bound and the floors, and the
constraints were read again after the leaves, after each of the 19
accepted upper buffers and whenever the mean had moved 2 ps::

   clock resize: 123 leaves resized one at a time, 24 kept
   clock resize: constraints read after the leaves, reference u_scheduler.g_user[7].word0[19]$_DFFE_PN0P_/CLK, mean 1.9472 ns at slow and 0.8417 ns at fast (shift +0.0290 and +0.0100 ns), worst removal 0.1206 ns and port-path hold 0.0738 ns at fast, clock check 1.676 to 2.232 ns
   clock resize: 124 upper buffers tried, 19 resized
   clock resize: estimate, cells resized 141, cells added 0
   clock resize:   not resized, skew: 8
   clock resize:   not resized, window: 14
   clock resize:   not resized, setup: 2
   clock resize:   not resized, limits (upper): 5
   clock resize:   not resized, window (upper): 57
   clock resize:   not resized, skew (upper): 9
   clock resize:   not resized, mean (upper): 34
   clock resize:   not resized, antenna: 1
   clock resize:   not resized, kept: spare: 190
   clock resize: estimated saving 0.773 mW of 76.172 mW at typical, the whole partition at the timer's default activity
   clock resize: insertion 1.514 to 2.515 ns, worst setup 0.306 ns, hold 0.057 ns

No read of the constraints moved an endpoint under a floor, so no resize
was taken back for the reference. 190 leaves already stood at the smallest
size that the spare-flop slew allows, mostly ECO 3's. The mean's bound
kept 34 upper buffers, the window 57.

The first build routed once and stopped: the routed nets moved the mean
41.6 ps later at slow against the bound of 38.8 ps, where the stage had
estimated about 38 ps. The stage now keeps 6 ps of the bound for routing. The
second stopped on a fault of the stage: once routed it read the
constraints again after building its list of late registers, and the
constraints' own variable ``outside`` took that list's name; they are now
read first. In this run two sessions gave::

   clock resize: routed, data set, worst shift 0.0119 ns against 0.019 ns
   clock resize: routed, reset set, worst shift 0.1531 ns against 0.149 ns
   clock resize: 10 resizes taken back, the layout is made again from the plan
   clock resize: constraints read once routed, reference u_scheduler.g_user[23].word0[16]$_DFFE_PN0P_/CLK, mean 1.9513 ns at slow and 0.8432 ns at fast (shift +0.0324 and +0.0114 ns), worst removal 0.1235 ns and port-path hold 0.0747 ns at fast, clock check 1.678 to 2.232 ns
   clock resize: routed, data set, worst shift 0.0120 ns against 0.019 ns
   clock resize: routed, reset set, worst shift 0.1402 ns against 0.149 ns
   clock resize: cells resized 131, added 0, moved 0, 10 resizes taken back after routing
   clock resize: nets rerouted 184
   clock resize: router violations 0
   clock resize: antenna violations 0

.. list-table:: Buffers of the partition's core_clk tree resized in run 019
   :header-rows: 1

   * - From
     - To
     - Planned
   * - ``sg13g2_buf_16``
     - ``sg13g2_buf_8``, ``_4``
     - 2, 2
   * - ``sg13g2_buf_8``
     - ``sg13g2_buf_4``, ``_2``
     - 67, 45
   * - ``sg13g2_buf_4``
     - ``sg13g2_buf_2``, ``_1``
     - 14, 3
   * - ``sg13g2_buf_2``
     - ``sg13g2_buf_1``
     - 8

Ten of the 141 planned were taken back after routing, for registers of the
reset set over 149 ps. The mean moved 32.4 ps at slow and 11.4 ps at fast,
and the reference register went from ``u_queue.g_word[23].entry[4]`` to
``u_scheduler.g_user[23].word0[16]``.

The top's metal stage
---------------------

``nolana_ulrx-eco4-layout`` moves bit 0 of REVISION from its ``tielo`` back
to its ``tiehi`` cell on release 1.4's final top, by release 1.4's
procedure::

   revision route: 16 bits, 0x0104 before, 0x0105 after, 1 nets moved
   revision route: u_reg_block.u_revision.g_bit\[0\].level uses Metal1 Metal2 Via1
   metal revision: cells before 46050, after 46050
   metal revision: router violations 0 within 20 um of the moved nets' pins
   metal revision: antenna violations 0
   compare:   old wire on Metal1 Metal2 Metal3 Via1 Via2
   compare:   new wire on Metal1 Metal2 Via1
   compare: nets 15943, with new pins and wiring 1, with other wiring alone 0
   compare: layers that they do not use Metal4 Metal5 TopMetal1 TopMetal2 Via3 Via4 TopVia1 TopVia2
   compare: PASS

The fill is kept, and the flow's final report and the GDS merge follow (100
shared cells compared, all equal).

Clean runs
----------

The first ``make signoff SIGNOFF_ARGS=--record`` from an empty ``build/``
ran at 64ca8ce. Its partition reached SIGNOFF PASS and every own check
passed but the port window, which failed on its own make rule: the register
sets were expanded before the make include that names the resize folders,
so the check looked for ``/resize/data_registers.txt``, and failed as a
check that can't run must. The sets are now expanded when used (620d6f8),
and the second clean run, from another empty ``build/``, ran at 620d6f8.
It rebuilt releases 1.1 to 1.4, made ECO 4, ran the own checks beside the
partition's whole sign-off run, then the top's, then hold by class, and
closed with ``17 passed, 0 failed`` in 84 minutes: both sign-off runs SIGNOFF PASS
and every own check passed.

The final DEFs that this run built (sha256 prefixes):

==========================  ===============  ===============  ===============  ===============
level                       release 1.2      release 1.3      release 1.4      release 1.5
==========================  ===============  ===============  ===============  ===============
partition                   10de4d119e30     6fcc633984d4     9b1b46a75780     63291caaf459
top                         8ebef31bf26c     b5a4bc57cb58     33b3baa2e44d     45b813d1b394
==========================  ===============  ===============  ===============  ===============

Those of releases 1.1 (partition 6ccd33d87eb7, top 8ebef31bf26c) to 1.4 are
byte-identical to run record 018's, so ``make signoff RELEASE=1.4`` still
builds release 1.4 as recorded. ECO 3's resize stage ran with the shared
script changed for ECO 4 and gave its routed DEF (abf1154057ca). Both clean
runs and the trial build gave the same final DEFs of release 1.5. After the
clean runs, the stage's two copies of the port-path search and of the
parasitics reads became one each, the shared resize settings one list
(22165d2), and the resize and metal rules of releases 1.4 and 1.5 one make
macro each (bf15795). The ECO 3 and ECO 4 stages then ran again on the
trial build and gave the same final DEFs of releases 1.4 and 1.5 as above,
and every later stage kept its output; this was not checked by a third
clean run.

Partition
---------

``carrier_rx-compact-eco4``: SIGNOFF PASS, 30 checks passed (``frozen``
with ``logic`` against release 1.4's final DEF, ``equiv`` against ECO 1's
netlist, ``rtl`` against the patched RTL, ``bench``, ``mutants``,
``coverage``, ``power``, ``clocks``, DRC with the kit's extra rules and LVS
among them), and ``goals`` passed::

   pass power_mw: 20.439 (at most 20.8)
   pass cells_resized: 131 (at most 141)

=====================================  ==============  ==============
figure                                 release 1.4     release 1.5
=====================================  ==============  ==============
setup (slow corner)                    +0.390 ns       +0.373 ns
hold (fast corner)                     +0.060 ns       +0.060 ns
removal on core_rst_n, slow and fast   +0.370, +0.101  +0.385, +0.117
                                       ns              ns
port paths' hold, slow and fast        +0.318, +0.088  +0.331, +0.094
                                       ns              ns
placed cells                           40,275          40,275
cell area                              770,465 um2     769,097 um2
routed wire                            2,754 mm        2,754 mm
power at the workload                  21.14 mW        20.44 mW
clock network power                    9.47 mW         8.77 mW
static IR drop (VDD)                   0.034%          0.034%
clock skew (sign-off's measure)        0.681 ns        0.690 ns
port skew                              0.116 ns        0.164 ns
clock-pin slew at typical              99.9 ps         99.9 ps
cells added, removed, resized, moved   0, 0, 203, 0    0, 0, 131, 0
nets rerouted                          289             225
line and branch coverage               96.7%, 96.0%    96.7%, 96.0%
mutants killed (all, control)          96.7%, 90.0%    96.7%, 90.0%
=====================================  ==============  ==============

The removal and port rows are hold by class. Removal and the port paths'
hold gained a little, because the reference register moved later with the
mean. The sign-off command counts 225 nets whose wiring changed, against
the stage's 184 routed again. Its clock skew rose by 9 ps while the own
check's fell by 2 ps, since its measure takes every clock pin with the
derates. The port skew of 0.164 ns stays far inside the 500 ps of the
``clocks`` item. The mutants check left release 1.4's survivors (28, 94
and 105).

Power by group, from the sign-off's instance power (``make
carrier-power-breakdown``):

==========================================  ============  ============  ============
group                                       release 1.3   release 1.4   release 1.5
==========================================  ============  ============  ============
main tree, upper levels (93 buffers)        1.908 mW      1.727 mW      1.631 mW
main tree, leaves (394 buffers)             5.557 mW      4.979 mW      4.396 mW
rest of the tree                            0.594 mW      0.595 mW      0.595 mW
clock gates (1,162 and the entry gate)      2.182 mW      2.173 mW      2.157 mW
registers (6,495 flops)                     7.548 mW      7.502 mW      7.492 mW
lockup latches                              0.217 mW      0.217 mW      0.217 mW
logic                                       2.734 mW      2.734 mW      2.734 mW
SRAMs                                       1.222 mW      1.222 mW      1.222 mW
total                                       21.956 mW     21.143 mW     20.439 mW
==========================================  ============  ============  ============

==========================================  ============  ============  ============
main tree by level                          release 1.3   release 1.4   release 1.5
==========================================  ============  ============  ============
depth 1 to 3 (14 buffers)                   0.526 mW      0.522 mW      0.522 mW
depth 4 (32)                                0.790 mW      0.719 mW      0.678 mW
depth 5 (5)                                 0.076 mW      0.066 mW      0.065 mW
depth 6 (42)                                0.517 mW      0.421 mW      0.367 mW
leaves ``buf_16``, ``buf_8``                22, 204       18, 151       15, 54
leaves ``buf_4``, ``buf_2``, ``buf_1``      148, 11, 9    47, 165, 13   93, 217, 15
==========================================  ============  ============  ============

The saving of 0.704 mW against release 1.4 is close to the stage's
estimate of 0.773 mW, most of it in the leaves (0.583 mW). The registers'
power again did not rise with the slower edges (7.502 to 7.492 mW).

Top
---

``nolana_ulrx-compact-eco4``: SIGNOFF PASS, 31 checks passed (``frozen``
with ``base_layers``, ``clock_tree`` and the eight fixed layers unchanged
against release 1.4's final DEF, ``equiv`` against the patched synthesized
netlist, ``rtl``, ``bench`` with ``regs_revision_0105``, ``mutants``,
``coverage``, DRC, LVS and ``levels`` on the partition's passing run among
them), on the partition's new views by corner::

   pass power_mw: 85.783 (at most 87.8)
   pass cells_added: 1 (at most 1)
   pass cells_removed: 1 (at most 1)

=====================================  ==============  ==============
figure                                 release 1.4     release 1.5
=====================================  ==============  ==============
setup, slow                            +0.676 ns       +0.676 ns
hold, fast                             +0.074 ns       +0.074 ns
removal on core_rst_n, slow and fast   +0.956, +0.340  +0.956, +0.340
                                       ns              ns
cells at synthesis                     11,951          12,348
placed cells                           15,971          15,971
power at the workload (with the four   88.60 mW        85.78 mW
partitions)
static IR drop (VDD)                   0.098%          0.098%
clock skew (sign-off's measure)        0.698 ns        0.698 ns
port skew                              0.441 ns        0.441 ns
cells added, removed, resized, moved   3, 3, 0, 0      1, 1, 0, 0
nets rerouted                          3               1
line and branch coverage               98.0%, 96.8%    98.0%, 96.8%
mutants killed (all, control)          93.3%, 80.0%    93.3%, 80.0%
=====================================  ==============  ==============

The cell added and the one removed are bit 0's tie cells. The top's worst
hold slack is release 1.3's again (0.074462 ns, 0.074459 in release 1.4),
and its setup slack is unchanged, since the data-port registers kept their
arrivals. The removal row of hold by class is the top's own reset registers
and the partitions' ``core_rst_n`` pins. Synthesis of the patched RTL gives
12,348 cells against 11,951 for release 1.4's, and the layout keeps release
1.4's cells. The mutants check left release 1.4's survivors (0, 27, 98,
104, 108 and 110).

Own checks
----------

==================================  ==============================================  ==========================
check                               release 1.5                                     release 1.4 (run 018)
==================================  ==============================================  ==========================
scan shift                          six and six chains, all 28,739 flops; 175       the same
                                    spare flops apart
reset unknown                       both levels, on the patched RTL                 the same
soft-bit buffer reset sweep         1,773 steps                                     the same
hold buffers                        partition 0.58%, top 0.88%                      the same
core_clk skew, slow                 0.554 ns partition, 0.623 ns block              0.556 ns, 0.626 ns
core_clk insertion, slow            1.678 to 2.232 ns, 2.500 to 3.123 ns            1.676 to 2.232 ns, 2.497
                                                                                    to 3.123 ns
core_clk skew, fast                 0.227 ns partition, 0.230 ns block              (not recorded)
idle against full load              8.7% (3.79 of 43.78 mW)                         8.1% (3.79 of 46.60 mW)
flat timing                         setup +0.324 ns, hold +0.062 ns, +0.237 ns      +0.342 ns, +0.062 ns
                                    across the partition edges
flat removal into the partitions    +3.638 ns slow, +1.343 ns fast                  +3.649 ns, +1.339 ns
revision                            0x00000105, bits 0, 2 and 8 from ``u_high``,    0x00000104
                                    the others from ``u_low``, both cells present
port window, data set (177)         -11.5 ps slow, -6.7 ps fast, none over 20 ps    (one set of 4,081: +17.6,
                                                                                    -6.0 ps)
port window, reset set (3,904)      +133.5 ps slow, +45.9 ps fast, none over        (the same set)
                                    150 ps
hold by class                       passed, removal rows as above                   passed
==================================  ==============================================  ==========================

The latest register at slow (``u_combiner.captured[2][3]``) arrives at
2.232 ns as in release 1.4, and the spread fell 2 ps because the earliest
register moved later. The SRAM clock pins keep their arrival, so their
advance on the register mean grew to 0.404 to 0.498 ns. The data set's
worst shifts are now early ones, within 11.5 ps of release 1.3's arrival,
most likely because smaller leaves load their parent nets less, so that the
sibling branches that clock the data-port registers switch a little
earlier.

Release runs and hand-off
-------------------------

``signoff run --release`` on the second clean run's layouts at 5f73413
(the clean run's commit with its sign-off records and pictures), each with
an ``--out`` of its own so that the clean run's reports stay in place for
the top's ``levels`` item:

================================  ========  ============================================
configuration                     commit    verdict
================================  ========  ============================================
``carrier_rx-compact-eco4``       5f73413   SIGNOFF PASS, 31 checks passed, ``record``
                                            among them (15 of 15 figures); survivors
                                            28, 94 and 105
``nolana_ulrx-compact-eco4``      5f73413   SIGNOFF PASS, 32 checks passed, ``record``
                                            among them (18 of 18); survivors 0, 27, 98,
                                            104, 108 and 110
================================  ========  ============================================

The hand-off views of release 1.5 (``make handoff``, ``HANDOFF_RUN="run
record 019, make signoff at 620d6f8"``) were built from the second clean
run's layouts at 5f73413: 138 files in 53 steps, in 9 minutes. Both LEFs
equal release 1.4's byte for byte, so the resizes and the metal change
leave every pin and its antenna figures as they were. ``make pin-order`` on
release 1.5's layouts gives the table of the Pin order, compact outline row
for row; only the DEF checksums and the run named in its text differ.

The landing checks (``.ci/run``, ``make ci``) passed at 64ca8ce from a
clean checkout with an empty HOME: ``24 passed, 0 failed`` in 13.7 minutes,
the ECO lane with lock, design and bench of both ECO 4 configurations among
them, and again at 44c96f6, the commit with this record: ``24 passed, 0
failed`` in 12.8 minutes.

Not checked
-----------

The stage's skew cap adds the stage's shifts, measured on the views' slow
extraction, to the own check's arrivals on the flow's final extraction; the
own clock check on release 1.5's layouts is what measures it. The stage
chooses one reference register over its four corners, where the sign-off
chooses one in each single-corner run. The mean's bound rests on the
stage's worst fast-corner slacks of release 1.4. One leaf that release 1.4
left at 151.4 ps of clock-pin slew at typical with the spare flop's load
(below ``clockgate$_64``) keeps it, since ECO 4 does not grow a buffer.
The top's metal change was checked for rules in a box of 20 um around the
moved net's pins, and the whole top by the sign-off command's DRC and LVS.
