=============================
Nolana-ULRX integration notes
=============================

Nolana-ULRX is delivered as one hard block, ``nolana_ulrx``, built in IHP
SG13G2 with a core clock of 115.2 MHz. The block contains its own logic along
a central spine, two two-port soft-bit SRAMs and four placed copies of the
hardened carrier partition ``carrier_rx``, each with four SRAMs of its own.
Its function, ports and registers are given in the Nolana-ULRX interface
specification, and its architecture, floorplan and budgets in the Nolana-ULRX
specification.

The figures in these notes are those of the clean make signoff run at commit
3c1fb2d (run record 012), in which both levels reached SIGNOFF PASS and every
own check passed, and of the hand-off views built from that run's layouts.

Design and hand-off views
=========================

The hand-off views are built by ``make handoff`` from the final layouts of a
sign-off run, after the ECO, and are never committed. The views described
here were built from the layouts of the clean make signoff run at commit
3c1fb2d (run record 012). ``make handoff`` writes one folder for each level
under ``build/handoff`` with a manifest beside them. The manifest lists every
file with its size and checksum, the step and command that wrote it, and the
run and commit of that step.

.. list-table:: Hand-off views of each level (``LEVEL`` is ``carrier_rx`` or ``nolana_ulrx``)
   :header-rows: 1
   :widths: 18 28 54

   * - View
     - File
     - Content
   * - GDS
     - ``LEVEL.gds``
     - final layout. The top's has the partition's layout merged in.
   * - LEF
     - ``LEVEL.lef``
     - outline, signal and supply pins and obstructions
   * - Liberty
     - ``LEVEL_CORNER.lib``
     - timing model of the level's boundary at the slow, typ and fast
       corners, with each clock's insertion delay as minimum and maximum
       clock tree paths. The top's model takes the partition's model of the
       same corner.
   * - netlist
     - ``LEVEL.v``
     - final netlist without fill and decap cells
   * - netlist with supply pins
     - ``LEVEL_pg.v``
     - final netlist with supply pins and every instance, for LVS
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - parasitics extracted with the kit's rules, with the capacitance scaled
       by 1.115 at the slow corner and 0.884 at the fast corner
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``
     - stand-alone constraints of the mode (``func`` or ``shift``) under which
       the level was signed off, one file for each corner, with every clock
       arrival written as a number

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
   * - slow
     - 1.08 V
     - 125 C
   * - typ
     - 1.20 V
     - 25 C
   * - fast
     - 1.32 V
     - -40 C (SRAM views at -55 C)

``make handoff`` ends with a check of the views. It reads each level's
netlist and SPEF with the stand-alone constraints of every mode and corner,
each in a session of its own, and compares the worst slacks with those of the
committed constraints read in the same way. For the views of run record 012
they agree within 0.017 ns at the partition and 0.003 ns at the top. The
netlist and the LEF have the same 184 signal ports (``carrier_rx``) and 202
signal ports (``nolana_ulrx``), the LEF and the GDS give the same die, and
every Liberty view has the netlist's pins, with clock-to-output arcs on 73
outputs of the partition and 77 of the top.

Outline and pins
================

.. list-table:: Outline of the final layouts, clean make signoff run at 3c1fb2d (run record 012)
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
   * - ``carrier_rx``
     - 1,734.72 x 1,175.58
     - 1,714.56 x 1,152.90
     - 2,039,302
   * - ``nolana_ulrx``
     - 3,629.76 x 2,729.16
     - 3,589.44 x 2,683.80
     - 9,906,196

The LEF views, the DEF of the final layouts and the GDS give the same dies,
and the Nolana-ULRX specification, section Floorplan, derives them from the
synthesized areas of the same run. Both dies are within the sign-off goals of
2,040,000 um2 and 9,910,000 um2.

The top's signal pins stand on all four edges, in the positions that the data
flow gives them.

