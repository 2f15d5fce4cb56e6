017 ECO 2: release 1.3 on release 1.2's routed layouts
======================================================

Release 1.2 (run record 016) changed the partition's base layers for a
30-cell fix, because neither level held a spare cell, and its interface
specification describes behaviour that differs between releases while no
register names the release. Release 1.3 is ECO 2 on release 1.2's routed
layouts: a read-only REVISION register at 0x0020 whose value can be changed
in metal alone, and spare cells at both levels. The RTL change is the patch
``eco/eco2.patch``, applied after ``eco/eco1.patch`` to a copy of ``rtl/``.

Failing cases first
-------------------

Release 1.3's register run ``regs_revision`` is release 1.2's ``regs`` with
REVISION read at 0x0020 after reset and after a write under each byte strobe
from 0x1 to 0xF, and with the unmapped probe moved to 0x0024. Generated with
the model's release 1.3 register map and run on release 1.2's RTL, it failed
with 47 errors, as REVISION is unmapped there::

   error at 1489.6 ns: read 0020 answered 2, expected 0
   error at 1489.6 ns: read 0020 gave 00000000, expected 00000103 under mask ffffffff
   error at 13763.1 ns: write 0020 answered 2, expected 0

(16 reads answered SLVERR, 16 reads of 0, 15 writes answered SLVERR.) On the
patched RTL it passes.

Run record 016 left a stop inside a symbol out of the model. The interface
specification's sentence on it (users freed 3 + S cycles apart from the
walk's end) disagreed with the RTL of every release: the packet queue takes
users stopped at one symbol end 2 + S cycles apart, lowest index first, and
user 31 alone a cycle later than the others. The RTL meets the requirements,
and the partition's ECO 2 adds spares only, so the sentence was corrected to
the RTL and the rule put into the model. The partition run
``stop_idle_reuse_symbol`` (release 1.2's ``stop_idle_reuse`` with six
closing groups of stops inside a symbol, each activation at the model's
first accepted cycle and one cycle earlier) passes on the RTL of releases
1.2 and 1.3, and fails on two mutants made by hand in ``packet_queue.sv``
(one queue cycle more a user: 7 errors; user 31's mask a cycle early: 14
errors), which every run of release 1.2 passes.

The patch
---------

``metal_revision`` in ``rtl/lib`` gives each of the 16 bits one
``sg13g2_tiehi`` and one ``sg13g2_tielo``, both kept, with the bit's net kept
too, so that synthesis neither drops the unused cell nor folds the value into
the read multiplexer. ``reg_block`` decodes word 0x08 as a read-only
register. No register is added, so the scan chains are unchanged.

The ECO stages
--------------

``make`` (release 1.3) builds release 1.1's layouts and ECO 1 first, then:

1. ``eco2-sources`` applies both patches to ``build/eco2``, and
   ``nolana_ulrx-eco2-synth`` synthesizes the top's patched RTL as release
   1.1's top was, on the same partition view: 12,363 cells (11,970 for
   release 1.1), with all 32 tie cells as instances.
2. ``nolana_ulrx-eco2-cone`` compares 9,852 endpoints between release 1.1's
   and the patched synthesized netlists. The wrapper's tie cells count as
   free inputs, and extra rounds hold a read of 0x0020 in DECODE with the
   bridge running, which plain random vectors do not reach. 1,572 cones
   differ in structure, 1,555 of them with the same function on 65 rounds of
   4,096 vectors, and 17 changed: ``resp_rdata[0]`` to ``[15]`` and
   ``resp_err`` of ``u_reg_block``. The edit builds the select term once
   from the 21 held register outputs (8 cells and 2 buffers, so that no net
   drives more than 8 pins), gives each bit one ``sg13g2_a21o_1`` that adds
   the bit's tie net under the select to the old D net, and joins
   ``resp_err``'s old cone with a copy of its patched term. Estimate, printed
   before the layout: 53 cells added (the 16 tie cells that the bits read
   among them), none removed.
3. ``nolana_ulrx-eco2-revision`` makes those edits on release 1.2's final
   top with release 1.2's functional ECO script, and
   ``nolana_ulrx-eco2-layout`` adds the 16 unused tie cells beside their
   partners and 15 spare clusters. ``carrier-eco2-layout`` adds 40 clusters
   to release 1.2's final partition. Every existing cell stays locked, spares
   stand on free sites at least one site from any cell with signal pins, and
   only the tie nets are routed.
4. ``carrier-eco2`` and ``nolana_ulrx-eco2`` run the flow's last steps, and
   ``carrier-eco2-final-abstract`` writes the partition's views, one corner
   a session. The top's GDS is written without the partition and the
   soft-bit SRAMs, and the merge adds them, each shared cell once.

