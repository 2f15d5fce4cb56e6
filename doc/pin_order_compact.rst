.. Written by scripts/pin_order.py from the final layouts and the func constraints of both levels.
   Do not edit: regenerate it with make pin-order OUTLINE=compact.

==========================
Pin order, compact outline
==========================

Every pin of ``carrier_rx`` and ``nolana_ulrx`` is listed below as it stands in the final layout of
each level (run record 020, make signoff at ad690ee). Positions are the centres of the pin shapes in
microns from the lower left corner of the die. Rows are ordered by edge (north, east, south, west)
and along each edge from west to east or from south to north. A bus shares one row where all its
bits stand next to each other on one edge, in bit order and with the same timing. The row then gives
the positions of its first and last bit, and the LEF view gives every bit's own.

The budget is the port's input or output delay in ``func``, maximum and minimum, counted from the
mean arrival of its clock at the level's registers. The hand-off constraints write that arrival out
as a number for each corner. A pin without a budget is a clock, a supply, a static test control or
an asynchronous input with a bound of its own, and its note says which.

``carrier_rx``
--------------

The die is 1542.24 by 1319.22 um. The layout has 186 pins, 184 for signals and 2 for supplies, and
the table accounts for all 186 in 31 rows (layout 6_final.def, sha256 1dbf3f40ea12). The partition
is drawn as its R0 copy (``u_carrier0``), with the spine edge to the south.

===============  ====  =========  =====  ==============  ======================================  ========  ======================  ===================================
pin              pins  direction  edge   layer           position (um)                           clock     budget (ns, max / min)  note
===============  ====  =========  =====  ==============  ======================================  ========  ======================  ===================================
smp_valid        1     input      east   Metal3          (1541.76, 17.22)                        core_clk  5.208 / 0.000
smp_index[8:0]   9     input      east   Metal3, Metal5  (1541.76, 17.64) to (1541.76, 22.68)    core_clk  5.208 / 0.000
smp_symbol[2:0]  3     input      east   Metal3, Metal5  (1541.76, 23.52) to (1541.76, 24.78)    core_clk  5.208 / 0.000
smp_slot[2:0]    3     input      east   Metal3, Metal5  (1541.76, 25.20) to (1541.76, 26.46)    core_clk  5.208 / 0.000
smp_frame[9:0]   10    input      east   Metal3, Metal5  (1541.76, 27.30) to (1541.76, 32.76)    core_clk  5.208 / 0.000
smp_invalid      1     input      east   Metal3          (1541.76, 33.60)                        core_clk  5.208 / 0.000
smp_i[11:0]      12    input      east   Metal3, Metal5  (1541.76, 34.02) to (1541.76, 41.16)    core_clk  5.208 / 0.000
smp_q[11:0]      12    input      east   Metal3, Metal5  (1541.76, 41.58) to (1541.76, 48.72)    core_clk  5.208 / 0.000
cfg_req          1     input      east   Metal5          (1541.76, 49.14)                        core_clk  5.208 / 0.000
cfg_we           1     input      east   Metal3          (1541.76, 49.98)                        core_clk  5.208 / 0.000
cfg_addr[9:0]    10    input      east   Metal3, Metal5  (1541.76, 50.40) to (1541.76, 56.28)    core_clk  5.208 / 0.000
cfg_wdata[31:0]  32    input      east   Metal3, Metal5  (1541.76, 56.70) to (1541.76, 76.44)    core_clk  5.208 / 0.000
cfg_ack          1     output     east   Metal5          (1541.76, 76.86)                        core_clk  5.208 / 0.000
cfg_rdata[31:0]  32    output     east   Metal3, Metal5  (1541.76, 77.70) to (1541.76, 97.02)    core_clk  5.208 / 0.000
sym_req          1     output     east   Metal3          (1541.76, 97.86)                        core_clk  5.208 / 0.000
sym_grant        1     input      east   Metal5          (1541.76, 98.28)                        core_clk  5.208 / 0.000
sym_valid        1     output     east   Metal3          (1541.76, 99.12)                        core_clk  5.208 / 0.000
sym_last         1     output     east   Metal5          (1541.76, 99.54)                        core_clk  5.208 / 0.000
sym_data[31:0]   32    output     east   Metal3, Metal5  (1541.76, 100.38) to (1541.76, 119.70)  core_clk  5.208 / 0.000
sts_idle         1     output     east   Metal3          (1541.76, 120.54)                       core_clk  5.208 / 0.000
sts_done         1     output     east   Metal5          (1541.76, 120.96)                       core_clk  5.208 / 0.000
sts_refused      1     output     east   Metal3          (1541.76, 121.80)                       core_clk  5.208 / 0.000
sts_drop         1     output     east   Metal5          (1541.76, 122.22)                       core_clk  5.208 / 0.000
sts_overrun      1     output     east   Metal3          (1541.76, 123.06)                       core_clk  5.208 / 0.000
core_rst_n       1     input      east   Metal5          (1541.76, 123.48)                       core_clk  5.208 / 0.000
scan_en          1     input      east   Metal3          (1541.76, 124.32)                       core_clk  5.208 / 0.000           held at 0 in func and at 1 in shift
core_clk         1     input      east   Metal5          (1541.76, 124.74)                       core_clk  none                    clock, 8.680 ns
scan_in[5:0]     6     input      east   Metal3, Metal5  (1541.76, 125.58) to (1541.76, 128.52)  core_clk  2.604 / 0.000           from the falling edge
scan_out[5:0]    6     output     east   Metal3, Metal5  (1541.76, 129.36) to (1541.76, 132.30)  core_clk  2.604 / 0.000
VDD              1     inout      block  TopMetal1       93 shapes over the block                none      none                    supply
VSS              1     inout      block  TopMetal1       93 shapes over the block                none      none                    supply
===============  ====  =========  =====  ==============  ======================================  ========  ======================  ===================================

