003 nolana_ulrx: congestion
===========================

The first placement of the top (run 002) left a trial global route far over
capacity. The regions of the module groups kept out the logic that synthesis
leaves unnamed, so that logic piled up between the regions, and the top's
capture registers of the partition ports (``port_*``) sat in the logic columns,
away from the partition pins that they serve.

308cab9 puts into each region the unnamed logic that only its members read, and
sizes the region from that: the overflow fell from 29,508 to 3,653 tracks, and
the functional slack rose from 0.61 to 1.58 ns. 41ee8f0 fences the port capture
registers with the spine centre by their pins: 3,653 to 219 tracks, none above
114%. At 0dc06e8, after the partition's block length of 8 (83df048) changed the
partition, the overflow was 505 tracks, all of them with free tracks beside.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          244738         33323           13.62%             0 /  4 / 147
  Metal4          244050         43076           17.65%             0 /  4 / 310
  Total          1085737        186240           17.15%             8 /  8 / 505

=======================================  ==============  =================  ============
run                                      commit          overflow (tracks)  worst gcell
=======================================  ==============  =================  ============
before the region change                 before 308cab9  29,508             not recorded
regions take their unnamed logic         308cab9         3,653              not recorded
port registers fenced by the spine       41ee8f0         219                114%
block length 8, trunk buffers spaced     0dc06e8         505                122%
clock gating in the partition (run 005)  770fdb2         34                 97%
=======================================  ==============  =================  ============

The records do not show what took the overflow from run 002's 34,054 to the
29,508 from which 308cab9 starts. Only the 505 and 34 figures have their reports
at hand. Detailed routing has not been tried at the top.
