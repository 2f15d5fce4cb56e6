=============================
Nolana-ULRX integration notes
=============================

Nolana-ULRX is delivered as one hard block, ``nolana_ulrx``, built in IHP
SG13G2 with a core clock of 115.2 MHz. The block contains its own logic in a
centre column, two two-port soft-bit SRAMs and four placed copies of the
hardened carrier partition ``carrier_rx``, each with four SRAMs of its own.
Its function, ports and registers are given in the Nolana-ULRX interface
specification, and its architecture, floorplan and budgets in the Nolana-ULRX
specification.

The block to integrate is the newest release with SIGNOFF PASS at both
levels, which is release 1.6 (run record 020). Release 1.6 is release 1.5's
RTL with three mends at its ports and a read-port race mended, laid out
afresh on the compact outline (Nolana-ULRX specification, section Release
1.6: receive-path mends laid out afresh). Section Release 1.6 gives what
changes for integration against release 1.5. Releases 1.2 to 1.5 were ECOs on
release 1.1's layouts: release 1.2 freed a stopped user's slots in an idle
partition (ECO 1), release 1.3 added the read-only REVISION register and
spare cells at both levels (ECO 2), and releases 1.4 and 1.5 resized buffers
of the partition's clock tree to recover clock power (ECO 3 and ECO 4);
they build at commit 04bbb17. Release 1.1 has the RTL, ports, clocks, modes,
pin edges and constraints of release 1.0 in a die 5.4% smaller. These notes
describe release 1.1's layout, which releases 1.2 to 1.6 keep in outline,
pins and floorplan. Sections Release 1.5 to Release 1.2 give what each ECO
changed, and section Release 1.0 at the end the outline, pins and figures
in which release 1.0 differs.

The figures of release 1.1 are those of the clean make signoff run of the
compact outline at commit 471954b (run record 015) and of the hand-off views
built from that run's layouts. In that run both levels reached SIGNOFF PASS,
and every own check passed on its layouts. Hold by class stopped at its own
command line in that run and was run again on the same layouts once that
was mended (run record 015). The figures of release 1.2 are those of its
clean make signoff run (run record 016), and where section Release 1.2 gives
none, they equal release 1.1's. Those of release 1.3 are from its clean make
signoff run (run record 017), those of release 1.4 from its clean make
signoff run (run record 018), those of release 1.5 from its clean make
signoff run (run record 019), and those of release 1.6 from its clean make
signoff run (run record 020).

Design and hand-off views
=========================

The hand-off views are built by ``make handoff`` from the final layouts of a
sign-off run, after the ECO, and are never committed. ``make handoff`` writes
those of release 1.6 into ``build/handoff-compact``, and at commit 04bbb17
``make handoff RELEASE=1.2`` to ``1.5`` and ``OUTLINE=base`` those of the
earlier releases. Each holds
one folder for each level with a manifest beside them. The manifest lists
every file with its size and checksum, the step and command that wrote it,
and the run and commit of that step. The file names are the same in both
releases.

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
committed constraints read in the same way. The results of that check for the
views of run record 015 are not given here.

Outline and pins
================

.. list-table:: Outline of the final layouts, release 1.1 (run record 015)
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
   * - ``carrier_rx``
     - 1,542.24 x 1,319.22
     - 1,522.08 x 1,296.54
     - 2,034,554
   * - ``nolana_ulrx``
     - 3,444.96 x 2,721.60
     - 3,404.64 x 2,676.24
     - 9,375,803

The DEF of the final layouts and the LEF views give these dies, and the
Nolana-ULRX specification, section Compact outline, derives them from the
synthesized areas. Both dies are within the sign-off goals of 2,040,000 um2
and 9,910,000 um2.

The top's signal pins stand on all four edges, in the positions that the data
flow gives them. The AXI and status pins face the north end of the centre
column, the clock, reset and scan pins its south end, and the front-end and
decoder pins the two ends of the channel between the partition rows.

.. list-table:: Pin edges of ``nolana_ulrx``, release 1.1 (202 signal pins)
   :header-rows: 1
   :widths: 10 44 16 30

   * - Edge
     - Pins
     - Layers
     - Span of pin centres (um)
   * - north
     - ``s_axi_*`` (114), ``irq``, ``idle``
     - Metal2, Metal4
     - x 1,706.40 to 1,867.68
   * - east
     - ``dec_valid``, ``dec_data[31:0]``, ``dec_last``, ``dec_ready``
     - Metal3
     - y 1,344.42 to 1,372.98
   * - south
     - ``core_clk``, ``axi_clk``, ``dfe_clk``, ``dec_clk``, ``scan_clk``, the
       four resets, ``test_mode``, ``scan_en``, ``scan_in[5:0]``,
       ``scan_out[5:0]``
     - Metal2, Metal4
     - x 1,572.96 to 1,849.44
   * - west
     - ``fe_valid``, ``fe_symbol_start``, ``fe_carrier[1:0]``,
       ``fe_i[11:0]``, ``fe_q[11:0]``
     - Metal3
     - y 1,344.42 to 1,367.10

The position, layer, clock and budget of every pin of both levels are given in
the pin order table of release 1.1 (Pin order, compact outline, generated by
``make pin-order OUTLINE=compact`` from the final layouts of run record 015).

The four partitions fill the corners of the top's core. Between them lie the
centre column, 320.16 um wide (x 1,562.40 to 1,882.56 um), and the channel,
37.80 um high (y 1,341.90 to 1,379.70 um). The soft-bit SRAMs are turned R90
against the column's west side, one at each end, with their pins facing east
into the column (lower-left corners at (1,564.80, 1,980.72) and (1,564.80,
52.92) um).

.. list-table:: Partition placement in ``nolana_ulrx``, release 1.1
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower-left corner (um)
     - Pin edge in the top
   * - ``u_carrier0``
     - upper left
     - R0
     - (20.16, 1,379.70)
     - east
   * - ``u_carrier1``
     - upper right
     - MY
     - (1,882.56, 1,379.70)
     - west
   * - ``u_carrier2``
     - lower left
     - MX
     - (20.16, 22.68)
     - east
   * - ``u_carrier3``
     - lower right
     - R180
     - (1,882.56, 22.68)
     - west

