014 compact outline: trials at placement and global route
==========================================================

Release 1.0 holds the top's own cells and SRAMs at 35.3% of the core less the
partitions, because its spine must be as high as the soft-bit SRAM row and
its band. The compact outline puts the top's logic in one centre column
between the partition columns and re-shapes each partition to face it
(Nolana-ULRX specification, section Compact outline). Three trials of the top
were judged at placement and global route before any was routed. The
partition's own compact outline was built once and was not changed.

Partition
---------

The partition keeps release 1.0's core area at 53% of its synthesized area
(1,045,668 um2) and takes 343 rows, which gives a die of 1,542.24 x
1,319.22 um (2,034,554 um2, under the 2,040,000 um2 goal). The SRAM column,
its west channel and its bands are those of 1.0. The 184 pins moved from the
south edge to the inner 150 um of the east edge at its south end, on Metal3
and Metal5, where the mirrored copies put them beside the channel in the
centre column. Built at f899a85 through global route and then routed:

==========================================  ===============  ===============
figure                                      release 1.0      compact
==========================================  ===============  ===============
die                                         1,734.72 x       1,542.24 x
                                            1,175.58 um      1,319.22 um
utilization at the outline                  52.9%            53.0%
placed slack, slow corner (ideal clocks)    0.000            0.000
after the tree, worst setup (flow)          -0.251           -0.003
global route overflow                       170 tracks       956 tracks
global route, tiles at or over 100%         825              540
global route, peak clear of macros          109%             128%
global route wire                           3,646 mm         3,538 mm
router's violations after routing           0                0
==========================================  ===============  ===============

The overflow sits in the 30 um channel west of the SRAM column, at its foot
beside the state SRAM (``runs/images/014_carrier_grt.png`` against
``014_carrier_base_grt.png``): the column now stands higher in a taller core,
so more of the logic south of it reaches the bands through that channel. The
router closed it with no violation, as it closed release 1.0's, so the
partition was not changed.

Top
---

The outline script gives a centre column as narrow as a turned soft-bit SRAM
(219.77 um), its keep-outs (2 um at the back and 10 um on the pin side) and an
88 um strip beside its pins allow, 320.16 um on the site grid, and a channel of
the most whole rows under 40 um, 37.80 um. With the compact partition that is
a die of 3,444.96 x 2,721.60 um, 1.27:1, 9,375,803 um2 against 9,906,196 um2 in
1.0, and the top's own cells and SRAMs take 53.6% to 53.8% of the 973,418 um2
outside the partitions, by the synthesized netlist of each trial.

1. Trial 1, 6f45e11: partitions in the corners, soft-bit SRAMs turned R90
   against the column's west side at its ends, pins east, a 30 um band between
   each and its edge for the pins. Logic placed freely; the channel kept
   softly free of cells. The partition entered as its placed views.
2. Trial 2, a3b6e5e: the same, with fences in the plan's order: clock muxes
   and reset synchronizers under the south SRAM, the AXI slave under the north
   one, register block, timers, gain, arbiter and partition port registers
   about the channel, the ingress FIFO under them, the soft-bit buffer beside
   both SRAMs' pins and over the east pin windows, at 60% density. The
   partition entered as its routed views.
3. Trial 3, 177de5f: trial 1's floorplan on the routed partition's views.

=======================================  ===========  ===========  ===========  ===========
figure                                   1.0 (012)    trial 1      trial 2      trial 3
=======================================  ===========  ===========  ===========  ===========
own utilization at the outline           35.3%        53.8%        53.6%        53.6%
aspect                                   1.33         1.27         1.27         1.27
channel                                  (spine)      37.80 um     37.80 um     37.80 um
partition's utilization at its outline   52.9%        53.0%        53.0%        53.0%
placed slack, slow corner, OCV           \-           +0.920       \-           +0.602
global route overflow                    46 tracks    49 tracks    57,545       1 track
global route, tiles at or over 100%      \-           110          4,376        333
global route, tightest spot              114%         117%         1,186%       109%
=======================================  ===========  ===========  ===========  ===========

The placed slack is the flow's, with the top's flow constraints (5% OCV,
setup uncertainty, the port budgets) and the scan chains in, on estimated
wires and ideal clocks. Release 1.0's figures are from the global route of the
clean run's top (record 012), whose placed slack was not kept.

Trial 1 read 49 tracks of overflow, in the strip beside the south SRAM's
north end (``runs/images/014_top_trial1_grt.png``), where the ingress FIFO
had been placed, 400 to 700 um south of the channel that carries its
``fe_*`` nets, and the reset synchronizers beside it. The partition's placed
views leave it no room to route over the partitions, as its routed views do
not either, so its figures held only for the column.

Trial 2's fences made it much worse: 57,545 tracks over and 10.8% of the die
above 100% (``014_top_trial2_grt.png``). With the soft-bit buffer in the strip
beside the north SRAM, that strip had to carry its cells, the SRAM's nets and
the 116 AXI nets down to the AXI slave under the SRAM, and the fenced middle
of the column left the partition port nets and the channel's nets no room at
the pin windows (peak 1,186% at the lower-right partition's window).

Trial 3 kept trial 1's free placement and read the routed partition's views
as the final build does: 1 track over on one edge, 333 tiles at or over 100%
against 4,376 (``014_top_trial3_grt.png``), placed slack +0.602 ns. Its
detailed route finished with 0 violations. It was kept. Its clock tree then showed the ``dfe_clk`` and ``dec_clk``
trunks stopped at their 40-buffer limit 0.41 and 0.60 ns ahead of the
``core_clk`` registers' mean. The cause, found on the routed trial, was that
the tree builder and the repair after the trunks had cloned the clock muxes
(two ``dfe_clk`` clones, up to five ``dec_clk`` clones), so that most of those
clocks' registers hung on clones and never saw the trunk, while the trunk
kept growing for a mean that barely moved. Closure from there, with the
clones merged back before the trunks are built, is in record 015.

Not judged here: the port budgets of the interface specification other than
through the placed slack (the sign-off runs of record 015 judge them), and
trial 2's placed slack, which was not taken once its global route had failed.