::

   functional eco: cells added 53 (estimate 53)
   functional eco: cells removed 0 (estimate 0)
   functional eco: cells resized 0, cells moved 0
   functional eco: nets rerouted 101, router violations 0, antenna violations 0
   spare cells: clusters planned 40 (3 at pins and ports, 37 on the grid), one per 35056 um2 of standard-cell area
   spare cells: nets rerouted 141 (40 tie nets, 101 others whose wires the router changed, 4 of them clock nets)
   spare cells: clusters planned 15 (4 at pins and ports, 11 on the grid), one per 35069 um2 of standard-cell area
   spare cells: cells added 181 (16 beside their partners)
   spare cells: nets rerouted 100 (15 tie nets, 85 others whose wires the router changed, 3 of them clock nets)
   shared cells compared: 100, agreed: 100, differ: 0

.. list-table:: Spare cells of run 017
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Utilization
   * - partition
     - 40 (two SRAM bands, the state SRAM's pins, 37 on a grid of 95 x 93 um
       points, 24 of them where the lane, engine and scheduler registers
       stand denser than their mean)
     - 440
     - 7,403 um2
     - +0.38 points of the core
   * - top
     - 15 (both soft-bit SRAMs' pins, the AXI and decoder port registers, 11
       on the grid)
     - 165
     - 2,776 um2
     - +0.29 points of the top's core outside the partitions (973,418 um2)

The first attempt with a single AND gate for the select failed the top's
``electrical`` item in a trial sign-off run (fanout of ``eco2_cell_7``, 16
pins against the limit of 8), so the select's loads were put behind buffers
(9cc56e7). The first clean run from an empty ``build/`` (at 9cc56e7) failed
the partition's ``design``, ``bench``, ``mutants`` and ``coverage``: its
sign-off starts when its layout is done, and the patched copy of the RTL was
made only by the top's synthesis. The partition's layout stage now makes the
copy first (d63e563), and that run was stopped.

Clean run
---------

One ``make signoff SIGNOFF_ARGS=--record`` ran at d63e563 from a clean
checkout with ``build/`` linked to an empty folder. It rebuilt releases 1.1
and 1.2 and made ECO 2 (partition with its sign-off's start 207 s, top 193
s), ran the own checks beside the partition's whole sign-off run, then the
top's, then hold by class, and closed with ``14 passed, 1 failed`` in 77
minutes. Both sign-off runs and every own check passed but hold by class,
which stopped on its own handling of unconnected outputs: it counted 2,264
timer warnings (``object 'NULL' not found``) as faults, one for each output
of a spare cell that no net takes. The check was mended (a96147d, an output
without a net counts as unloaded) and run again on the same layouts and
parasitics, where it passed with no fault at either level.