The partition is drawn as its R0 copy, with all 184 signal pins on its east
edge in pairs on Metal3 and Metal5. The pin centres lie between 17.22 and
132.30 um from the partition's south edge. The orientations bring this edge
onto the centre column in every copy, with the pins at the end beside the
channel, so every partition pin faces the column within 132.30 um of the
channel. The mirrored copies reverse the pin order along the edge. Because
both die dimensions of the partition lie on the site and row grid, the pins
of every copy stay on the routing tracks of the top.

Power hookup
============

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' array supply is
joined to ``VDD`` inside the block at both levels. The supply pins of
``nolana_ulrx`` are its core ring and its TopMetal1 and TopMetal2 stripes.

.. list-table:: Supply pins of ``nolana_ulrx``, release 1.1
   :header-rows: 1
   :widths: 14 34 12 20 20

   * - Layer
     - Shapes
     - Width
     - Pitch of each net
     - Shapes, VDD / VSS
   * - TopMetal2
     - horizontal stripes across the whole block, x 3.66 to 3,441.30 um
     - 2.2 um
     - 75.6 um
     - 35 / 36
   * - TopMetal2
     - one more ``VSS`` stripe along the channel (y 1,364.90 to
       1,367.10 um), in two parts west and east of the column
     - 2.2 um
     -
     - 0 / 2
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
     - vertical stripes, full height in the column and in pieces in the
       channel and the north and south margins, clear of the partitions
     - 2.2 um
     - 75.6 um
     - 127 / 127

``VDD`` and ``VSS`` stripes alternate 37.8 um apart. The lowest TopMetal2
stripes have their lower edges at y 35.18 um (``VSS``) and 72.98 um
(``VDD``), and the westmost TopMetal1 stripes their left edges at x 32.66 um
(``VSS``) and 70.46 um (``VDD``). The ring's ``VDD`` loop is outside, with
its outer edge 3.66 um from the west and east die edges and 6.18 um from the
south and north edges, and the ``VSS`` loop lies 2.0 um inside it. The LEF
view obstructs every layer from Metal1 to TopMetal2 over the whole die, so no
chip wire crosses the block, and the chip grid must connect to the pin shapes.
The top's IR-drop figure below holds the supply ideal at every TopMetal2
shape of both nets, so the chip grid must feed every TopMetal2 stripe, both
parts of the channel stripe included, and not only the ring.

Inside the block the top's TopMetal2 stripes run over the partitions and are
joined by vias to each partition's supply pins. These are TopMetal1 stripes
of 3.2 um at 50.16 um for each net, ``VDD`` and ``VSS`` 25.08 um apart, over
the whole partition (93 ``VDD`` and 93 ``VSS`` shapes). The cell rails are
Metal1 of 0.44 um at both levels and are joined to TopMetal1. At the top,
Metal5 stripes of 2.0 um at 75.6 um in the column and the channel, each over
a rail of its own net, are joined to TopMetal1 as well. The partition's SRAMs
are fed by Metal5 stripes of 2.0 um at a 12.6 um pitch across their Metal4
supply pins. The turned soft-bit SRAMs have their Metal4 supply pins running
east to west, and each of their 64 wide pins has a Metal5 stripe of 4.42 um
laid along it and joined to it down its length (Nolana-ULRX specification,
section Power grid over the turned SRAMs). All of these are joined to
TopMetal1.

The static IR-drop limit of 3% per rail is divided between the levels, 1.5%
for the partition and 1.5% for the top (Nolana-ULRX specification, section
Power grid and IR drop). Each level's drop is measured with ideal supplies at
its own pins. The drop of the chip grid up to the block's pins is outside
these figures and belongs to the chip's budget.

.. list-table:: Static IR drop, sign-off ir check, release 1.1 (run record 015)
   :header-rows: 1

   * - Level
     - Ideal supplies at
     - ``VDD``
     - ``VSS``
     - Limit
   * - ``carrier_rx``
     - 93 ``VDD`` and 93 ``VSS`` pin shapes on TopMetal1
     - 0.035% (0.416 mV)
     - 0.026% (0.310 mV)
     - 1.5%
   * - ``nolana_ulrx``
     - 37 ``VDD`` and 40 ``VSS`` pin shapes on TopMetal2
     - 0.098% (1.17 mV)
     - 0.093% (1.11 mV)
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
its pins, so an offset there moves straight into the crossing's margins.
``dfe_clk`` and ``dec_clk`` need no relation to any clock.

The top's ``core_clk`` tree reaches the four partition clock pins early, at
0.822 to 0.826 ns from the pin at the slow corner and 0.359 to 0.362 ns at the
fast corner, so that the partitions' registers and the top's own registers see
the clock at about the same time. The own clock check adds each partition's
arrivals to the top's arrival at its clock pin and measures ``core_clk`` over
every register clock pin. SRAM clock pins are reported apart, with their
intended advance on the register mean.

.. list-table:: ``core_clk`` tree, own clock check, release 1.1 (run record 015)
   :header-rows: 1

   * - Scope
     - Register clock pins
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
     - Limits
   * - within ``carrier_rx``
     - 7,660
     - 1.681 to 1.880 ns
     - 0.199 ns
     - 0.738 to 0.827 ns
     - 0.089 ns
     - 2.7 ns insertion, 0.6 ns skew
   * - across the block, from the pin
     - 32,433
     - 2.503 to 3.121 ns
     - 0.618 ns
     - 1.097 to 1.320 ns
     - 0.223 ns
     - 5.1 ns insertion, 0.8 ns skew

The SRAM clock pins lead the register mean by 0.343 to 0.425 ns in the
partition and by 0.075 and 0.247 ns at the soft-bit SRAMs at the slow corner,
and by 0.133 to 0.181 ns and 0.067 and 0.132 ns at the fast corner.

Every port budget is an input or output delay counted from the mean arrival
of its clock at the level's registers, not from the clock pin (Nolana-ULRX
interface specification, section Top ports). At the top that mean is taken
over the top's own registers, because the partitions' registers lie inside
their views. The stand-alone constraints write the mean arrival as a number
for each corner, the late one for a maximum delay and the early one for a
minimum delay. An input delay is the budget plus the arrival, and an output
delay the budget less the arrival. For example, the ``fe_*`` budget of 14.6 ns
becomes an input delay of 14.6 + 3.058 = 17.658 ns at the slow corner, and the
``s_axi_*`` output budget of 6.9 ns an output delay of 6.9 - 3.012 = 3.888 ns.

