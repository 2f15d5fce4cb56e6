016 ECO 1: release 1.2 on release 1.1's routed layouts
======================================================

Release 1.1 (run record 015) had a fault at a register that the interface
specification describes: a stop of the only active user in an otherwise idle
partition let the entry clock gate close before the packet queue had taken
the stop mask, so the stopped user's accumulator slots stayed occupied until
the next register access, and a lone UCFG0 activation over them was refused.
Release 1.2 mends it by ECO 1 on release 1.1's routed partition, with the
RTL change as the patch ``eco/eco1.patch``, applied to a copy of ``rtl/``.

Failing cases first
-------------------

The runs ``stop_idle_reuse`` and ``stop_busy_reuse`` (partition) and
``stop_reuse`` (top) were written from the interface specification and the
model, and run on release 1.1's RTL before the patch. They sweep a lone
activation over a stopped user's slots, for users of 1, 2 and 20 slots, with
the activation's ``cfg_req`` 5 to 45 cycles after the stop's at the
partition and 22 to 42 at the top. The model takes a stopped user's slots as
free 5 + S cycles after the stop applies, the release walk's timing in a
partition whose clock runs.

=====================  =======================  ================================================
run                    release 1.1's RTL         failing points and the register that differs
=====================  =======================  ================================================
``stop_idle_reuse``    FAIL, 1,048 errors       refused where the model accepts at waits 2 to 40
                                                (1 slot), 3 to 40 (2 slots), 21 to 40 (20 slots)
                                                and 16 to 17 (20 slots, a read between): PSTATUS
                                                reads 0x5 where 0x1 is expected under mask 0x6
                                                (refused bit set), UCFG0[0] reads 0, one more
                                                ``sts_refused`` pulse than expected, and the
                                                packets of the sweep's on-air points missing
``stop_busy_reuse``    pass                     the control: user 31 active all through keeps
                                                the gate open
``stop_reuse`` (top)   FAIL, 203 errors         idle part only: refused at every point for 1 and
                                                2 slots, at waits 2 to 10 for 20 slots and at
                                                wait 0 with a read between; PSTATUS, IRQ_STATUS
                                                bit 5 and UCFG0[0] differ, and no packet reaches
                                                the decoder
=====================  =======================  ================================================

On release 1.1's RTL the release walk starts only when the activation's own
access opens the gate, after the activation has been refused. Measured on
the patched RTL, the first accepted activation comes 7, 8 and 26 cycles
after the stop's ``cfg_req`` for 1, 2 and 20 slots, in an idle and a busy
partition alike. On the patched RTL every run of both levels passes, the new
ones among them (sign-off ``bench``: 15 of 15 items at the partition).

The patch
---------

The packet queue now counts as busy in the cycle in which a finish or stop
mask reaches it, so that the entry gate stays open for the edge that takes
the mask (``|finish_mask`` and ``|stop_mask`` join ``busy``; both already fed
``retire_busy``). No register is added or removed, so the scan table is
unchanged.

The ECO stage
-------------

``make`` (release 1.2) builds release 1.1's layouts first, then:

1. ``carrier-eco1-synth`` synthesizes the patched RTL with release 1.1's
   script and settings: 27,701 cells (27,744 in release 1.1).
2. ``carrier-eco1-cone`` compares every endpoint's fan-in cone (24,183
   register, clock-gate, macro and port inputs) between the two synthesized
   netlists. 4,228 cones differ in structure, since synthesis maps and times
   the whole design again; 4,225 of them have the same function on 16 rounds
   of 4,096 random vectors and keep the routed layout's logic. Three changed
   function: ``u_entry_gate.u_cell/GATE``, ``u_cfg_slice.sts_idle`` and
   ``u_regs.reply_rdata[0]``, the idle flag's way to PSTATUS[0]. The edit is
   one ``sg13g2_nor2b_1`` that joins an existing net of the old cone with a
   copy of the patched netlist's OR of the stop and finish masks, 30 cells in
   all, and takes over that net's one load, which reaches the three
   endpoints. The estimate, printed before the layout: 30 cells added, none
   removed.
3. ``carrier-eco1-layout`` reads release 1.1's final partition database,
   removes the fill cells, makes the edits, sweeps dead gates (none), starts
   each new cell at the centre of its pins, locks every other cell and
   legalizes the new ones, then routes incrementally: the nets whose pins
   changed lose their wires, global route, detailed route, antenna check,
   fill cells back under their own names where no new cell stands, and new
   fill in the gaps.
4. ``carrier-eco1`` runs the flow's last steps (metal fill, reports, GDS) on
   it, and ``carrier-eco1-final-abstract`` writes the views by corner, one
   corner a session.
5. ``nolana_ulrx-eco1`` copies release 1.1's final top and merges its GDS
   again with the ECO'd partition's GDS.

::

   functional eco: cells added 30 (estimate 30)
   functional eco: cells removed 0 (estimate 0)
   functional eco: cells resized 0
   functional eco: cells moved 0
   functional eco: nets rerouted 102
   functional eco: router violations 0
   functional eco: antenna violations 0
   functional eco: fillers restored 62232, displaced 45, new 60

