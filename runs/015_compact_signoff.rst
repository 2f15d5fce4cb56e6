015 compact outline: closure and one clean make signoff
========================================================

Trial 3 of record 014 was taken through the clock tree, routing, the ECO and
GDS at both levels. The first whole sign-off runs of the routed compact
outline, on a working copy of 177de5f, failed at the top on four items, each
traced to its cause and mended in the flow before the clean run:

=====================  ============================================  ==========================================
item                   seen                                          cause and fix
=====================  ============================================  ==========================================
``antenna``            ``u_carrier0/cfg_wdata[19]``, ratio 238.64    The ECO put each partition input's diode
                       on Metal3 against 200                         above or below the block, where the
                                                                     compact partitions' pins are on their side
                                                                     edges; it now puts it beside the side edge
                                                                     at the pin's height (ef30655).
``electrical``         ``dec_ready`` meets a gate with no buffer     Repair had hung a ``nand2`` on the port's
                                                                     net beside its buffer; the ECO moves such
                                                                     a gate behind the buffer (1ded18a).
``slack``, hold in     -3.79 ns slow, -1.79 ns fast, from            The tree builder and repair had cloned the
``shift``              ``u_commit.held_value`` to ``write_limit``    ``dec_clk`` and ``dfe_clk`` muxes; the
                                                                     registers on the clones never saw their
                                                                     trunk, which grew to 70 buffers for a mean
                                                                     that barely moved. The clones now become
                                                                     buffers behind their mux before the trunks
                                                                     are built, and the muxes are held after
                                                                     them (cfa64d1, 538dd79, 3a09b6a); the
                                                                     trunks take 13, 18 and 17 buffers.
``slack``, hold in     -0.178 ns fast on the 2:1 crossing            Repair had put buffers between
``shift``, then                                                      ``scan_clk``'s input buffer and the
``electrical`` fanout                                                ``axi_clk`` and ``dfe_clk`` muxes; the
                                                                     muxes take the input buffer's net again
                                                                     and it is held. Merging the clones' loads
                                                                     onto the mux had left one trunk buffer
                                                                     driving 10 (limit 8), hence buffers in
                                                                     the clones' place.
=====================  ============================================  ==========================================

The grid over the turned soft-bit SRAMs was also found to lay each Metal5
stripe half off its Metal4 supply pin, since the grid takes a stripe's offset
as its centre line; the offsets are now the pins' centres (8f22f95).

Clean run
---------

One ``OUTLINE=compact make signoff SIGNOFF_ARGS=--record`` ran at 471954b
from a clean checkout with ``build/`` linked to an empty folder. It rebuilt
both levels to GDS through their ECOs (partition 232 s, top 193 s), ran the
own checks beside the partition's whole sign-off run, then the top's, then
hold by class, and closed with ``12 passed, 2 failed`` in 95 minutes, on a
machine shared with trial sign-off runs of the compact outline and one run of
the landing checks.

Both sign-off runs passed: SIGNOFF PASS at ``carrier_rx-compact`` (29 checks)
and at ``nolana_ulrx-compact`` (30 checks, the partition's ``levels`` and the
outline goals among them), and the run recorded their figures. Every own check
passed on these layouts: scan shift through all six chains of each level
(28,739 flops), no unknown control output after each reset, the soft-bit
buffer's reset sweep, hold-buffer area, clock skew and insertion, idle against
full-load power, flat timing, and the self-tests. The two steps that failed
were hold by class and its self-test, which stopped before reading anything:
the make rule passed the runs' suffix as ``--suffix -compact``, which the
argument parser took for an option. With the rule mended
(``--suffix=-compact``, c0b802e), and one more fix (an antenna diode that the
router had put on nine of the partition's input port nets is no timing point,
ebc78ab), both were run again at ebc78ab on the same layouts and the same
sign-off runs, and both passed: the hold of each class adds up to the
hold-buffer figures, and the worst hold slack equals the sign-off command's in all
eight cases of mode, corner and level.

Partition
---------