.. list-table:: Mean arrival at the registers in the stand-alone constraints, rising edge, early / late (ns), release 1.1 (run record 015)
   :header-rows: 1

   * - Level
     - Clock
     - slow
     - typ
     - fast
   * - ``nolana_ulrx``
     - ``core_clk``
     - 2.737 / 3.025
     - 1.723 / 1.905
     - 1.146 / 1.266
   * - ``nolana_ulrx``
     - ``axi_clk``
     - 2.725 / 3.012
     - 1.771 / 1.957
     - 1.241 / 1.372
   * - ``nolana_ulrx``
     - ``dfe_clk``
     - 2.766 / 3.058
     - 1.738 / 1.920
     - 1.182 / 1.306
   * - ``nolana_ulrx``
     - ``dec_clk``
     - 2.782 / 3.075
     - 1.770 / 1.957
     - 1.224 / 1.352
   * - ``nolana_ulrx``
     - ``scan_clk`` (``shift``)
     - 3.258 / 3.601
     - 2.121 / 2.345
     - 1.472 / 1.627
   * - ``carrier_rx``
     - ``core_clk``
     - 1.793 / 1.982
     - 1.149 / 1.270
     - 0.780 / 0.862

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
``test_mode`` holds the output of every reset synchronizer released, but the
synchronizer's two flops are still cleared by the reset pin itself, and they
are scan flops on the top's chains. All four reset pins must therefore be
held high for the whole of a scan shift. A pin held low keeps its two flops
cleared and breaks the chain that holds them.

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
static in each. In ``shift`` every clock gate is held open and the output of
every reset synchronizer is held released. The partition has no ``scan_clk``
port and receives ``scan_clk`` on its ``core_clk`` pin.

There are six chip chains. Chain k runs from ``scan_in[k]`` through the top's
segment k and then through segment k of each partition in the order
``u_carrier0``, ``u_carrier1``, ``u_carrier3``, ``u_carrier2``, to
``scan_out[k]``. Each top segment keeps to one clock family, so that no shift
path runs between clocks that are asynchronous in ``func``. Chains 0 to 3 take
``core_clk`` with ``axi_clk``, chain 4 ``dec_clk`` and chain 5 ``dfe_clk``.
Every segment holds as many flops as in release 1.0. The chains are stitched by
location after placement, so the order of the flops in a partition segment,
and with it the number of lockup latches, differs from release 1.0.

.. list-table:: Scan chains of the final netlists, release 1.1 (run record 015)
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
     - 4 / 137 / 552
   * - 1
     - 500
     - 1,083
     - 4,832
     - 5 / 91 / 369
   * - 2
     - 500
     - 1,082
     - 4,828
     - 7 / 245 / 987
   * - 3
     - 500
     - 1,083
     - 4,832
     - 10 / 235 / 950
   * - 4
     - 268
     - 1,082
     - 4,596
     - 4 / 231 / 928
   * - 5
     - 491
     - 1,083
     - 4,823
     - 17 / 226 / 921
   * - all
     - 2,759
     - 6,495
     - 28,739
     - 47 / 1,165 / 4,707

A full shift takes 4,832 ``scan_clk`` cycles, the length of the longest chain,
or 193.3 us at 25 MHz. The own scan shift check of run record 015 shifted a
pattern through each of the six chains of the final netlists and saw it at
``scan_out`` after exactly the chain's length, with all 28,739 scan flops on
the chains.

Every lockup latch is an ``sg13g2_dllrq_1`` with its enable on the clock of
the flop before it, so it passes data while that clock is low. In a partition
a latch sits at every change of clock branch inside a chain (1,159) and at the
end of every segment (6). At the top a latch sits at every change of clock net
inside a segment (41) and at the end of every segment, before
``u_carrier0``'s ``scan_in[k]`` (6).

``scan_out[k]`` is launched by the lockup latch that ends segment k of
``u_carrier2`` and reaches the pin through one buffer inside the partition
(``sg13g2_buf_2``) and the top's output buffer. The latch opens on the falling
edge of ``scan_clk``, so ``scan_out`` changes after the falling edge and is
captured by the tester on the next rising edge. The shift constraints leave
8.0 ns of the 20 ns half period outside the block for ``scan_out`` (minimum
0 ns). Every other pin, ``scan_in`` included, has 24.0 ns of the 40 ns period
outside, with a minimum of 1.0 ns. The tester must hold its inputs, and read
no output, for 1 ns after each edge, because the registers at the functional
ports lie on other branches than the ``core_clk`` branch that dominates the
mean arrival.

Hold
====

The hold-buffer figure of each level counts the hold repair cells and the
SRAM input delay cells against the level's standard-cell area on the final
layout. The limit is 10% at each level.

.. list-table:: Hold buffers, own hold-area check, release 1.1 (run record 015)
   :header-rows: 1

   * - Level
     - Repair cells
     - SRAM input delay cells
     - Hold buffers
     - Standard cells
     - Share
   * - ``carrier_rx``
     - 136 (1,588 um2)
     - 175 (2,849 um2) at 545 SRAM input pins
     - 4,436 um2
     - 764,410 um2
     - 0.58%
   * - ``nolana_ulrx``
     - 185 (2,083 um2)
     - 34 (543 um2) at 292 SRAM input pins
     - 2,625 um2
     - 293,330 um2
     - 0.90%

The hold table by class (``make hold-classes``) classes each endpoint's
worst hold path by where it starts and ends. For release 1.1 it was run on
the layouts and sign-off runs of run record 015 after its command line was
mended, and passed: each level's classes add up to its hold-buffer figure,
and the worst hold slack equals the sign-off command's at every mode and
corner (func 0.319 and 0.118 ns, shift 0.231 and 0.074 ns at the slow and fast
corners of the top).

The asynchronous crossings carry no hold check by their constraints
(``set_false_path -hold``). Each is bounded instead by ``set_max_delay 8.680
-ignore_clock_latency``, one ``core_clk`` period, as the crossing schemes of
the Nolana-ULRX specification, section Clocks, require.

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
clean make signoff run of release 1.1 (run record 015) the standard cells took
3.79 mW in idle against 49.73 mW at full load, a ratio of 7.6% against the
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