Release 1.1 has no spare cells, so the ECO changes the base layers: the 30
cells stand where 45 fill cells stood. The sign-off command's ``frozen`` item
counts 115 nets with changed wiring against the stage's 102 with changed
pins, because the router also moves neighbouring wires. The stage repeats
exactly: three runs from the same edits gave the same DEF.

Earlier forms of the cone copy, tried while the stage was written and judged
by the sign-off command's ``equiv`` and ``slack`` items, were dropped: a
plain structural copy of the endpoints' cones took 76 cells; a copy matched
by function took 42 and missed the third endpoint (``equiv`` failed on
``reply_rdata[0]``, which plain random vectors did not reach) and then setup
by 1.97 ns at the gate enable, since the copied cone crossed the die in
drive-1 cells. Vectors that hold the leaves of a found difference found the
third endpoint, and the search for one joining gate inside the old cone gave
the 30 cells above, with the enable's slack at 1.329 ns against 1.341 ns
before.

Clean run
---------

One ``make signoff SIGNOFF_ARGS=--record`` ran at 11878ae from a clean
checkout with ``build/`` linked to an empty folder. It rebuilt release 1.1's
layouts (partition and ECO 253 s, top and the top's GDS 218 s), ran the own
checks beside the partition's whole sign-off run, then the top's, then hold
by class, and closed with ``14 passed, 0 failed`` in 81 minutes. The top's
sign-off configuration was mended in the checkout while the partition's run
went on and before the top's started (ad56f9d): with release 1.1's final DEF
as its start, the sign-off command's ``frozen`` item stops with ``frozen.start
is the final layout itself``, since the top's DEF is release 1.1's byte for
byte. The top's item now holds ports, netlist, clock tree and logic against
release 1.1's final netlist, and the own check ``nolana_ulrx-eco1-unchanged``
(3c5a794, run on the same layouts after the run) compares the layouts.

The final DEFs of release 1.1 that this run built are byte-identical to those
of run record 015 (partition 6ccd33d87eb7, top 8ebef31bf26c), so the shared
pin, grid and macro placement scripts and the release wiring left release
1.1 as it was.

Partition
---------

``carrier_rx-compact-eco1``: SIGNOFF PASS, 30 checks (``frozen``, ``equiv``
against the patched netlist, ``rtl`` against the patched RTL, ``bench`` with
the new runs, ``mutants``, ``coverage``, DRC with the kit's extra rules, LVS
and the goals among them), against release 1.1's partition of run record 015:

=====================================  ==============  ==============
figure                                 release 1.1     release 1.2
=====================================  ==============  ==============
setup (slow corner)                    +0.448 ns       +0.448 ns
hold (fast corner)                     +0.076 ns       +0.076 ns
cells at synthesis                     27,744          27,701
placed cells                           39,805          39,835
cell area                              764,459 um2     764,770 um2
routed wire                            2,747 mm        2,751 mm
power at the workload                  21.95 mW        21.95 mW
static IR drop (VDD)                   0.035%          0.035%
clock skew (sign-off's measure)        0.308 ns        0.308 ns
port skew                              0.135 ns        0.135 ns
die                                    2,034,554 um2   2,034,554 um2
cells added, removed, resized, moved   (none)          30, 0, 0, 0
nets rerouted                          (none)          115
line and branch coverage               96.6%, 95.8%    96.7%, 96.0%
mutants killed (all, control)          96.7%, 90.0%    96.7%, 90.0%
=====================================  ==============  ==============

The mutants check drew its mutants from the patched RTL and left the same
three survivors as release 1.1's (28, 94 and 105), which the Nolana-ULRX test
plan answers; none lies in the patched lines.

Top
---

``nolana_ulrx-compact-eco1``: SIGNOFF PASS, 31 checks (``frozen`` against
release 1.1's final netlist, ``levels`` on the ECO'd partition's run,
``bench`` with ``stop_reuse``, ``mutants``, ``coverage`` and the goals among
them), on the partition's new views by corner. Against release 1.1's top of
run record 015:

=====================================  ==============  ==============
figure                                 release 1.1     release 1.2
=====================================  ==============  ==============
setup, slow                            +0.676 ns       +0.676 ns
hold, fast                             +0.074 ns       +0.074 ns
cell area                              295,644 um2     295,644 um2
routed wire                            1,262 mm        1,262 mm
power at the workload (with the four   91.84 mW        91.84 mW
partitions)
static IR drop (VDD)                   0.098%          0.098%
port skew                              0.438 ns        0.438 ns
cells added, removed, resized          (none)          0, 0, 0
line and branch coverage               97.8%, 96.5%    97.8%, 96.5%
mutants killed (all, control)          93.3%, 80.0%    93.3%, 80.0%
=====================================  ==============  ==============

The top's timing does not move, since the partition's boundary paths are
those of release 1.1: the ECO's cells lie inside the partition, behind its
registers. The top's mutants check drew from the patched RTL, whose copy
stands in another folder, so its draw differs from release 1.1's in one
mutant: 27 (``lane_monitor.sv:33``, a survivor of release 1.1) was set aside
by rule and redrawn, and the new draw left survivor 32
(``user_scheduler.sv:217``, the start frame comparison of ``u_carrier1``'s
user 25 inverted). Made by hand, it passed every top run: only ``workload``
activates that user, at its own start frame, and never compares the counts
that change. It was answered by a better test, not by a reason: a closing
part of ``stop_reuse`` activates users 22, 25 and 29 of carrier 1 with start
frame 1 and checks that they stay off air through two symbols of frame 0
and go on air in frame 1 (e477b83). The run passes on the patched RTL and
fails on the hand-made mutant (LANE_SAMPLES reads 0x400 where the model
gives 0, and user 25's UPHASE has moved). The other five survivors (0, 98,
104, 108 and 110) are those of release 1.1, answered in the Nolana-ULRX test
plan.

The own check ``nolana_ulrx-eco1-unchanged``, run at 3c5a794 on the layouts
of this run, passed::

   DEF sha256: 8ebef31bf26c... (1.1), 8ebef31bf26c... (1.2)
   netlist sha256: c8dd8f89480a... (1.1), c8dd8f89480a... (1.2)
   own cells (nolana_ulrx and all it reaches without entering carrier_rx): 261, compared exactly
   own cells that differ: 0
   carrier_rx placements in nolana_ulrx: 4
   carrier_rx tree of the 1.2 top against the 1.2 partition GDS: 275 and 275 cells, ... 0 without text alignment
   carrier_rx tree cells that differ exactly between the tops: 1 (carrier_rx)
   top unchanged: PASS

The merged GDS of both releases repeats the shapes of the cells that the top
and the partition share (library cells, and the SRAM libraries' common cells
with both libraries' labels), since the merge adds a same-named cell's
content to the one read first. The check therefore compares the partition
cell's tree by distinct shapes and without text alignment; DRC and LVS of
the top passed on this GDS, as on release 1.1's.

Own checks
----------

Every own check passed on the ECO's layouts, with the figures of release 1.1
but where the table says otherwise:

==================================  ==========================================  ==========================
check                               release 1.2                                 release 1.1 (run 015)
==================================  ==========================================  ==========================
scan shift                          six and six chains, all 28,739 flops        the same
reset unknown                       both levels, on the patched RTL             the same, on ``rtl/``
soft-bit buffer reset sweep         1,773 steps                                 the same
hold buffers                        partition 0.58%, top 0.90%                  the same
core_clk skew, slow                 0.199 ns partition, 0.618 ns block          the same
core_clk insertion, slow            1.681 to 1.880 ns, 2.503 to 3.121 ns        the same
idle against full load              7.6% (3.79 of 49.73 mW)                     the same
flat timing                         setup +0.415 ns, hold +0.085 ns             the same
hold by class                       passed, on both runs                        passed
top unchanged                       passed (below)                              (new)
==================================  ==========================================  ==========================

Idle power does not move, since the new cells switch only when a stop or
finish mask arrives. The pin order of release 1.2 (``make pin-order
RELEASE=1.2``) gives the table of ``doc/pin_order_compact.rst`` row for row;
only the partition DEF's checksum and the run named in its text differ.

Release runs
------------

``signoff run --release`` on the clean run's layouts, each with an ``--out``
of its own so that the clean run's reports stay in place for the top's
``levels`` item:

================================  ========  ============================================
configuration                     commit    verdict
================================  ========  ============================================
``carrier_rx-compact-eco1``       e2b4bfd   SIGNOFF PASS, 31 checks, ``record`` among
                                            them (15 of 15 figures within 2%)
``nolana_ulrx-compact-eco1``      e2b4bfd   SIGNOFF PASS, 32 checks, ``record`` among
                                            them (18 of 18); the same survivor 32
``nolana_ulrx-compact-eco1``      e477b83   SIGNOFF PASS, 32 checks (18 of 18 figures);
                                            mutant 32 killed, 29 of 30 mutants and 16
                                            of 20 in control logic, line and branch
                                            coverage 98.0% and 96.8%
================================  ========  ============================================

The second top run takes the extended ``stop_reuse``; the two commits differ
only in that run's case and its generator. The hand-off views of release 1.2
(``make handoff``, 138 files, every view check passed) were built from the
clean run's layouts at e2b4bfd. The top's Liberty views give clock-to-output
delays of 3.239 to 7.135 ns at the slow corner, 2.091 to 4.469 ns at the typ
corner and 1.454 to 2.919 ns at the fast corner, as in release 1.1.

Not checked
-----------

The cone stage's function matches rest on random vectors; the sign-off
command's ``equiv`` item proves the edited netlist equal to the patched
synthesized netlist, and ``rtl`` compares it with the patched RTL (75 of
20,684 compare points of ``u_engine`` rest on its 20,000 random cycles, and
73 of the top's 9,402 points). The new runs were not run on release 1.0's RTL, which has the same
queue. A stop inside a symbol in an idle partition was measured on both RTLs
(the last slot is freed 24 to 35 cycles after the stop applies, the same on
both) but is not in the model, so no run compares it.