.. list-table:: Pin edges of ``nolana_ulrx`` (202 signal pins)
   :header-rows: 1
   :widths: 10 44 16 30

   * - Edge
     - Pins
     - Layers
     - Span (um)
   * - north
     - ``s_axi_*`` (114), ``irq``, ``idle``
     - Metal2, Metal4
     - x 1,769.76 to 1,860.96, over the upper logic column
   * - east
     - ``dec_valid``, ``dec_data[31:0]``, ``dec_last``, ``dec_ready``
     - Metal3
     - y 1,231.86 to 1,260.42, within the spine
   * - south
     - ``core_clk``, ``axi_clk``, ``dfe_clk``, ``dec_clk``, ``scan_clk``, the
       four resets, ``test_mode``, ``scan_en``, ``scan_in[5:0]``,
       ``scan_out[5:0]``
     - Metal2, Metal4
     - x 1,755.36 to 1,874.40, under the lower logic column
   * - west
     - ``fe_valid``, ``fe_symbol_start``, ``fe_carrier[1:0]``,
       ``fe_i[11:0]``, ``fe_q[11:0]``
     - Metal3
     - y 1,372.14 to 1,394.82, within the spine

The position, layer, clock and budget of every pin of both levels are given in
the pin order table (Pin order, generated by ``make pin-order`` from the final
layouts of run record 012).

The four partitions fill the corners of the top's core. Between them lie the
spine, 332.64 um high (y 1,198.26 to 1,530.90 um), and the logic column,
120.00 um wide (x 1,754.88 to 1,874.88 um).

.. list-table:: Partition placement in ``nolana_ulrx``
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Origin (um)
     - Pin edge in the top
   * - ``u_carrier0``
     - upper left
     - R0
     - (20.16, 1,530.90)
     - south
   * - ``u_carrier1``
     - upper right
     - MY
     - (1,874.88, 1,530.90)
     - south
   * - ``u_carrier2``
     - lower left
     - MX
     - (20.16, 22.68)
     - north
   * - ``u_carrier3``
     - lower right
     - R180
     - (1,874.88, 22.68)
     - north

The partition is drawn as its R0 copy, with all 184 signal pins on its south
edge in pairs on Metal2 and Metal4. The pin centres lie between 9.60 and
141.12 um from the partition's east edge. The orientations bring this edge
onto the spine in every copy, with the pins at the end beside the logic
column, so every partition pin faces the spine within 141.12 um of the column.
The mirrored copies reverse the pin order along the edge. Because both die
dimensions of the partition lie on the site and row grid, the pins of every
copy stay on the routing tracks of the top.

Power hookup
============

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' array supply is
joined to ``VDD`` inside the block at both levels. The supply pins of
``nolana_ulrx`` are its core ring and its TopMetal1 and TopMetal2 stripes.

.. list-table:: Supply pins of ``nolana_ulrx`` (LEF view)
   :header-rows: 1
   :widths: 14 34 12 20 20

   * - Layer
     - Shapes
     - Width
     - Pitch of each net
     - Shapes, VDD / VSS
   * - TopMetal2
     - horizontal stripes across the whole block, x 3.66 to 3,626.10 um
     - 2.2 um
     - 75.6 um
     - 35 / 36
   * - TopMetal2
     - north and south sides of the core ring
     - 5.0 um
     -
     - 2 / 2
   * - TopMetal1
     - west and east sides of the core ring
     - 5.0 um
     -
     - 2 / 2
   * - TopMetal1
     - vertical stripes in the spine, the logic column and the margins,
       clear of the partitions
     - 2.2 um
     - 75.6 um
     - 139 / 140