.. list-table:: Sign-off power, typical corner, ``func``, release 1.1 (run record 015)
   :header-rows: 1

   * - Level
     - Power
     - Workload
   * - ``carrier_rx``
     - 21.95 mW
     - partition testbench run ``throughput``, 32 users for one slot
   * - ``nolana_ulrx``
     - 91.84 mW
     - top testbench run ``workload``, four carriers of 32 users, with each
       partition counted at the 21.95 mW of its own run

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
clock-to-output delays from rising clock edges of 3.239 to 7.135 ns at the
slow corner, 2.091 to 4.469 ns at the typ corner and 1.454 to 2.919 ns at the
fast corner.

The stand-alone constraints of each mode and corner source nothing and set
every clock propagated. They drive every input with an ``sg13g2_buf_4`` and
load every output with 10 fF, as the sign-off did, and in chip timing the
chip's own drivers and wires take their place.

For flat timing, read the partition's netlist and the top's netlist, link
``nolana_ulrx``, and read the top's SPEF of the corner and the partition's
SPEF of the same corner once for each instance (``u_carrier0`` to
``u_carrier3``). The own flat timing check of run record 015 times the block
in this way, on parasitics extracted from the same layouts with the same
scaling and with the top's committed constraints. It checks setup at the slow
corner and hold at the slow and fast corners, and it passed.

.. list-table:: Flat timing, own check, release 1.1 (run record 015), worst slack (ns)
   :header-rows: 1

   * - Corner, mode, check
     - Top
     - Partitions
     - Across a partition's edge
   * - slow, ``func``, setup
     - 0.691
     - 0.415
     - 0.557
   * - slow, ``func``, hold
     - 0.296
     - 0.233
     - 0.697
   * - slow, ``shift``, setup
     - 8.634
     - 16.229
     - 9.029
   * - slow, ``shift``, hold
     - 0.223
     - 0.233
     - 0.697
   * - fast, ``func``, hold
     - 0.127
     - 0.088
     - 0.236
   * - fast, ``shift``, hold
     - 0.085
     - 0.088
     - 0.236

At sign-off the partition had a worst setup slack of 0.448 ns (slow,
``func``) and a worst hold slack of 0.076 ns (fast, ``func``), and the top,
with the partitions by their views, 0.676 ns (slow, ``func``) and 0.074 ns
(fast, ``shift``).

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

Release 1.6
===========

Release 1.6 is built by ``make`` with no variable, and ``make signoff``
builds it and runs its sign-off under ``carrier_rx-compact`` and
``nolana_ulrx-compact``. Its hand-off views are written by ``make handoff``
into ``build/handoff-compact``. It keeps release 1.5's memories, clocks,
modes, ports, outlines, partition pins and pin edges. REVISION at 0x0020
reads 0x0000_0106.

Every view of both levels is new, since both levels were laid out again:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change against release 1.5
   * - netlists, GDS, Liberty, SPEF, SDC
     - new at both levels (28,349 partition cells and 12,010 top cells at
       synthesis)
   * - partition LEF, pins
     - the same outline and pin positions (Pin order, compact outline)
   * - top LEF, pins
     - the same outline and edges, with the north edge's pins in a new order
       (Pin order, compact outline)
   * - spare cells
     - none; the procedure of section Metal-only change on release 1.3
       applies to releases 1.3 to 1.5 alone
   * - revision tie cells
     - both cells of every bit kept, the unused one where the placer put it

Software sees these changes of behaviour (Nolana-ULRX interface
specification): a granted packet is always read whole, the DMRS reference
follows 3GPP TS 36.211 over the whole transmission, and a timer load or a
carrier disable inside a symbol body lets that body finish before the timer
stops, so an armed timer starts at the first strobe after it. A UE that
follows the standard decodes codewords of more than 16 slots only on release
1.6.

In the clean make signoff run (run record 020) both levels reached SIGNOFF
PASS and every own check passed. The partition draws 22.164 mW at the
workload and the block 92.88 mW (release 1.5: 20.439 and 85.78 mW), since
the clock buffers that releases 1.4 and 1.5 resized are not carried over.
The partition's worst setup and hold slacks are 0.430 and 0.071 ns and the
top's 0.496 and 0.022 ns. Its ``core_clk`` skew is 0.255 ns in a partition
and 0.475 ns across the block at the slow corner, with insertion 1.812 to
2.067 ns and 2.737 to 3.213 ns.

Release 1.5
===========

Release 1.5 is built by ``make`` with no variable (or ``RELEASE=1.5``), and
the default ``make signoff`` builds it and runs its sign-off under the
configurations ``carrier_rx-compact-eco4`` and
``nolana_ulrx-compact-eco4``. Its hand-off views are written by ``make
handoff`` into ``build/handoff-compact-eco4``, with the same file names as
those of release 1.4. It keeps release 1.4's RTL behaviour, memories,
clocks, modes, ports, pins and outlines, and every cell of release 1.4
stands where it stood. In the partition ECO 4 resizes buffers of the
``core_clk`` tree again, and at the top it moves REVISION bit 0 in metal
alone (Nolana-ULRX specification, section Clock power recovery completed
and REVISION 0x0105 (ECO 4)).

REVISION at 0x0020 reads 0x0000_0105, so software can tell release 1.5 from
release 1.4, which reads 0x0000_0104.

ECO 4 adds, removes and moves no cell at either level. The views change as
follows (run record 019):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change against release 1.4
   * - partition netlist
     - 131 clock buffers of the ``core_clk`` tree resized (some of them
       resized by ECO 3 before); no cell added, removed or moved
   * - partition GDS
     - the resized cells, the 184 nets on their inputs and outputs routed
       again, and fill in the gaps that the smaller cells leave
   * - partition Liberty, SPEF
     - written again from the layout by corner
   * - partition LEF, pins
     - unchanged, the hand-off LEF equal to release 1.4's byte for byte
   * - top netlist
     - REVISION bit 0 (``u_reg_block.u_revision.g_bit[0].level``) on its
       ``u_high`` cell again; no cell added, removed, moved or resized
   * - top GDS
     - the bit's new wire on Metal1 and Metal2 with Via1, its old one on
       Metal1 to Metal3 gone; the partition cell holds the partition of
       release 1.5
   * - top Liberty, SPEF, SDC
     - written again from the top's layout, on the partition's new views
   * - top LEF, placement, fill
     - unchanged, the hand-off LEF equal to release 1.4's byte for byte

