=============================
Nolana-ULRX integration notes
=============================

Nolana-ULRX is delivered as one hard macro, ``nolana_ulrx``, which contains
four placed copies of the hardened carrier partition ``carrier_rx``. The
macro is built in IHP SG13G2 and runs at 115.2 MHz. Its function, ports and
registers are given in the Nolana-ULRX interface specification, and its
architecture and floorplan in the Nolana-ULRX specification.

Hand-off views
==============

The views are built from the repository by ``make`` and are not kept in it.
Every view of the top level includes the partitions.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Use
   * - GDS
     - ``carrier_rx``, ``nolana_ulrx`` (merged)
     - chip assembly, DRC and LVS
   * - LEF
     - ``carrier_rx``, ``nolana_ulrx``
     - outline, pins, obstructions and supply pins for chip placement and
       routing
   * - Liberty
     - ``carrier_rx``, ``nolana_ulrx``, slow and fast corners
     - timing model with the clock insertion delays, for chip timing
   * - Verilog netlist
     - ``carrier_rx``, ``nolana_ulrx``
     - chip netlist, simulation and equivalence
   * - SPEF
     - ``carrier_rx``, ``nolana_ulrx``, per corner
     - flat timing of the chip through the block
   * - SDC
     - ``carrier_rx``, ``nolana_ulrx``, ``func`` and ``shift``
     - the constraints under which the block was signed off

Both outlines are sized from the synthesized area, so the exact figures are
those of the LEF views. The die of ``nolana_ulrx`` is 3,628.80 by
2,729.16 um (commit a75e64b, with logic columns of 120 um, run record 010)
and that of ``carrier_rx`` 1,734.24 by 1,175.58 um (run record 005, Clock
gating of register banks), larger than the plan's
estimate of about 3,100 by 2,380 um. The derivation is given in the
Nolana-ULRX specification, section Floorplan.

Pins
====

The pin order of each level is set by its pin placement script
(``flow/nolana_ulrx/pins.tcl`` and ``flow/carrier_rx/pins.tcl``) and
appears in the LEF view. The partition's order is tabulated in the
carrier_rx layout notes, section Pins. The sides of the top are fixed by the
data flow.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
   * - west
     - ``fe_*``, on the spine
   * - north
     - ``s_axi_*``, ``irq``, ``idle``, across the top of the upper logic
       column
   * - east
     - ``dec_*``, on the spine beside the soft-bit SRAMs
   * - south
     - the five clocks, the four resets, ``test_mode``, ``scan_en``,
       ``scan_in[5:0]`` and ``scan_out[5:0]``, across the bottom of the lower
       logic column

The port timing budgets are given in the Nolana-ULRX interface
specification, section Top ports. They count from the mean arrival of each
clock at the block's registers.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 115.2 MHz
     - 60 times the 1.92 Msps sample rate
   * - ``axi_clk``
     - 57.6 MHz
     - ``core_clk`` / 2 from the same clock unit, rising edges aligned at
       the pins
   * - ``dfe_clk``
     - 30.72 MHz
     - asynchronous to the others
   * - ``dec_clk``
     - 100 MHz
     - asynchronous to the others
   * - ``scan_clk``
     - 25 MHz
     - used in ``shift`` only

``core_clk`` and ``axi_clk`` are timed as synchronous clocks. The integrator
must bring both to the block pins from one source with their rising edges
aligned, because the block balances its own ``axi_clk`` trunk to the
``core_clk`` tree at ``axi_bridge`` and assumes no further offset. The other
clocks need no relation to any clock.

The integrator balances each chip clock to the mean arrival at the block's
registers, which is the insertion delay in the Liberty view. The block's
limit for ``core_clk`` is 5.1 ns from the pin. The measured insertion delays
are in the run records.

Resets
======

The four resets are active low and asynchronous. Each can be asserted and
released at any time and in any order, alone or together. A reset is
released inside the block through a synchronizer of its own domain, so no
timing relation to a clock is needed at the pin. Each reset must be held low
for at least its minimum length, given in the Nolana-ULRX interface
specification, section Resets, which also states what a reset of one domain
alone does.

After ``core_rst_n`` the state SRAM is not cleared. Software must write
UPHASE and UFREQ of a user before it activates the user.

Modes
=====

.. list-table::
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
     - ``scan_clk`` at 25 MHz on all four trees

Only these two modes are signed off. In ``shift`` every reset synchronizer is
held released, so the resets need not be driven.

The six scan chains run from ``scan_in[k]`` through the top's segment k and
the four partitions' segments k to ``scan_out[k]``. ``scan_out`` is driven by
the lockup latch at the end of the last partition segment, which opens on
the falling edge of ``scan_clk``.

Power
=====

The block has one supply, ``VDD`` and ``VSS``. The supply pins of
``nolana_ulrx`` are its core ring (5 um wide on TopMetal1 and TopMetal2) and
its TopMetal1 and TopMetal2 stripes (2.2 um wide at a 75.6 um pitch), which
cover the whole block. The SRAM array and periphery supplies are joined to
``VDD`` inside the block. Timing
is signed off with the slow corner at 1.08 V and 125 C.

The block's static IR-drop limit is 3% per rail, counted from its supply
pins, with 1.5% in the partitions and 1.5% in the top. The drop of the chip
grid up to these pins is outside this figure. Idle power, with no active user
and no register traffic, is at most 15% of the full-load standard-cell power,
and the chip's power budget relies on it for idle beams. The measured
figures are in the run records.

What the integrator must balance
================================

* ``core_clk`` and ``axi_clk`` from one source, with their rising edges
  aligned at the pins.
* Every chip clock to the insertion delay of the Liberty view, so that the
  port budgets hold as counted from the mean arrival at the block's
  registers.
* The input and output delays of the chip logic on each port within the
  budgets of the interface specification.
* The minimum reset lengths.
