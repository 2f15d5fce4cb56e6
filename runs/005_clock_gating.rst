005 clock gating of register banks
==================================

d742dc9 writes the partition's configuration words, counters, queue entries and
sample words with plain load enables, since the plan gates register banks
through synthesis clock gating. From 4e422e9 synthesis gates them with
``sg13g2_slgcp_1``, which the kit's Liberty bars and the synthesis script frees
for this use alone, and writes the hints that the equivalence check reads with
gated registers. The inferred gates come with their test enable tied low; the
scan swap after the floorplan moves each of them to ``scan_en`` (20a1985). The
partition then has 1,163 clock gates, 1,160 of them inferred for 5,393 register
bits, and 10,896 fewer cells after synthesis. The top infers none.

With about 1,160 gated branches, a lockup latch at every change of branch in a
chain would have grown from 12 to 1,380 latches with the stitch of 0dc06e8, which
grouped the flops of one clock net only within a sector. The stitch now orders
the flops by clock branch first and location second, and cuts the chains from
that order, so that a branch is split only where one chain ends: 1,166 latches
for the 1,162 clock nets of the flops, four of the five cuts falling inside a
branch.

770fdb2 gives ``scan_en`` a budget of its own. It enters the partition
unregistered into a buffer tree of about 2.2 ns, after about 1.0 ns of the top's
trunk, so the partition now counts 6.200 ns outside in place of a registered
port's 5.208 ns, and the top's port keeps 5.200 ns. With that budget the first
setup pass at placement traded the reset tree against the ``scan_en`` tree and
ended at -0.254 ns on reset recovery; a second pass (20a1985) brings it back to
positive slack.

::

     1163   35872.504   sg13g2_slgcp_1
  scan swap: 1160 clock gates moved from a tie to scan_en
  scan stitch: 6495 flops in 6 chains, 1166 lockup latches
  wns max 0.000
  tns max 0.000
  utilization: 62.5% placed, 52.9% at the floorplan, target 53%
  equivalence: proved, rtl to synthesis to layout

=================================  ====================  =============================
carrier_rx                         before (0dc06e8)      after (770fdb2)
=================================  ====================  =============================
cells after synthesis              38,532                27,636
registers                          6,495                 6,495
clock gates (inferred)             3 (0)                 1,163 (1,160)
area after synthesis (um2)         1,109,941             1,044,982
die (um)                           1787.04 x 1209.60     1734.24 x 1175.58
core (um)                          1766.88 x 1186.92     1714.08 x 1152.90
utilization at floorplan / placed  52.9% / 59.5%         52.9% / 62.5%
placed instances                   43,961                37,360
WNS / TNS, slow corner (ns)        +0.695 / 0.000        +0.161 / 0.000
hold WNS, fast corner (ns)         -0.234                -0.291
lockup latches                     12                    1,166 (1,380 in sector order)
scan chains (flops)                6 of 1,082 and 1,083  6 of 1,082 and 1,083
ci-flow from an empty folder       92 s                  107 s
=================================  ====================  =============================

======================================  =================  =================
nolana_ulrx                             before (0dc06e8)   after (770fdb2)
======================================  =================  =================
cells after synthesis (registers)       13,349 (2,759)     13,344 (2,759)
clock gates (inferred)                  5 (0)              5 (0)
die (um)                                3694.56 x 2797.20  3588.96 x 2729.16
utilization placed                      43.6%              44.3%
WNS / TNS, slow corner (ns)             +0.063 / 0.000     +0.153 / 0.000
functional WNS (ns)                     +0.697             +0.702
hold WNS, fast corner (ns)              not recorded       +0.013
scan_en, upper / lower partitions (ns)  +0.063 / +0.230    +0.303 / +0.540
trial global route overflow (tracks)    505                34
tightest gcell                          122%               97%
lockup latches                          8                  8
======================================  =================  =================

The partition's figures before come from a run of 0dc06e8 in a folder of its
own, the figures after from the build of 770fdb2. Both empty-folder runs of
``ci-flow`` ran beside another run. The after run's targets took 94 s
(``ci-flow``), 16 s (``carrier-abstract``, slow, typical and fast views), 37 s
(``nolana_ulrx-place``), 3 s (``nolana_ulrx-timing`` with the trial global
route), and 11 s (``nolana_ulrx-readme-image``). The ``scan_en`` margins at the
top gained from the smaller partition as well as from the budget; the two were
not run apart.

The top infers no gate: synthesis keeps the multiplexers of 516 bits whose
enables it counts as late or untimed, and that was not traced further.
An earlier count with the same flags gave 27,521 cells and about 960 gates; the
difference from this run was not traced. Hold at the fast corner misses by
-0.291 ns at the state SRAM's ``A_DIN``, which the planned delay cells and the
SRAMs' early clock are to close after the clock tree. The shift paths between
gated branches and through the 1,166 latches have not been timed in the shift
mode, and no equivalence check runs at the top.