Chip integration that took release 1.4's views needs release 1.5's
netlists, GDS, Liberty, SPEF and constraints of both levels, and keeps the
LEFs and the pin order. ``make pin-order`` on release 1.5's layouts gives
the table of the Pin order, compact outline row for row.

The registers on the partition's port paths are split in two sets. The 177
on data ports keep their clock arrival within 20 ps of release 1.3's at the
slow and fast corners, as in release 1.4, so the top's timing at the data
pins holds with its base layers unchanged. The 3,904 that ``core_rst_n``
alone reaches may move up to 150 ps, since a later clock there only adds
recovery slack at the top, and the partition's own removal check binds
them. In run record 019 the own check ``carrier-port-window`` reads the data
set's worst shift as -11.5 ps at slow and -6.7 ps at fast (8.5 and 13.3 ps
left) and the reset set's as +133.5 ps and +45.9 ps (16.5 and 104.1 ps
left). The removal slack on ``core_rst_n`` into the partitions in flat
timing is +3.638 ns at slow and +1.343 ns at fast, against +3.649 and +1.339 ns in release 1.4.

The partition's ``core_clk`` skew is 0.554 ns at the slow corner (0.556 ns
in release 1.4, budget 0.6 ns) and its insertion 1.678 to 2.232 ns, so the
latest register arrives no later than in release 1.4. That leaves 46 ps of
skew for a later metal-only fix. Each leaf still keeps the clock-pin slew
of its loads within 150 ps at typical with 25 fF more on its net, but for
one leaf that release 1.4 left at 151.4 ps (below ``clockgate$_64``), which
ECO 4 does not change. A spare flop that a metal-only fix hangs on that
leaf needs a leaf with more room.

In the clean make signoff run of release 1.5 (run record 019) both
levels reached SIGNOFF PASS. The partition's power at the workload is
20.439 mW, 0.704 mW below release 1.4's 21.143 mW and 1.517 mW (6.9%) below
release 1.3's, and the block's 85.78 mW against 88.60 mW. The partition's
worst setup slack is 0.373 ns and its worst hold slack 0.060 ns (release 1.4
0.390 and 0.060 ns), its worst removal slack on ``core_rst_n`` 0.117 ns at
fast (0.101 ns), and the top's 0.676 and 0.074 ns as in release 1.4. Flat
timing holds +0.324 ns of setup and +0.062 ns of hold, +0.237 ns across the
partition edges. The main tree below the entry gate takes 6.028 mW against
release 1.4's 6.706 mW. Idle power is 3.79 mW against 43.78 mW at full load
(8.7%, limit 15%).

Release 1.4
===========

Release 1.4 is built with ``RELEASE=1.4``, and ``make signoff
RELEASE=1.4`` builds it and runs its sign-off under the configurations ``carrier_rx-compact-eco3`` and
``nolana_ulrx-compact-eco3``. Its hand-off views are written by ``make
handoff`` into ``build/handoff-compact-eco3``, with the same file names as
those of release 1.3. It keeps release 1.3's RTL behaviour, memories,
clocks, modes, ports, pins and outlines, and every cell of release 1.3
stands where it stood. In the partition ECO 3 resizes buffers of the
``core_clk`` tree to lower its power, and at the top it moves REVISION in
metal alone (Nolana-ULRX specification, section Clock power recovery and
REVISION in metal (ECO 3)).

REVISION at 0x0020 reads 0x0000_0104, so software can tell release 1.4 from
release 1.3, which reads 0x0000_0103.

ECO 3 adds, removes and moves no cell at either level. The views change as
follows (run record 018):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change against release 1.3
   * - partition netlist
     - 203 clock buffers of the ``core_clk`` tree resized; no cell added,
       removed or moved
   * - partition GDS
     - the resized cells, the 254 nets on their inputs and outputs routed
       again, and fill in the gaps that the smaller cells leave
   * - partition Liberty, SPEF
     - written again from the layout by corner, as for release 1.3
   * - partition LEF, pins
     - unchanged, the hand-off LEF equal to release 1.3's byte for byte
   * - top netlist
     - the three REVISION nets (``u_reg_block.u_revision.g_bit[i].level``,
       bits 0 to 2) on their new tie cells; no cell added, removed, moved
       or resized
   * - top GDS
     - the three nets' wires on Metal1 to Metal3 and Via1 to Via2; the
       partition cell holds the partition of release 1.4
   * - top Liberty, SPEF, SDC
     - written again from the top's layout, on the partition's new views
   * - top LEF, placement, fill
     - unchanged, the hand-off LEF equal to release 1.3's byte for byte

Chip integration that took release 1.3's views needs release 1.4's
netlists, GDS, Liberty, SPEF and constraints of both levels, and keeps the
LEFs and the pin order.

The clock arrival at each of the partition's 4,081 registers on port paths
stays within 20 ps of release 1.3's at the slow and fast corners, so the
top's timing at the partition pins holds with its base layers unchanged. In
run record 018 the own check ``carrier-port-window`` reads the largest
shift at slow as +17.6 ps (``u_combiner.mem_din[0]``) and at fast as
-6.0 ps (``u_engine.iteration[0]``), and no register over 20 ps.

Every leaf of the partition's main tree keeps the clock-pin slew of its
loads at most 150 ps at typical with 25 fF more on its net, the pin and
wire of one spare flop at the spare grid's reach. A spare flop that a
metal-only fix hangs on the nearest leaf with fewer than 8 sinks therefore
keeps the sign-off's limit. The worst leaf stands at the limit (150.0 ps in
the resize stage, run record 018), so the margin covers one spare flop
within 25 fF of pin and wire and no more.

In the clean make signoff run of release 1.4 (run record 018) the
partition's power at the workload is 21.143 mW, 0.813 mW (3.7%) below
release 1.3's 21.956 mW, and the block's 88.60 mW against 91.85 mW. The
goals of 20.8 and 87.8 mW are not met, so both levels end SIGNOFF OPEN with
``goals`` open on ``power_mw`` and every other check passed. The
partition's worst setup slack is 0.390 ns and its worst hold slack 0.060 ns
(release 1.3 0.448 and 0.076 ns), the top's 0.676 and 0.074 ns as in release
1.3, and flat timing holds +0.342 ns of setup and +0.062 ns of hold. The
partition's ``core_clk`` skew is 0.556 ns at the slow corner (budget 0.6
ns), against 0.199 ns in release 1.3, since the registers behind the smaller
leaves take their edge later while those on port paths keep theirs. The main tree below the entry gate
takes 6.706 mW against release 1.3's 7.465 mW. Idle power is 3.79 mW against
46.60 mW at full load (8.1%, limit 15%), where release 1.3 gave 49.73 mW at
full load. ``make pin-order`` on release 1.4's layouts gives the table of
the Pin order, compact outline row for row.