``VDD`` and ``VSS`` stripes alternate 37.8 um apart. The lowest TopMetal2
stripes have their lower edges at y 35.18 um (``VSS``) and 72.98 um
(``VDD``), and the westmost TopMetal1 stripes their left edges at x 32.66 um
(``VSS``) and 70.46 um (``VDD``). The ring's ``VDD`` loop is outside, with
its outer edge 3.66 um from the west and east die edges and 6.18 um from the
south and north edges, and the ``VSS`` loop lies 2.0 um inside it. The LEF
view obstructs every layer from Metal1 to TopMetal2 over the whole die, so no
chip wire crosses the block, and the chip grid must connect to the pin
shapes. The top's IR-drop figure below holds the supply ideal at every
TopMetal2 shape of both nets, so the chip grid must feed every TopMetal2
stripe and not only the ring.

Inside the block the top's TopMetal2 stripes run over the partitions and are
joined by vias to each partition's supply pins. These are TopMetal1 stripes
of 3.2 um at 50.16 um for each net, ``VDD`` and ``VSS`` 25.08 um apart, over
the whole partition (105 ``VDD`` and 102 ``VSS`` shapes). The cell rails are
Metal1 of 0.44 um at both levels and are joined to TopMetal1. At the top,
Metal5 stripes of 2.0 um at 75.6 um in the spine and the logic column, each
over a rail of its own net, are joined to TopMetal1 as well. Every SRAM is
fed by Metal5 stripes of 2.0 um across its Metal4 supply pins, at a 12.6 um
pitch in the partition and 15.12 um at the soft-bit SRAMs, which are joined
to TopMetal1.

The static IR-drop limit of 3% per rail is divided between the levels, 1.5%
for the partition and 1.5% for the top (Nolana-ULRX specification, section
Power grid and IR drop). Each level's drop is measured with ideal supplies at
its own pins. The drop of the chip grid up to the block's pins is outside
these figures and belongs to the chip's budget.

.. list-table:: Static IR drop, sign-off ir check, clean make signoff run at 3c1fb2d (run record 012)
   :header-rows: 1

   * - Level
     - Ideal supplies at
     - ``VDD``
     - ``VSS``
     - Limit
   * - ``carrier_rx``
     - 105 ``VDD`` and 102 ``VSS`` pin shapes on TopMetal1
     - 0.025% (0.301 mV)
     - 0.029% (0.347 mV)
     - 1.5%
   * - ``nolana_ulrx``
     - 37 ``VDD`` and 38 ``VSS`` pin shapes on TopMetal2
     - 0.250% (3.0 mV)
     - 0.063% (0.759 mV)
     - 1.5%

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Clock
     - Period
     - Source and relation
   * - ``core_clk``
     - 8.680 ns (115.2 MHz)
     - payload clock unit, 60 times the 1.92 Msps sample rate
   * - ``axi_clk``
     - 17.360 ns (57.6 MHz)
     - the same unit, ``core_clk`` / 2, rising edges aligned at the pins
   * - ``dfe_clk``
     - 32.552 ns (30.72 MHz)
     - front end, asynchronous to the others
   * - ``dec_clk``
     - 10.000 ns (100 MHz)
     - decoder, asynchronous to the others
   * - ``scan_clk``
     - 40.0 ns (25 MHz)
     - tester, ``shift`` only

``core_clk`` and ``axi_clk`` are timed as synchronous clocks, without a clock
group or false path between them, and ``axi_bridge`` is the only crossing
between them. Both must be brought to the pins from one source with their
rising edges aligned. Inside the block, ``axi_clk`` has a trunk of the same
buffer types as the ``core_clk`` tree, so that its latency at ``axi_bridge``
matches that of ``core_clk`` (Nolana-ULRX specification, section Clock trees
across the hierarchy). The block assumes no offset between the two clocks at
its pins, so an offset there moves straight into the crossing's margins. The
crossing's worst hold slack at the fast corner in ``func`` is 0.160 ns from
``axi_clk`` to ``core_clk`` and 0.297 ns from ``core_clk`` to ``axi_clk``
(hold table by class of run record 012). ``dfe_clk`` and ``dec_clk`` need no
relation to any clock.