``nolana_ulrx``
---------------

The die is 3444.96 by 2721.60 um. The layout has 204 pins, 202 for signals and 2 for supplies, and
the table accounts for all 204 in 150 rows (layout 6_final.def, sha256 952898970950).

================  ====  =========  =====  ====================  ========================================  ========  ======================  ===========================================================================================================================================================
pin               pins  direction  edge   layer                 position (um)                             clock     budget (ns, max / min)  note
================  ====  =========  =====  ====================  ========================================  ========  ======================  ===========================================================================================================================================================
s_axi_araddr[13]  1     input      north  Metal2                (1739.04, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[4]   1     input      north  Metal2                (1740.00, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[6]   1     input      north  Metal4                (1740.00, 2721.24)                        axi_clk   6.900 / 0.800
idle              1     output     north  Metal2                (1747.68, 2721.24)                        core_clk  4.300 / 0.000
s_axi_awaddr[13]  1     input      north  Metal2                (1751.52, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[10]  1     input      north  Metal2                (1752.48, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[4]   1     input      north  Metal2                (1753.44, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[14]  1     input      north  Metal4                (1753.44, 2721.24)                        axi_clk   6.900 / 0.800
irq               1     output     north  Metal2                (1756.32, 2721.24)                        core_clk  4.300 / 0.000
s_axi_awaddr[6]   1     input      north  Metal2                (1767.84, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[0]   1     input      north  Metal4                (1767.84, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[2]   1     input      north  Metal2                (1769.76, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[1]   1     input      north  Metal2                (1782.24, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[15]  1     input      north  Metal2                (1786.08, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[3]   1     input      north  Metal2                (1787.04, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awvalid     1     input      north  Metal2                (1788.96, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[5]   1     input      north  Metal2                (1791.84, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[7]   1     input      north  Metal2                (1794.72, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[11]  1     input      north  Metal2                (1800.48, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[2]   1     input      north  Metal4                (1800.48, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[14]  1     input      north  Metal2                (1801.44, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[11]  1     input      north  Metal2                (1802.40, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[0]   1     input      north  Metal4                (1802.40, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awready     1     output     north  Metal2                (1803.36, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[26]   1     output     north  Metal2                (1804.32, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[27]   1     output     north  Metal2                (1805.28, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[23]   1     output     north  Metal4                (1805.28, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rresp[0]    1     output     north  Metal2                (1806.24, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[9]    1     output     north  Metal4                (1806.24, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rresp[1]    1     output     north  Metal2                (1807.20, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[28]   1     output     north  Metal4                (1807.20, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_bresp[0]    1     output     north  Metal2                (1808.16, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_bresp[1]    1     output     north  Metal4                (1808.16, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[5]    1     output     north  Metal2                (1809.12, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[22]   1     output     north  Metal4                (1809.12, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wstrb[0]    1     input      north  Metal2                (1811.04, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wstrb[1]    1     input      north  Metal2                (1812.00, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[14]   1     input      north  Metal2                (1812.96, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[25]   1     output     north  Metal4                (1812.96, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[13]   1     input      north  Metal2                (1813.92, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[31]   1     output     north  Metal4                (1813.92, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[21]   1     output     north  Metal2                (1814.88, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[12]  1     input      north  Metal4                (1814.88, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[8]   1     input      north  Metal2                (1815.84, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_awaddr[9]   1     input      north  Metal4                (1815.84, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[29]   1     output     north  Metal2                (1816.80, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[3]   1     input      north  Metal4                (1816.80, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[7]    1     output     north  Metal2                (1817.76, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_bready      1     input      north  Metal4                (1817.76, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[2]    1     output     north  Metal2                (1818.72, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[24]   1     output     north  Metal4                (1818.72, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[20]   1     output     north  Metal2                (1819.68, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[30]   1     output     north  Metal4                (1819.68, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_arready     1     output     north  Metal2                (1821.60, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[11]   1     output     north  Metal4                (1821.60, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_arvalid     1     input      north  Metal2                (1822.56, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rready      1     input      north  Metal2                (1823.52, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_bvalid      1     output     north  Metal4                (1823.52, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[18]   1     output     north  Metal2                (1824.48, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[19]   1     output     north  Metal4                (1824.48, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[3]    1     output     north  Metal2                (1825.44, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[4]    1     output     north  Metal4                (1825.44, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[6]    1     input      north  Metal2                (1826.40, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[15]   1     input      north  Metal4                (1826.40, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[9]   1     input      north  Metal2                (1827.36, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[12]   1     output     north  Metal4                (1827.36, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[12]  1     input      north  Metal2                (1828.32, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[7]   1     input      north  Metal4                (1828.32, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[10]   1     output     north  Metal2                (1829.28, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rvalid      1     output     north  Metal4                (1829.28, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[0]    1     input      north  Metal2                (1830.24, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[0]    1     output     north  Metal4                (1830.24, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wstrb[3]    1     input      north  Metal2                (1831.20, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[1]   1     input      north  Metal4                (1831.20, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[6]    1     output     north  Metal2                (1832.16, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[8]    1     output     north  Metal4                (1832.16, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[17]   1     output     north  Metal2                (1833.12, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[13]   1     output     north  Metal2                (1834.08, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wstrb[2]    1     input      north  Metal2                (1835.04, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[1]    1     output     north  Metal4                (1835.04, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[15]  1     input      north  Metal2                (1836.00, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[10]  1     input      north  Metal4                (1836.00, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[5]   1     input      north  Metal2                (1836.96, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_araddr[8]   1     input      north  Metal4                (1836.96, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[15]   1     output     north  Metal2                (1837.92, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[16]   1     output     north  Metal4                (1837.92, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_rdata[14]   1     output     north  Metal2                (1838.88, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wready      1     output     north  Metal4                (1838.88, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[7]    1     input      north  Metal2                (1845.60, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[17]   1     input      north  Metal2                (1847.52, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wvalid      1     input      north  Metal2                (1848.48, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[8]    1     input      north  Metal4                (1848.48, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[5]    1     input      north  Metal2                (1849.44, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[31]   1     input      north  Metal4                (1849.44, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[3]    1     input      north  Metal2                (1850.40, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[16]   1     input      north  Metal2                (1852.32, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[11]   1     input      north  Metal2                (1853.28, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[12]   1     input      north  Metal2                (1854.24, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[26]   1     input      north  Metal4                (1854.24, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[28]   1     input      north  Metal2                (1855.20, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[30]   1     input      north  Metal2                (1856.16, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[25]   1     input      north  Metal2                (1857.12, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[9]    1     input      north  Metal4                (1857.12, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[1]    1     input      north  Metal2                (1859.04, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[20]   1     input      north  Metal2                (1860.00, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[10]   1     input      north  Metal4                (1860.00, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[29]   1     input      north  Metal2                (1861.92, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[4]    1     input      north  Metal2                (1862.88, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[23]   1     input      north  Metal2                (1864.80, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[18]   1     input      north  Metal4                (1864.80, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[21]   1     input      north  Metal2                (1865.76, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[19]   1     input      north  Metal4                (1865.76, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[22]   1     input      north  Metal2                (1866.72, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[27]   1     input      north  Metal4                (1866.72, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[2]    1     input      north  Metal2                (1867.68, 2721.24)                        axi_clk   6.900 / 0.800
s_axi_wdata[24]   1     input      north  Metal4                (1867.68, 2721.24)                        axi_clk   6.900 / 0.800
dec_valid         1     output     east   Metal3                (3444.60, 1344.42)                        dec_clk   5.000 / 0.500
dec_data[31:0]    32    output     east   Metal3                (3444.60, 1345.26) to (3444.60, 1371.30)  dec_clk   5.000 / 0.500
dec_last          1     output     east   Metal3                (3444.60, 1372.14)                        dec_clk   5.000 / 0.500
dec_ready         1     input      east   Metal3                (3444.60, 1372.98)                        dec_clk   4.500 / 0.500
scan_out[0]       1     output     south  Metal2                (1572.96, 0.36)                           core_clk  1.736 / 0.000
scan_out[1]       1     output     south  Metal4                (1572.96, 0.36)                           core_clk  1.736 / 0.000
scan_out[2]       1     output     south  Metal2                (1573.92, 0.36)                           core_clk  1.736 / 0.000
scan_out[3]       1     output     south  Metal4                (1573.92, 0.36)                           core_clk  1.736 / 0.000
scan_out[4]       1     output     south  Metal2                (1574.88, 0.36)                           core_clk  1.736 / 0.000
scan_out[5]       1     output     south  Metal4                (1574.88, 0.36)                           core_clk  1.736 / 0.000
scan_in[1]        1     input      south  Metal2                (1575.84, 0.36)                           core_clk  5.208 / 0.000           at most 10.000 ns to dec_clk; at most 32.552 ns to dfe_clk
scan_in[0]        1     input      south  Metal2                (1601.76, 0.36)                           core_clk  5.208 / 0.000           at most 10.000 ns to dec_clk; at most 32.552 ns to dfe_clk
scan_in[5]        1     input      south  Metal2                (1689.12, 0.36)                           core_clk  5.208 / 0.000           at most 10.000 ns to dec_clk; at most 32.552 ns to dfe_clk
dfe_rst_n         1     input      south  Metal2                (1714.08, 0.36)                           none      none                    asynchronous: each reset asserts asynchronously and releases through the reset synchronizer of its own domain; at most 8.680 ns from the pin, no hold check
dfe_clk           1     input      south  Metal2                (1753.44, 0.36)                           dfe_clk   none                    clock, 32.552 ns
core_clk          1     input      south  Metal2                (1782.24, 0.36)                           core_clk  none                    clock, 8.680 ns
scan_clk          1     input      south  Metal2                (1785.12, 0.36)                           scan_clk  none                    clock in shift only, 40.000 ns, unused in func
test_mode         1     input      south  Metal2                (1791.84, 0.36)                           none      none                    static test control; held at 0 in func and at 1 in shift
scan_in[4]        1     input      south  Metal4                (1791.84, 0.36)                           core_clk  5.208 / 0.000           at most 10.000 ns to dec_clk; at most 32.552 ns to dfe_clk
core_rst_n        1     input      south  Metal2                (1794.72, 0.36)                           none      none                    asynchronous: each reset asserts asynchronously and releases through the reset synchronizer of its own domain; at most 8.680 ns from the pin, no hold check
dec_clk           1     input      south  Metal2                (1800.48, 0.36)                           dec_clk   none                    clock, 10.000 ns
axi_clk           1     input      south  Metal2                (1803.36, 0.36)                           axi_clk   none                    clock, 17.360 ns
axi_rst_n         1     input      south  Metal2                (1815.84, 0.36)                           none      none                    asynchronous: each reset asserts asynchronously and releases through the reset synchronizer of its own domain; at most 8.680 ns from the pin, no hold check
dec_rst_n         1     input      south  Metal2                (1824.48, 0.36)                           none      none                    asynchronous: each reset asserts asynchronously and releases through the reset synchronizer of its own domain; at most 8.680 ns from the pin, no hold check
scan_in[3]        1     input      south  Metal2                (1834.08, 0.36)                           core_clk  5.208 / 0.000           at most 10.000 ns to dec_clk; at most 32.552 ns to dfe_clk
scan_in[2]        1     input      south  Metal2                (1847.52, 0.36)                           core_clk  5.208 / 0.000           at most 10.000 ns to dec_clk; at most 32.552 ns to dfe_clk
scan_en           1     input      south  Metal2                (1849.44, 0.36)                           none      none                    static test control; held at 0 in func and at 1 in shift
fe_symbol_start   1     input      west   Metal3                (0.36, 1344.42)                           dfe_clk   14.600 / 1.000
fe_valid          1     input      west   Metal3                (0.36, 1345.26)                           dfe_clk   14.600 / 1.000
fe_carrier[1:0]   2     input      west   Metal3                (0.36, 1346.10) to (0.36, 1346.94)        dfe_clk   14.600 / 1.000
fe_i[11:0]        12    input      west   Metal3                (0.36, 1347.78) to (0.36, 1357.02)        dfe_clk   14.600 / 1.000
fe_q[11:0]        12    input      west   Metal3                (0.36, 1357.86) to (0.36, 1367.10)        dfe_clk   14.600 / 1.000
VDD               1     inout      block  TopMetal1, TopMetal2  166 shapes over the block                 none      none                    supply
VSS               1     inout      block  TopMetal1, TopMetal2  169 shapes over the block                 none      none                    supply
================  ====  =========  =====  ====================  ========================================  ========  ======================  ===========================================================================================================================================================