Release 1.3
===========

Release 1.3 is built with ``RELEASE=1.3`` and
signed off under the configurations ``carrier_rx-compact-eco2`` and
``nolana_ulrx-compact-eco2``. Its hand-off views are written by ``make
handoff`` into ``build/handoff-compact-eco2``, with the same file names as
those of release 1.2. It keeps release 1.2's RTL behaviour, memories, clocks,
modes, ports, pins, outlines and clock trees, and every cell of release 1.2
stands where it stood.

REVISION at 0x0020 reads 0x0000_0103 ([15:8] major, [7:0] minor release).
In releases 1.0 to 1.2 that address is unmapped (Nolana-ULRX interface
specification, section Top registers), so software that reads it can tell
release 1.3 and later from the earlier ones, and the slot release timing of
section Partition registers by release follows from it.

ECO 2 adds cells on free sites of release 1.2's routed layouts and moves,
resizes and removes none. The views change as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change against release 1.2
   * - partition netlist
     - 440 spare cells, 40 clusters named ``spare_NN_*``, each with its own
       tie cell; no other cell
   * - partition GDS
     - the spares and their tie nets, fill displaced by them, and the wires
       of 101 other nets that the router touched while it routed the tie
       nets (4 of them clock nets), with metal fill made again
   * - partition Liberty, SPEF
     - written again from the layout by corner, as for release 1.2
   * - partition LEF, pins
     - unchanged, byte for byte, and ``make pin-order`` gives the pin order
       table of release 1.1 row for row
   * - top netlist
     - the REVISION read cone (53 cells, ``eco2_*``), its 32 tie cells
       (``u_reg_block.u_revision.g_bit[i].u_high`` and ``u_low``) and 165
       spare cells in 15 clusters
   * - top GDS
     - the same additions, and each cell that the top, the soft-bit SRAMs
       and the partition share taken once, after the merge has compared
       their flattened shapes (releases 1.1 and 1.2 repeat their shapes)
   * - top Liberty, SPEF, SDC
     - written again from the top's layout, on the partition's new views
   * - top LEF, pins
     - outline, pins and obstructions unchanged. The antenna metal area of
       ``dfe_rst_n`` grows from 8.760 to 8.952 um2 on Metal2, since the
       router moved that net's wire while it routed the tie nets; no other
       line differs

Chip integration that took release 1.2's views needs release 1.3's netlists,
GDS, Liberty and SPEF of both levels and the top's LEF (for its antenna
figure), and keeps the partition's LEF, the pin order and the constraints.
The hand-off constraints, like the committed ones, leave the spare flops
unclocked, so that ``check_setup`` counts 40 unclocked register pins in the
partition and 15 at the top.

In the clean make signoff run of release 1.3 (run record 017) both levels
reached SIGNOFF PASS with release 1.2's timing: the partition's worst setup
slack is 0.448 ns and its worst hold slack 0.076 ns, the top's 0.676 ns and
0.074 ns, and flat timing holds +0.413 ns of setup and +0.086 ns of hold.
Idle power is 3.79 mW against 49.73 mW at full load, since the spares switch
nothing. The ``core_clk`` skew is 0.199 ns in the partition and 0.620 ns
across the block, 2 ps more than in release 1.2, because the router touched
the wires of four partition clock nets while it routed the tie nets. The
spares take 7,403 um2 of the partition (+0.38 points of its core) and 2,776
um2 of the top.

Metal-only change on release 1.3
--------------------------------

A later fix is made on release 1.3's final databases with every existing cell
kept in its place and its base layers unchanged. It takes spare cells near
its logic, cuts each input that it uses from the cluster's tie net and wires
it to its signal, and wires the outputs that it uses to their loads. Inputs
that it leaves stay on the tie net, and clusters that it does not touch stay
whole. The kinds in a cluster and their use are given in the Nolana-ULRX
specification, section Spare cell mix.

A spare flip-flop (``spare_NN_flop``, ``sg13g2_sdfrbpq_1``) takes its clock
from the nearest leaf net of the ``core_clk`` tree that drives fewer than 8
sinks, since 8 is the fanout limit of the kit's Liberty, and its reset from
the reset net of its domain. It joins a scan chain in metal: its scan enable
goes to the scan enable net of its neighbours, its scan input to the output
of the flop before it in the chain, and its output to the scan input of the
flop after it, next to a flop of the same leaf net so that no lockup latch is
needed. The scan shift check then counts it on the chain, and the clock check
measures its skew and insertion. From release 1.4 the partition's leaves
keep room for one spare flop each within 25 fF of pin and wire (section
Release 1.4).

A bit of REVISION is changed by moving the bit's net
(``u_reg_block.u_revision.g_bit[i].level``) from the output of one cell of
its pair to the other. Release 1.4 (0x0104) moved bits 0 and 1 to their
``u_low`` cells and bit 2 to its ``u_high`` cell, and the own check
``nolana_ulrx-revision`` reads the new value with the expected value
changed.

The rewiring is made in two sessions on release 1.3's final layout, as it
was for release 1.4.

#. A routing session reads the final DEF with the LEFs of the kit, the
   soft-bit SRAM and the partition of release 1.3. It moves each changed net
   to its new pins and drops its old wire. Every other net is held as
   special wiring, its wire turned into special shapes, so that the router
   takes it as fixed. The changed nets are routed from Metal1 up to the
   highest routing layer that their old wires use. The three REVISION nets
   of release 1.4 needed Metal3 and Via2 as well, because on Metal1 and
   Metal2 alone the router left 6 violations at bits 0 and 1, whose tie
   cells stand among crowded Metal2 tracks.