The top's ``core_clk`` tree reaches the four partition clock pins early, at
0.612 to 0.625 ns from the pin at the slow corner and 0.269 to 0.281 ns at the
fast corner, so that the partitions' registers and the top's own registers see
the clock at about the same time. The own clock check adds each partition's
arrivals to the top's arrival at its clock pin and measures ``core_clk`` over
every register clock pin. SRAM clock pins are reported apart, with their
intended advance on the register mean.

.. list-table:: ``core_clk`` tree, own clock check, clean make signoff run at 3c1fb2d (run record 012)
   :header-rows: 1

   * - Scope
     - Register clock pins
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
     - Limits
   * - within ``carrier_rx``
     - 7,661
     - 1.842 to 2.153 ns
     - 0.311 ns
     - 0.796 to 0.903 ns
     - 0.106 ns
     - 2.7 ns insertion, 0.6 ns skew
   * - across the block, from the pin
     - 32,437
     - 2.454 to 2.889 ns
     - 0.435 ns
     - 1.066 to 1.243 ns
     - 0.177 ns
     - 5.1 ns insertion, 0.8 ns skew

The SRAM clock pins lead the register mean by 0.364 to 0.470 ns in the
partition and by 0.250 and 0.314 ns at the soft-bit SRAMs at the slow corner,
and by 0.152 to 0.203 ns and 0.098 and 0.131 ns at the fast corner.

Every port budget is an input or output delay counted from the mean arrival
of its clock at the level's registers, not from the clock pin (Nolana-ULRX
interface specification, section Top ports). At the top that mean is taken
over the top's own registers, because the partitions' registers lie inside
their views. The stand-alone constraints write the mean arrival as a number
for each corner, the late one for a maximum delay and the early one for a
minimum delay. An input delay is the budget plus the arrival, and an output
delay the budget less the arrival. For example, the ``fe_*`` budget of 14.6 ns
becomes an input delay of 14.6 + 3.048 = 17.648 ns at the slow corner, and the
``s_axi_*`` output budget of 6.9 ns an output delay of 6.9 - 2.896 = 4.004 ns.

.. list-table:: Mean arrival at the registers in the stand-alone constraints, rising edge, early / late (ns)
   :header-rows: 1

   * - Level
     - Clock
     - slow
     - typ
     - fast
   * - ``nolana_ulrx``
     - ``core_clk``
     - 2.749 / 3.038
     - 1.736 / 1.918
     - 1.158 / 1.280
   * - ``nolana_ulrx``
     - ``axi_clk``
     - 2.620 / 2.896
     - 1.677 / 1.854
     - 1.165 / 1.287
   * - ``nolana_ulrx``
     - ``dfe_clk``
     - 2.758 / 3.048
     - 1.781 / 1.968
     - 1.248 / 1.379
   * - ``nolana_ulrx``
     - ``dec_clk``
     - 2.838 / 3.137
     - 1.782 / 1.970
     - 1.205 / 1.332
   * - ``nolana_ulrx``
     - ``scan_clk`` (``shift``)
     - 2.957 / 3.268
     - 1.873 / 2.070
     - 1.262 / 1.394
   * - ``carrier_rx``
     - ``core_clk``
     - 1.974 / 2.182
     - 1.246 / 1.377
     - 0.828 / 0.915

The chip's clock tree must treat each clock pin of the block as a sink with
the insertion delay of the Liberty view, so that the chip's registers are
balanced to the block's registers and not to its pins.

Resets
======

The four resets (``core_rst_n``, ``axi_rst_n``, ``dfe_rst_n``,
``dec_rst_n``) are active low. Each is asserted asynchronously and released
inside the block through the ``reset_sync`` of its own domain, so a reset pin
needs no timing relation to any clock. The constraints bound each reset pin by
8.680 ns to every first synchronizer stage, with no hold check. The
Nolana-ULRX interface specification, section Resets, gives the outcome of each
reset alone and sets no order among the four. Each can be asserted alone or
together with others. A reset of one domain also clears the crossing that it
shares with another domain, whose own half is cleared on its own clock, so the
clocks of both domains must run while the reset is held.