``carrier_rx-compact`` passed its whole run, SIGNOFF PASS with 29 checks
(DRC with the kit's extra rules), against release 1.0's partition of run
record 013:

=====================================  ==============  ==============
figure                                 release 1.0     compact
=====================================  ==============  ==============
setup (slow corner)                    +0.606 ns       +0.448 ns
hold (fast corner)                     +0.086 ns       +0.076 ns
cell area                              777,848 um2     764,459 um2
placed cells                           41,315          39,805
routed wire                            2,863 mm        2,747 mm
power at the workload                  21.39 mW        21.95 mW
static IR drop (VDD)                   0.029%          0.035%
clock skew (sign-off's measure)        0.409 ns        0.309 ns
port skew                              0.237 ns        0.135 ns
die                                    2,039,302 um2   2,034,554 um2
=====================================  ==============  ==============

The worst setup path now runs in the combiner, from the read capture
``u_combiner.captured[2][38]`` of the third repetition SRAM to
``u_combiner.sat_seen[8]``, where release 1.0's was the loop engine's; the
re-shape made the core 192 um narrower and 144 um taller, so the column's
SRAMs stand further from the logic south of them. The ECO's drive-8 step
upsized three weak drivers of long wires. The partition's
mutants left the same three survivors as in release 1.0, which the
Nolana-ULRX test plan answers.


Top
---

``nolana_ulrx-compact`` against release 1.0's top of run record 013:

=====================================  ==============  ==============
figure                                 release 1.0     compact
=====================================  ==============  ==============
setup, func, slow                      +0.362 ns       +0.676 ns
setup, shift, slow                     +9.856 ns       +8.930 ns
hold, func, fast                       +0.080 ns       +0.118 ns
hold, shift, fast                      +0.009 ns       +0.074 ns
own cells at synthesis                 11,938          11,964
cell area                              302,460 um2     295,644 um2
routed wire                            1,280 mm        1,262 mm
power at the workload (with the four   90.07 mW        91.84 mW
partitions)
static IR drop (VDD)                   0.133%          0.098%
core_clk mean arrival, slow            3.228 ns        2.877 ns
port skew                              0.206 ns        0.438 ns
die                                    9,906,196 um2   9,375,803 um2
own utilization at the outline         35.3%           53.6%
=====================================  ==============  ==============

The worst setup path is again a scan port's in ``func``, ``scan_in[0]`` to
the scan input of a symbol timer register, against the port's 5.208 ns
budget. The worst hold paths are the ingress FIFO's write port in ``func``
and the 2:1 crossing from ``u_axi_bridge.core_wdata[5]`` to
``u_reg_block.access_wdata[5]`` in ``shift``. The port skew grew with the
column: the ``fe_*`` and ``dec_*`` registers stand at the channel, 1.3 mm
from the south pins, while the AXI registers stand at the north end, and
their arrivals spread further about the mean, within the sign-off's limit.
The top's mutants check caught 28 of 30 mutants and 16 of 20 in control
logic with the run ``codeword``, against 27 and 15 in the release runs of
release 1.0; its six survivors are answered in the Nolana-ULRX test plan.

Own checks
----------

=========================================  =======================  =======================
check                                      release 1.0 (013)        compact
=========================================  =======================  =======================
hold buffers, partition and top            0.52%, 1.29%             0.58%, 0.90%
core_clk skew, partition and block, slow   0.311 ns, 0.553 ns       0.199 ns, 0.618 ns
insertion, partition, slow                 1.842 to 2.153 ns        1.681 to 1.880 ns
insertion, block, slow                     2.657 to 3.210 ns        2.503 to 3.121 ns
idle against full load                     8.4% (4.04 / 48.11 mW)   7.6% (3.79 / 49.73 mW)
flat setup, slow, func                     +0.487 ns                +0.415 ns
flat hold, fast, func and shift            -0.037, +0.026 ns        +0.088, +0.085 ns
=========================================  =======================  =======================

Every own target of the specification holds at both levels of the compact
outline, with the whole block's utilization at 62.1% (5,657,964 um2 of cells
and SRAMs of both levels over the top's core of 9,111,634 um2) against 59.4%.

Not checked here: the kit's extra DRC rules at the top, which a release of
this size leaves out, as in release 1.0; the partition's run kept them and
passed. The landing checks and the release runs are recorded in the runs
table and the README.

Pictures of the clean run's final layouts, drawn by ``OUTLINE=compact make
run-pictures``: the routed partition (``runs/images/015_carrier_rx_routed.png``)
and the congestion of both levels' final global routes
(``015_carrier_rx_congestion.png``, ``015_nolana_ulrx_congestion.png``), whose
hottest tiles at the top reach 100% in the strip beside the soft-bit SRAMs'
pins.
