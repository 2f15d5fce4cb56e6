002 nolana_ulrx: first placement
================================

The top's placement on the partition's abstract, with the flow of c2802ea, met
its functional paths (WNS +0.422 ns) but missed by -0.101 ns at the slow corner,
with a TNS of -0.374 ns. The misses were ``scan_en`` from the top's port to the
partitions' ``scan_en`` pins, through the buffers that repair had put on it as
on any net of large fan-out. The top's own cells took 16,201 instances and
299,271 um2, and its SRAMs 301,300 um2, 43.5% of the core less the partitions.

The trial global route of the same placement overflowed by 34,054 tracks, with
615% at the worst gcell. The regions of the top's module groups kept out all the
logic that synthesis leaves unnamed, so the glue between the groups crowded
into the gaps between regions.

Both led to changes of their own: the ``scan_en`` trunk (run 004) and regions
that take their unnamed logic (run 003).

::

  cells 16201, 299271 um2, srams 301300 um2
  utilization 43.5% of the core less the partitions (1381564 um2)
  wns -0.101 ns
  tns -0.374 ns
  functional wns 0.422 ns

====================================  ==================  ============================  ============
figure                                this run (c2802ea)  after                         run
====================================  ==================  ============================  ============
WNS at the slow corner (ns)           -0.101              +0.130 at u_carrierN/scan_en  004, 11311fe
trial global route overflow (tracks)  34,054              3,653                         003, 308cab9
worst gcell                           615%                114% at most                  003, 41ee8f0
====================================  ==================  ============================  ============

The global-route report of this run was not kept, so its figures are given
without an excerpt. The placement log was written just after c2802ea; the
commit is taken from its time. Hold was not reported.