Each reset must be held low for at least three cycles of the slowest clock
that it must clear through, the partner domains included.

.. list-table:: Minimum reset lengths (Nolana-ULRX interface specification, section Resets)
   :header-rows: 1

   * - Reset
     - Clocks cleared
     - Slowest clock
     - Minimum length
   * - ``core_rst_n``
     - ``core_clk``, ``axi_clk``, ``dfe_clk``, ``dec_clk``
     - ``dfe_clk``
     - 97.7 ns
   * - ``axi_rst_n``
     - ``axi_clk``, ``core_clk``
     - ``axi_clk``
     - 52.1 ns
   * - ``dfe_rst_n``
     - ``dfe_clk``, ``core_clk``
     - ``dfe_clk``
     - 97.7 ns
   * - ``dec_rst_n``
     - ``dec_clk``, ``core_clk``
     - ``dec_clk``
     - 30.0 ns

After ``core_rst_n`` the state SRAM is not cleared, so software must write
UPHASE and UFREQ of a user before it activates the user. In ``shift``
``test_mode`` holds the output of every reset synchronizer released, so a
reset pin has no effect there.

The Nolana-ULRX test plan, sections Resets and Reset requirements, lists the
runs that cover the resets. They hold each reset at its minimum length, alone
and together, from a random start state, with a power-up reset in which the
four are asserted together and each is released at its own minimum. They
sweep the resets over the transfers of the ingress FIFO and the AXI bridge,
and over the clear handshake of the soft-bit buffer. A transfer of a packet
through the soft-bit buffer is cut by a reset at fixed points only, as that
plan's section Not covered states.

Test mode and scan
==================

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - the four functional clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at 25 MHz, selected by a ``clock_mux`` at the root of
       each of the four functional trees

Only these two modes are signed off, and both test controls must be held
static in each. In ``shift`` every clock gate is held open and every reset
synchronizer is held released. The partition has no ``scan_clk`` port and
receives ``scan_clk`` on its ``core_clk`` pin.

There are six chip chains. Chain k runs from ``scan_in[k]`` through the top's
segment k and then through segment k of each partition in the order
``u_carrier0``, ``u_carrier1``, ``u_carrier3``, ``u_carrier2``, to
``scan_out[k]``. Each top segment keeps to one clock family, so that no shift
path runs between clocks that are asynchronous in ``func``. Chains 0 to 3 take
``core_clk`` with ``axi_clk``, chain 4 ``dec_clk`` and chain 5 ``dfe_clk``.

.. list-table:: Scan chains of the final netlists, clean make signoff run at 3c1fb2d (run record 012)
   :header-rows: 1

   * - Chain
     - Top segment, flops
     - Each partition segment, flops
     - Chip chain, flops
     - Lockup latches, top / each partition / chain
   * - 0
     - 500
     - 1,082
     - 4,828
     - 4 / 231 / 928
   * - 1
     - 500
     - 1,083
     - 4,832
     - 5 / 245 / 985
   * - 2
     - 500
     - 1,082
     - 4,828
     - 7 / 10 / 47
   * - 3
     - 500
     - 1,083
     - 4,832
     - 10 / 227 / 918
   * - 4
     - 268
     - 1,082
     - 4,596
     - 4 / 234 / 940
   * - 5
     - 491
     - 1,083
     - 4,823
     - 17 / 219 / 893
   * - all
     - 2,759
     - 6,495
     - 28,739
     - 47 / 1,166 / 4,711

A full shift takes 4,832 ``scan_clk`` cycles, the length of the longest chain,
or 193.3 us at 25 MHz. The own scan shift check of run record 012 shifted a
pattern through each of the six chains of the final netlists and saw it at
``scan_out`` after exactly the chain's length, with all 28,739 scan flops on
the chains.