#. A database session reads the final database, which keeps the
   ``dont_touch`` flags and block properties that a DEF drops, and splices
   the routed pins and wiring of the changed nets into it. The REVISION tie
   cells and their nets are ``dont_touch``, so the flag is lifted for the
   edit and set again as it was. No cell is added, removed or moved, and the
   fill stays as it was, so the flow's fill step is not run. The routing
   rules are checked in a box 20 um around the changed nets' pins and
   ``check_antennas`` runs on the whole top, and both must give no
   violation, because a diode would be an added cell. The session writes
   the database, DEF, netlist and constraints, from which the flow's final
   report and the GDS merge run.

The written DEF is then compared with the final DEF of release 1.3. No
component, pin or special net may differ, only the changed nets may have
new pins and wiring, and the cells whose connections change must be those
of the change (the six tie cells in release 1.4). The compare reports the
layers that the changed nets' old and new wires use. Every routing and via
layer that they do not use goes into the ``layers`` entry of ``[frozen]``,
so that the sign-off shows which masks change. In release 1.4 the wires use
Metal1 to Metal3, Via1 and Via2.

The sign-off configuration of such a change holds it to metal with the
``base_layers`` kind of ``[frozen]`` and the frozen layers, against release
1.3's final layout. That of release 1.4's top is:

.. code-block:: toml

   [frozen]
   start = "build/nolana_ulrx-compact-eco2/results/ihp-sg13g2/nolana_ulrx/eco/6_final.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
   layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
   reason = "ECO 3 moves REVISION bits 0 and 1 to their tielo and bit 2 to its tiehi on release 1.3's routed top, in metal alone"

   [[goal]]
   figure = "cells_added"
   max = 3

   [[goal]]
   figure = "cells_removed"
   max = 3

The sign-off command counts a cell only while one of its pins has a net. A
bit moved to the other cell of its pair therefore counts the cell that gains
the net as added and the one that loses it as removed, so the goals allow
one of each for every moved bit, with that reason written beside them,
and no cell resized or moved (Nolana-ULRX design review, case F1). A change that clocks a spare
flop also sets ``except = ["spare_NN_flop"]`` under ``[frozen]``, with the
reason that the used spare flop joins a leaf net of the clock tree.

The ``except`` entry names only the spare flops that the change clocks. A
change that needs more than the spares give is a change of the base layers
and is made as ECO 1 and ECO 2 were.

Release 1.5 was made by this procedure from release 1.4's final layouts:
bit 0 moved back from its ``u_low`` to its ``u_high`` cell, routed from
Metal1 up to Metal3 with every other net held, and came out on Metal1,
Metal2 and Via1. The compare found 1 of the 15,943 nets with new pins and
wiring, the 2 tie cells of bit 0 as the only cells whose connections
changed, and no other difference. Its ``layers`` entry was fixed before the
route as the eight layers above Metal3 and Via2, so that a route that
climbed higher would fail ``frozen`` rather than shorten the list, and its
goals allow 1 cell added and 1 removed. A later change starts from the
final layouts of the release that it follows, in the same way.

Release 1.2
===========

Release 1.2 is built with ``RELEASE=1.2`` and
signed off under the configurations ``carrier_rx-compact-eco1`` and
``nolana_ulrx-compact-eco1``. Its hand-off views are written by ``make
handoff`` into ``build/handoff-compact-eco1``, with the same file names as
those of release 1.1.

ECO 1 adds 30 cells to each partition's routed layout and removes, moves and
resizes none. The new cells stand in rows of the core where fill cells stood,
so the base layers change there. The views change as follows:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Change against release 1.1
   * - partition netlist
     - 30 new cells (``eco1_*``) in the cone of the entry clock gate's enable,
       the idle flag and bit 0 of the register read data
   * - partition GDS
     - the new cells, 102 nets routed again, fill cells displaced by the new
       cells, and metal fill made again
   * - partition Liberty, SPEF
     - written again from the ECO'd layout by corner, as for release 1.1
   * - partition LEF, pins
     - unchanged: the outline, pins and obstructions are release 1.1's, and
       ``make pin-order RELEASE=1.2`` gives the pin order table of release
       1.1 row for row
   * - top netlist, DEF, LEF, placement
     - unchanged, byte for byte (own check ``nolana_ulrx-eco1-unchanged``)
   * - top GDS
     - every cell outside the partition unchanged; the partition cell holds
       the ECO'd partition's layout
   * - top Liberty, SPEF, SDC
     - the top's SPEF and SDC are those of release 1.1's layout; its Liberty
       is written again, since it takes the partition's new Liberty

In the clean make signoff run of release 1.2 (run record 016) both levels
reached SIGNOFF PASS with the figures of release 1.1: the partition's worst
setup slack is 0.448 ns and its worst hold slack 0.076 ns, the top's 0.676 ns
and 0.074 ns, flat timing holds +0.415 ns of setup and +0.085 ns of hold, and
idle power is 3.79 mW against 49.73 mW at full load. The partition's clock
arrivals at its pins, and with them every port budget of the stand-alone
constraints, are those of release 1.1. Chip integration that took release
1.1's views needs release 1.2's partition netlist, GDS, Liberty and SPEF and
the top's GDS and Liberty, and keeps every other view.

The register behaviour that ECO 1 changes is given in the Nolana-ULRX
interface specification, section Partition registers: a stopped user's
slots are free at the same cycles whether or not other registers are
accessed, where releases 1.0 and 1.1 freed them in an otherwise idle
partition only after the next register access.

Release 1.0
===========

Release 1.0 is built with ``OUTLINE=base`` and signed off under
the plain configurations ``carrier_rx`` and ``nolana_ulrx``. Its ports, pin
edges, clocks, resets, modes, constraints, port budgets and scan order are
those of release 1.1 above. Its outline, pin places, supply pins and measured
figures differ and are given here. Its partition is that of the clean make
signoff run at 3c1fb2d (run record 012). Its top was laid out again and
signed off on the partition's views by corner at 4b0f550 (run record 013),
and the top's figures below are from that run where it changed them.

