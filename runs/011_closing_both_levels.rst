011 both levels: the partition's setup miss, the top's scan inputs and antennas
===============================================================================

The whole runs of record 009 and 010 left four items open: the partition's
setup at the slow corner, the top's equiv and rtl, one antenna net at the top,
and flat timing's hold on one scan port path. This run mended each from its
report, rebuilt the partition from its routed database through the ECO and the
top from synthesis on the partition's new views, and ran both levels' whole
sign-off and the project's own checks on the result.

Partition setup
---------------

Sign-off's one failing endpoint was ``u_combiner.value_i[0]``, on the path from
``u_combiner.upper`` through the repetition banks' read multiplexer and the
16-bit adder:

::

  1  299.4181    0.9453    0.7811    9.8397 ^ rebuffer13803/X (sg13g2_buf_2)
  1    9.7821    0.3309    0.6012   10.4408 v _34350_/Y (sg13g2_a221oi_1)
                 0.3309    0.0007   10.4415 v u_combiner.value_i[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                    -0.3277   slack (VIOLATED)

The path's cells were read from the routed database. The repetition banks and
the state SRAM stand in one column on the west side, 785 um wide; each blocks
Metal1 to Metal4, and Metal5 runs along x, so a net from the band below the
state SRAM to the band above it can only run round the column's east end. The
buffer at (129, 374) drives its one load at (234, 457) across the state SRAM:
its estimated wire is about 190 um, its routed one 297 fF, about 1.4 mm. The
repair of the flow and of the ECO timed the nets that it changed on estimated
wires and left this driver at drive 2.

A probe on sign-off's own extraction of that layout (``replace_cell`` in a
timing session of its own, not a layout change) gave the endpoint +0.15 ns
with ``sg13g2_buf_8`` in place of the ``buf_2``. The ECO (57f65d7) now gives
drive 8 to each buffer or inverter of drive 1 or 2 whose output slews over
0.5 ns on the slow extraction with under 0.4 ns to spare, before its setup
repair; it upsized 40 cells of the partition and none of the top.

Top equiv and rtl
-----------------

Both items found the partitions' six ``scan_in`` pins of ``u_carrier0``
different from the synthesized netlist and the RTL: the RTL joins them to the
top's ``scan_in`` ports, and the scan stitch feeds them from the lockup latches
at the end of the top's own chain segments. A partition reads them only while
shifting, and its own equiv and rtl items compare it with ``scan_en`` held at
0. The top's ``[[inserted]]`` entry now holds ``u_carrier*/scan_in*`` at 0 too
(b377e89); a run of the two items alone on the layout of 7c72b94 then passed,
rtl with 73 multiplier points of ``u_carrier_gain`` on 20,000 random cycles
instead of a proof.

Top antennas
------------

Sign-off found ``net2298`` at ``u_carrier2/cfg_wdata[5]`` with a Metal4 ratio of
249.6 against 200, and on the top rebuilt on the new partition views five nets
(up to 284.4), though the router's own check counted none. The ECO's diode
for ``cfg_wdata[5]`` stood 100 um from its pin: the pins lie under the fenced
regions of the spine, which the diodes did not belong to, so legalization
moved them out of the fences, up to 199.6 um from their pins. A diode that
lands in a fence now joins its group, and every partition input on a net that
spans 150 um or more gets one (314bf6c): 304 diodes, none further than 39.4 um
from its pin, the router's count after the ECO 0, and sign-off's antenna item
passes (a run of that item alone on that layout).

Record 010 gave the cause of the router's silence as an abstract without gate
area. The partition's abstract of this run gives ``cfg_wdata[5]`` its gate area
(``ANTENNAGATEAREA 0.180700 LAYER Metal4``); why the router's check passes
what sign-off's counts over the rule was not found. The diodes by the pins
close the gap without that answer.

Results
-------

The partition went from its routed database through the ECO of 57f65d7, and
the top from synthesis through the ECO of 314bf6c on the partition's new
views, with the RTL of d369e3f; 314bf6c changes only the ECO's diode step,
which runs at the top alone. Slacks are sign-off's, in ns, the worst over
its corners and modes; the own checks ran on the same layouts.

=============================  ================  ===============  ====================
figure                         before (7c72b94)  after (314bf6c)  check
=============================  ================  ===============  ====================
partition setup                -0.328            +0.643           sign-off slack
partition hold                 +0.077            +0.072           sign-off slack
top setup                      +0.244            +0.714           sign-off slack
top hold                       +0.088            +0.052           sign-off slack
top antenna nets over rule     1                 0                sign-off antenna
flat setup                     +0.056            +0.651           own flat timing
flat hold                      -0.066            +0.033           own flat timing
hold buffers, partition / top  0.54% / 2.32%     0.54% / 0.92%    own hold-area check
block skew, slow               0.783             0.559            own clock check
idle against full load         7.7%              8.3%             own idle-power check
=============================  ================  ===============  ====================

The partition's whole run: SIGNOFF PASS, 28 checks, DRC with the extra rules.
The top's whole run: 29 checks passed; ``levels`` failed, since the run
started before the partition's run had ended:

::

  FAIL  levels       0 of 1 items passed, 0 s
          fail carrier_rx: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL nolana_ulrx (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

A run of ``levels`` alone on the same layouts, after the partition's run had
ended, passed (``PASS  levels  1 of 1 items passed``), and a second whole run
of the top on the same layouts then passed:

::

  SIGNOFF PASS nolana_ulrx: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks (``make checks`` targets on the final layouts):

::

  6495 of 6495 scan flops on the chains
  scan shift carrier_rx: PASS
  28739 of 28739 scan flops on the chains
  scan shift nolana_ulrx: PASS
  reset unknown outputs carrier_rx: PASS
  reset unknown outputs nolana_ulrx: PASS
  hold buffers 4157 um2, 0.54% of standard-cell area (limit 10%)
  hold buffers 2738 um2, 0.92% of standard-cell area (limit 10%)
  carrier_rx: 7662 register clock pins, insertion 1.857 to 2.201 ns (limit 2.7), skew 0.343 ns (limit 0.6)
  nolana_ulrx: 32441 register clock pins, insertion 2.433 to 2.992 ns (limit 5.1), skew 0.559 ns (limit 0.8)
  standard cells: idle 4.13 mW, full load 49.80 mW, ratio 8.3% (limit 15%)
  | slow   | func  | setup |    0.651 |       0.000 |       0 |
  | fast   | func  | hold  |    0.033 |       0.000 |       0 |
  flat timing: PASS

The top was rebuilt whole, so its clock tree and hold repair changed with the
new views: its hold buffers fell from 2.32% to 0.92% of its cell area and the
block's skew from 0.783 to 0.559 ns. The scan port paths that flat timing had
failed by 0.066 ns meet hold with the rest of the top's own paths (+0.066 ns
or more at the fast corner); the run shows the figure, not a single cause.