Every lockup latch is an ``sg13g2_dllrq_1`` with its enable on the clock of
the flop before it, so it passes data while that clock is low. In a partition
a latch sits at every change of clock branch inside a chain (1,160) and at the
end of every segment (6). At the top a latch sits at every change of clock net
inside a segment (41) and at the end of every segment, before
``u_carrier0``'s ``scan_in[k]`` (6).

``scan_out[k]`` is launched by the lockup latch that ends segment k of
``u_carrier2`` and reaches the pin through one buffer inside the partition
(``sg13g2_buf_2``) and one at the top (``sg13g2_buf_8``). The latch opens on
the falling edge of ``scan_clk``, so ``scan_out`` changes after the falling
edge and is captured by the tester on the next rising edge. The shift
constraints leave 8.0 ns of the 20 ns half period outside the block for
``scan_out`` (minimum 0 ns). Every other pin, ``scan_in`` included, has
24.0 ns of the 40 ns period outside, with a minimum of 1.0 ns. The tester must
hold its inputs, and read no output, for 1 ns after each edge, because the
registers at the functional ports lie on other branches than the ``core_clk``
branch that dominates the mean arrival.

Hold
====

The hold-buffer figure of each level counts the hold repair cells and the
SRAM input delay cells against the level's standard-cell area on the final
layout. The limit is 10% at each level.

.. list-table:: Hold buffers, own hold-area check, clean make signoff run at 3c1fb2d (run record 012)
   :header-rows: 1

   * - Level
     - Repair cells
     - SRAM input delay cells
     - Hold buffers
     - Standard cells
     - Share
   * - ``carrier_rx``
     - 127 (1,517 um2)
     - 157 (2,562 um2) at 545 SRAM input pins
     - 4,079 um2
     - 777,848 um2
     - 0.52%
   * - ``nolana_ulrx``
     - 204 (2,587 um2)
     - 34 (523 um2) at 292 SRAM input pins
     - 3,110 um2
     - 297,589 um2
     - 1.05%

The hold table by class (written by ``make hold-classes`` on the layouts of
run record 012) classes each endpoint's worst hold path by where it starts and
ends, counts an endpoint once and gives each hold cell to the class of the
endpoints that it leads to, so the classes add up to the hold-buffer figure.
The condensed tables below give the fast corner, where hold binds. The level's
worst slack equals that of the sign-off run in every mode and corner.

.. list-table:: Hold by class, ``carrier_rx``, fast corner (run record 012)
   :header-rows: 1

   * - Class
     - ``func`` (ns)
     - ``shift`` (ns)
     - Endpoints
     - Hold cells
     - Area (um2)
   * - SRAM inputs, ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 0.133
     - 0.133
     - 420
     - 105
     - 1,640.2
   * - SRAM inputs, ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 0.110
     - 0.110
     - 105
     - 64
     - 1,034.2
   * - shift inside the level
     - 0.109
     - 0.109
     - 7,661
     - 2
     - 14.5
   * - port paths
     - 0.086
     - 0.086
     - 4,215
     - 112
     - 1,382.6
   * - gated and free-running sinks
     - 0.186
     - 0.186
     - 628
     - 0
     - 0.0
   * - remainder
     - 0.133
     - 0.133
     - 6,918
     - 1
     - 7.3
   * - level
     - 0.086
     - 0.086
     - 19,947
     - 284
     - 4,078.8