.. list-table:: Outline of release 1.0 (run record 012; the top's die is unchanged in run record 013)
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

The partitions fill the corners of the top's core. Between them lie the
spine, 332.64 um high (y 1,198.26 to 1,530.90 um), which holds the top's
logic and both soft-bit SRAMs (R0, lower-left corners at (2,227.68,
1,281.00) and (2,923.68, 1,281.00) um), and the logic column, 120.00 um wide
(x 1,754.88 to 1,874.88 um).

.. list-table:: Pin edges of ``nolana_ulrx``, release 1.0 (run record 013)
   :header-rows: 1
   :widths: 10 44 16 30

   * - Edge
     - Pins
     - Layers
     - Span of pin centres (um)
   * - north
     - ``s_axi_*`` (114), ``irq``, ``idle``
     - Metal2, Metal4
     - x 1,766.88 to 1,859.04, over the upper logic column
   * - east
     - ``dec_*`` (35)
     - Metal3
     - y 1,230.18 to 1,258.74, within the spine
   * - south
     - clocks, resets, test controls and scan pins (23)
     - Metal2, Metal4
     - x 1,755.36 to 1,874.40, under the lower logic column
   * - west
     - ``fe_*`` (28)
     - Metal3
     - y 1,347.78 to 1,370.46, within the spine

The pin order table of release 1.0 (Pin order) was generated from the layouts
of run record 012. The top of run record 013 has every pin on the same edge,
but its pins stand up to 55.68 um from those positions along the edge, and
53 of the north and south pins have changed between Metal2 and Metal4, so
that table does not give the top's pin positions of run record 013.

.. list-table:: Partition placement in ``nolana_ulrx``, release 1.0
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower-left corner (um)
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

The partition of release 1.0 has all 184 signal pins on the south edge of its
R0 copy, in pairs on Metal2 and Metal4, with their centres between 9.60 and
141.12 um from its east edge. Every copy thus faces the spine with its pins
beside the logic column.

The supply pins of release 1.0 follow the same rules as those of release
1.1, with the same ring, widths, pitches and first stripes. The TopMetal2
stripes run from x 3.66 to 3,626.10 um (35 ``VDD`` and 36 ``VSS``), and the
TopMetal1 stripes stand in the spine, the logic column and the margins (139
``VDD`` and 140 ``VSS`` shapes). The partition's TopMetal1 supply pins are 105
``VDD`` and 102 ``VSS`` shapes. The soft-bit SRAMs are not turned and are fed
by Metal5 stripes of 2.0 um at a 15.12 um pitch across their Metal4 supply
pins.

.. list-table:: Figures of release 1.0
   :header-rows: 1
   :widths: 30 25 30 15

   * - Figure
     - ``carrier_rx``
     - ``nolana_ulrx``
     - Run record
   * - worst setup slack, sign-off (slow, ``func``)
     - 0.606 ns
     - 0.362 ns
     - 012, 013
   * - worst hold slack, sign-off (fast)
     - 0.086 ns
     - 0.009 ns (``shift``), 0.080 ns (``func``)
     - 012, 013
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.025% / 0.029%
     - 0.133% (1.59 mV) / 0.084% (1.00 mV)
     - 012, 013
   * - ``core_clk`` register clock pins
     - 7,661
     - 32,437
     - 012, 013
   * - ``core_clk`` insertion, slow / fast
     - 1.842 to 2.153 ns / 0.796 to 0.903 ns
     - 2.657 to 3.210 ns / 1.145 to 1.362 ns from the pin
     - 012, 013
   * - ``core_clk`` skew, slow / fast
     - 0.311 ns / 0.106 ns
     - 0.553 ns / 0.216 ns
     - 012, 013
   * - arrival at the partition clock pins, slow / fast
     -
     - 0.815 to 0.816 ns / 0.349 to 0.353 ns
     - 013
   * - SRAM clock advance on the register mean, slow / fast
     - 0.364 to 0.470 ns / 0.152 to 0.203 ns
     - 0.041 and 0.110 ns / 0.033 and 0.052 ns
     - 012, 013
   * - mean arrival at the top's registers, slow, sign-off
     -
     - ``core_clk`` 3.228, ``axi_clk`` 3.029, ``dfe_clk`` 3.122,
       ``dec_clk`` 3.336 ns
     - 013
   * - hold buffers
     - 4,079 um2, 0.52% (127 repair cells, 157 SRAM input delay cells)
     - 3,879 um2, 1.29% (265 repair cells, 34 SRAM input delay cells)
     - 012, 013
   * - ``axi_clk`` to ``core_clk`` and ``core_clk`` to ``axi_clk``, hold,
       fast, ``func``
     -
     - 0.215 ns and 0.158 ns
     - 013
   * - asynchronous crossings against the 8.680 ns bound, slow
     -
     - ``dfe_clk`` to ``core_clk`` 6.468 ns, ``core_clk`` to ``dfe_clk``
       7.847 ns, ``core_clk`` to ``dec_clk`` 0.362 ns, ``dec_clk`` to
       ``core_clk`` 7.770 ns
     - 013
   * - lockup latches
     - 1,166
     - 47 (4,711 on the chip chains)
     - 012, 013
   * - idle power, standard cells
     -
     - 4.04 mW against 48.11 mW, 8.4%
     - 013
   * - sign-off power, typical corner
     - 21.39 mW
     - 90.07 mW
     - 012, 013

The own flat timing check of run record 013 failed. At the fast corner in
``func`` it misses hold by 0.037 ns on one path inside the top, from
``scan_in[3]`` to the scan input of ``port_cfg_rdata[42]``. Flat timing
counts the port budget from the whole block's mean arrival, while sign-off
counts it from the top's own registers, where the same path holds with
0.080 ns. The miss is listed as open and has not been repaired.

.. list-table:: Flat timing, own check, release 1.0 (run record 013), worst slack (ns)
   :header-rows: 1

   * - Corner, mode, check
     - Top
     - Partitions
     - Across a partition's edge
   * - slow, ``func``, setup
     - 0.763
     - 0.487
     - 0.927
   * - slow, ``func``, hold
     - 0.061
     - 0.244
     - 0.624
   * - slow, ``shift``, setup
     - 9.990
     - 16.392
     - 9.417
   * - slow, ``shift``, hold
     - 0.277
     - 0.244
     - 0.860
   * - fast, ``func``, hold
     - -0.037
     - 0.102
     - 0.273
   * - fast, ``shift``, hold
     - 0.026
     - 0.103
     - 0.273

The hand-off views of release 1.0 were built again from the layouts of run
record 013 by ``make handoff`` (138 files, every view check passed). The
top's Liberty views give clock-to-output delays of 3.592 to 6.205 ns at the
slow corner, 2.276 to 3.954 ns at the typ corner and 1.548 to 2.731 ns at
the fast corner.
