010 nolana_ulrx: routing to GDS and the whole sign-off runs
===========================================================

The top went to GDS on the partition's routed views, through the ECO stage that
both levels now share, and through partial and whole sign-off runs. Each row
of the table below is a layout that sign-off read; the findings of each run
went into the next layout.

Shift mode
----------

The first run of slack, electrical and clocks on the routed top (dc2c458)
failed hold only in ``shift``: every tree runs on ``scan_clk`` there, and the
front-end, AXI and decoder branches stood up to 2.7 ns from the ``core_clk``
branch that dominates the mean. The D pins of the crossings' capture flops take
nothing while shifting, so they left shift hold (9b030b1); the functional and
scan ports got a 1 ns hold in ``shift``. ``clocks`` then failed on port skew in
``shift`` (1.343 ns against 1.2 ns), which trunks of buffers at the
``dfe_clk`` and ``dec_clk`` roots mended, as at ``axi_clk``.

::

  fail hold/shift/slow_1p08V_125C: -1.1233 ns (at least 0), u_softbit_buffer.read_gray[4]$_DFF_PP0_/Q to u_softbit_buffer.g_read_sync[4].u_sync.meta$_DFF_PP0_/D
  fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3434 ns (at most 1.2), u_softbit_buffer.stage_data[3][18]$_DFFE_PP0P_/CLK at 1.999, mean 3.342

Routing
-------

With the trunks, the route left 880 violations at the mouths of the logic
columns, and the ECO 1,567 (design review G5). The columns are 120 um wide
since c6b1da5, and the route closes in under a minute.

Sign-off items
--------------

The first whole run stopped in its netlist reader: each ``scan_en`` trunk net
had its buffer's name, which a parasitics file and the netlist reader hold in
one name space. ``crossings`` asked for the new FIFO word names and for the
lockup latches that carry a chain from a front-end or decoder branch into a
partition, ``equiv`` and ``rtl`` for the partitions' scan inputs among the
rewired ports, and ``constrained`` for a bound in place of the false path on
``scan_in`` into ``dfe_clk`` and ``dec_clk``. ``antenna`` found a ratio of 214
against 200 on a Metal4 run to ``u_carrier3/cfg_wdata[27]``, which the
router's own check passes because the partition's abstract carries no gate
area; the ECO puts a diode outside the partition beside each input on a net
that spans over 500 um. ``lvs`` of the top needs the partition's own run to
have passed DRC and LVS on the same GDS, so the top's whole run follows the
partition's.

=============================  ========  =======  =========  ==============================
layout                         setup     hold     overflow   sign-off
=============================  ========  =======  =========  ==============================
dc2c458, first routed top      +1.362    -1.123   258        slack and electrical fail
f3c1110, ECO                   +0.750    +0.074   \-         clocks fails (port skew)
c6b1da5, columns of 120 um     +1.044    +0.047   378        slack, electrical, clocks pass
7c72b94, ECO with diodes       +0.244    +0.088   \-         26 pass; equiv, rtl, levels
=============================  ========  =======  =========  ==============================

Slacks are sign-off's, in ns, the worst over its corners and modes; the
overflow is that of the global route, in tracks.