.. list-table:: Hold by class, ``nolana_ulrx``, fast corner (run record 012)
   :header-rows: 1

   * - Class
     - ``func`` (ns)
     - ``shift`` (ns)
     - Endpoints
     - Hold cells
     - Area (um2)
   * - SRAM inputs, ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 0.070
     - 0.070
     - 108
     - 54
     - 691.3
   * - shift into and between partition instances
     - 0.344
     - 20.166
     - 24
     - 0
     - 0.0
   * - shift inside the level
     - 0.102
     - 0.102
     - 2,806
     - 0
     - 0.0
   * - port paths
     - 0.389
     - 0.894
     - 327
     - 0
     - 0.0
   * - ``core_clk`` to ``axi_clk``
     - 0.297
     - 0.297
     - 39
     - 0
     - 0.0
   * - ``axi_clk`` to ``core_clk``
     - 0.160
     - 0.158
     - 60
     - 2
     - 14.5
   * - between unrelated clock trees
     - no hold check
     - 0.101
     - 11
     - 0
     - 0.0
   * - gated and free-running sinks
     - 0.103
     - 0.103
     - 3,296
     - 150
     - 2,053.9
   * - remainder
     - 0.149
     - 0.149
     - 1,441
     - 32
     - 350.2
   * - level
     - 0.070
     - 0.070
     - 8,112
     - 238
     - 3,109.9

The asynchronous crossings carry no hold check by their constraints
(``set_false_path -hold``). Each is bounded instead by ``set_max_delay 8.680
-ignore_clock_latency``, one ``core_clk`` period, as the crossing schemes of
the Nolana-ULRX specification, section Clocks, require.

.. list-table:: Asynchronous crossings, bound of 8.680 ns, slow corner (run record 012)
   :header-rows: 1

   * - Crossing
     - Endpoints
     - Slack against the bound
   * - ``dfe_clk`` to ``core_clk``
     - 35
     - 6.571 ns
   * - ``core_clk`` to ``dfe_clk``
     - 7
     - 7.781 ns
   * - ``core_clk`` to ``dec_clk``
     - 14
     - 0.697 ns
   * - ``dec_clk`` to ``core_clk``
     - 15
     - 7.754 ns

The reset pins are bounded by ``set_max_delay 8.680`` in both modes, with no
hold check. In ``func`` the paths from ``scan_in`` to ``dfe_clk`` and
``dec_clk`` registers are bounded by the capturing clock's period (32.552 ns
and 10.000 ns). In ``shift`` the D pins of the crossings' capture flops carry
no hold check, because every scan flop takes its scan input while shifting.
These exceptions are in the stand-alone constraints and must stay in chip
timing.

Idle power
==========

Idle power is measured by the own check ``nolana_ulrx-idle-power``. In the
clean make signoff run at 3c1fb2d (run record 012) the standard cells took
4.03 mW in idle against 48.10 mW at full load, a ratio of 8.4% against the
limit of 15%.

The conditions of the figure are these:

* the final netlists of both levels, read together as the whole block, at the
  typical corner (1.20 V, 25 C) with the ``func`` constraints, without the
  layout's parasitics
* activity by pin from simulations of those netlists in two runs of the top
  testbench. The run ``idle`` streams samples on the four carriers with the
  symbol timers armed, no user active and no register access, and is measured
  from 52,898 ns to 328,939 ns. The run ``workload`` carries four carriers of
  32 users at the front end's rate and is measured from 63,582 ns, 10 us after
  the stream starts.
* standard cells only, with the SRAM macros left out of both figures

In idle the clock entry gate of every partition is closed, because no user is
active and no pass, engine update, combine, readout or configuration access
is pending, and only ``cfg_slice`` stays on the partition's ungated clock. The
partitions' SRAM group gates, the demapper's gate and the soft-bit SRAM port
gates are closed, and each register bank of the top is gated by its load
enable. The synchronizers, reset synchronizers, FIFO and buffer pointers,
handshake and strobe registers, the single-bit partition outputs, the symbol
arbiter and each timer's watchdog counter stay on the free clocks (Nolana-ULRX
specification, section Clock gating).

The sign-off power check reports each level's total power, SRAMs included, on
the workload of its own testbench. Its activity comes from a run without cell
delays, so glitch power is left out.

.. list-table:: Sign-off power, typical corner, ``func``, clean make signoff run at 3c1fb2d (run record 012)
   :header-rows: 1

   * - Level
     - Power
     - Workload
   * - ``carrier_rx``
     - 21.39 mW
     - partition testbench run ``throughput``, 32 users for one slot
   * - ``nolana_ulrx``
     - 90.05 mW
     - top testbench run ``workload``, four carriers of 32 users, with each
       partition counted at the 21.39 mW of its own run