The final DEFs of releases 1.1 and 1.2 that this run built are
byte-identical to those of run record 016 (sha256 of release 1.2's
partition 10de4d119e30, of its top 8ebef31bf26c, which is release 1.1's), so
``make signoff RELEASE=1.2`` still builds release 1.2 as signed off. Release
1.3's DEFs (partition 6fcc633984d4, top b5a4bc57cb58) are byte-identical to
those of the stopped first clean run.

Partition
---------

``carrier_rx-compact-eco2``: SIGNOFF PASS, 30 checks (``frozen`` against
release 1.2's final DEF with the spares excepted, ``equiv`` against ECO 1's
netlist, ``rtl`` against the patched RTL, ``bench`` with
``stop_idle_reuse_symbol``, ``mutants``, ``coverage``, DRC with the kit's
extra rules, LVS and the goals among them). Against release 1.2's partition
of run record 016:

=====================================  ==============  ==============
figure                                 release 1.2     release 1.3
=====================================  ==============  ==============
setup (slow corner)                    +0.448 ns       +0.448 ns
hold (fast corner)                     +0.076 ns       +0.076 ns
cells at synthesis                     27,701          27,701
placed cells                           39,835          40,275
cell area                              764,770 um2     772,172 um2
utilization of the core                64.13%          64.51%
routed wire                            2,751 mm        2,754 mm
power at the workload                  21.95 mW        21.96 mW
leakage                                10.9 uW         11.0 uW
static IR drop (VDD)                   0.035%          0.035%
clock skew (sign-off's measure)        0.308 ns        0.308 ns
port skew                              0.135 ns        0.135 ns
die                                    2,034,554 um2   2,034,554 um2
cells added, removed, resized, moved   30, 0, 0, 0     440, 0, 0, 0
nets rerouted                          115             144
line and branch coverage               96.7%, 96.0%    96.7%, 96.0%
mutants killed (all, control)          96.7%, 90.0%    96.7%, 90.0%
=====================================  ==============  ==============

The sign-off command's ``frozen`` item notes that ``except`` allowed 40
changes of the clock tree, the 40 spare flops. It counts 144 nets with
changed wiring, against the stage's 141. The mutants check left release
1.2's three survivors (28, 94 and 105), which the Nolana-ULRX test plan
answers.

Top
---

``nolana_ulrx-compact-eco2``: SIGNOFF PASS, 31 checks (``frozen`` against
release 1.2's final DEF with the spares excepted, ``equiv`` against the
patched synthesized netlist, ``rtl`` against the patched RTL, ``bench`` with
``regs_revision``, ``levels`` on the partition's run, ``mutants``,
``coverage``, DRC, LVS and the goals among them), on the partition's new
views by corner. Against release 1.2's top of run record 016:

=====================================  ===============  ==============
figure                                 release 1.2      release 1.3
=====================================  ===============  ==============
setup, slow                            +0.676 ns        +0.676 ns
hold, fast                             +0.074 ns        +0.074 ns
cells at synthesis                     11,964           12,357
placed cells                           15,737           15,971
cell area                              295,644 um2      299,049 um2
routed wire                            1,262 mm         1,268 mm
power at the workload (with the four   91.84 mW         91.85 mW
partitions)
static IR drop (VDD)                   0.098%           0.098%
clock skew (sign-off's measure)        0.691 ns         0.698 ns
port skew                              0.438 ns         0.441 ns
cells added, removed, resized, moved   0, 0, 0, (none)  218, 0, 0, 0
nets rerouted                          (none)           291
line and branch coverage               97.8%, 96.5%     98.0%, 96.8%
mutants killed (all, control)          93.3%, 80.0%     93.3%, 80.0%
=====================================  ===============  ==============

The stages added 234 cells at the top. The sign-off command counts 218, 16
fewer, as many as the unused tie cells, which connect to no net. Its
``frozen`` item notes that ``except`` allowed 15 changes of the clock tree,
the 15 spare flops. The top's runs took 47 s in all. The mutants check,
drawn from the copy under ``build/eco2``, left survivors 0, 27, 98, 104, 108
and 110, each answered in the Nolana-ULRX test plan; release 1.2's survivor
32 was not drawn, and ``stop_reuse`` still covers it.

Own checks
----------

Every own check passed on release 1.3's layouts:

==================================  ==============================================  ==========================
check                               release 1.3                                     release 1.2 (run 016)
==================================  ==============================================  ==========================
scan shift                          six and six chains, all 28,739 flops; 175       all 28,739 flops
                                    spare flops apart, clock and reset tied low
reset unknown                       both levels, on the patched RTL                 the same
soft-bit buffer reset sweep         1,773 steps                                     the same
hold buffers                        partition 0.57%, top 0.88% (spares counted as   0.58%, 0.90%
                                    standard cells: 7,403 and 2,776 um2)
core_clk skew, slow                 0.199 ns partition, 0.620 ns block              0.199 ns, 0.618 ns
core_clk insertion, slow            1.681 to 1.880 ns, 2.503 to 3.123 ns            1.681 to 1.880, 2.503 to
                                                                                    3.121 ns
idle against full load              7.6% (3.79 of 49.73 mW), 0 toggles on the       the same
                                    pins of 1,925 spare cells
flat timing                         setup +0.413 ns, hold +0.086 ns                 +0.415 ns, +0.085 ns
revision                            all 16 bits read through from one cell of       (new)
                                    their pair, both present, 0x00000103
hold by class                       passed when run again after a96147d, on the     passed
                                    same layouts (above)
==================================  ==============================================  ==========================

The block's skew and insertion move by 2 ps, from the four partition clock
nets whose wires the router touched while it routed the tie nets. The final
DEFs of releases 1.1 and 1.2 that this run built are byte-identical to those
of run record 016, as are release 1.3's to those of the first clean run.

Release runs
------------

``signoff run --release`` on the clean run's layouts at ad2521f (the clean
run's commit with the hold-by-class fix and the sign-off records), each with
an ``--out`` of its own so that the clean run's reports stay in place for the
top's ``levels`` item:

================================  ========  ============================================
configuration                     commit    verdict
================================  ========  ============================================
``carrier_rx-compact-eco2``       ad2521f   SIGNOFF PASS, 31 checks, ``record`` among
                                            them (15 of 15 figures); survivors 28, 94
                                            and 105
``nolana_ulrx-compact-eco2``      ad2521f   SIGNOFF PASS, 32 checks, ``record`` among
                                            them (18 of 18); survivors 0, 27, 98, 104,
                                            108 and 110
================================  ========  ============================================

The hand-off views of release 1.3 (``make handoff``) were built from the
clean run's layouts. Their view check failed at first on the fault that hold
by class had, an unconnected spare output read as the net NULL, and passed
once the check counted such an output as unloaded (99fc90e): 138 files. The
partition's LEF equals release 1.2's byte for byte. The top's differs in one
line, the antenna metal area of ``dfe_rst_n`` on Metal2 (8.760 to 8.952 um2),
since the router moved that net's wire while it routed the tie nets. ``make
pin-order`` on release 1.3's layouts gives the table of
``doc/pin_order_compact.rst`` row for row; only the DEF checksums and the run
named in its text differ.

Not checked
-----------

The cone stage's function matches rest on random vectors and on the held
read; the sign-off command's ``equiv`` item proves the edited top netlist
equal to the patched synthesized netlist, and ``rtl`` compares it with the
patched RTL. The revision check proves the read path on drawn vectors with
the read held, not by a proof. The router changed the wires of 101 existing
nets in the partition and 85 at the top while it routed the tie nets, so the
base layers are unchanged but the routing layers are not. A metal-only
change on release 1.3 was described (Nolana-ULRX integration notes, section
Release 1.3) but not made. The GDS merge compares each shared cell against
the copy read first; the seven standard cells and the single-port SRAM cells
that only the partition uses appear in one input and are not compared with
the kit's.