Timing views
============

For chip timing the top's views are enough. The Liberty view of
``nolana_ulrx`` at each corner contains the four partitions through the
partition's model of the same corner, and the top's GDS contains the
partition's layout. The partition's views are needed for flat timing, for
LVS and for simulation of the netlists, since the top's netlist instantiates
``carrier_rx`` four times.

Each Liberty view was written in a session of its own for its corner, on that
corner's SPEF, from the flow's constraints without the port driver. It models
only the boundary paths, from port to register and from register to port,
with the clock insertion delays as clock tree paths. Paths from register to
register inside the block are not in it, and were timed at sign-off at each
level and flat across the hierarchy. The Liberty views of the top give
clock-to-output delays of 3.297 to 6.075 ns at the slow corner, 2.084 to
3.865 ns at the typ corner and 1.423 to 2.558 ns at the fast corner.

The stand-alone constraints of each mode and corner source nothing and set
every clock propagated. They drive every input with an ``sg13g2_buf_4`` and
load every output with 10 fF, as the sign-off did, and in chip timing the
chip's own drivers and wires take their place. Their ``check_setup`` warnings
are those of the committed constraints. In ``func`` they name the four resets,
which carry a max-delay bound instead of an input delay, and ``scan_clk``,
which is unused there. In ``shift`` they name the four resets and 2,814
register and latch pins with several clocks.

For flat timing, read the partition's netlist and the top's netlist, link
``nolana_ulrx``, and read the top's SPEF of the corner and the partition's
SPEF of the same corner once for each instance (``u_carrier0`` to
``u_carrier3``). The own flat timing check of run record 012 times the block
in this way, on parasitics extracted from the same layouts with the same
scaling and with the top's committed constraints. It checks setup at the slow
corner and hold at the slow and fast corners, and it passed.

.. list-table:: Flat timing, own check, clean make signoff run at 3c1fb2d (run record 012), worst slack (ns)
   :header-rows: 1

   * - Corner, mode, check
     - Top
     - Partitions
     - Across a partition's edge
   * - slow, ``func``, setup
     - 0.953
     - 0.487
     - 1.171
   * - slow, ``func``, hold
     - 0.280
     - 0.244
     - 0.816
   * - slow, ``shift``, setup
     - 9.782
     - 16.395
     - 9.666
   * - slow, ``shift``, hold
     - 0.277
     - 0.244
     - 0.816
   * - fast, ``func``, hold
     - 0.043
     - 0.102
     - 0.270
   * - fast, ``shift``, hold
     - 0.082
     - 0.103
     - 0.270

The flat check's worst hold, 0.043 ns on ``scan_in[3]`` to a scan input at
the top, counts the port budget from the whole block's mean arrival. The
hold table by class, which counts it from the top's own registers as the
sign-off does, gives the top's port paths 0.389 ns. At sign-off the partition
had a worst setup slack of 0.606 ns (slow, ``func``) and a worst hold slack of
0.086 ns (fast), and the top, with the partitions by their views, 0.697 ns and
0.070 ns.

What the integrator must balance
================================

* ``core_clk`` and ``axi_clk`` from one source, with their rising edges
  aligned at the pins.
* Every chip clock against the insertion delay of the Liberty view, so that
  the chip's registers are balanced to the block's registers and the port
  budgets hold as counted from the mean arrival.
* The chip's input and output delays at each port within its budget in the
  pin order table.
* Every reset pulse at least as long as its minimum, with the clocks of the
  domains that it clears running.
* The chip grid connected to every TopMetal2 supply stripe and to the ring,
  with its own drop up to the pins within the chip's budget.
* ``test_mode`` and ``scan_en`` static in each mode, and the tester's timing
  in ``shift`` within the budgets of the shift constraints.
