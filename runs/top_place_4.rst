Top placement 4
===============

These trials laid out the top of the look-ahead throttle's RTL (``d4ce3f6``),
whose front end is about 2,860 cells larger than release_15's, to find a
placement that routes before the release run. The lane is release_15's, built
again from the same files. Every trial ran the flow from placement to global
routing, or to the end where it routed.

With release_15's placement script the design placed at +0.03 ns and failed
global routing at the top of the east strip::

    [WARNING GRT-1285] 916 nets must cross the edge of the area from (180.0, 0.0) to (3575.0, 2116.8) um,
    but at these settings the router counts 621 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Routability-driven placement had put about 6,000 cells of the regrid
controller into the side strips (4,775 west, 1,309 east: the slot table,
the weight fetch and scale, the window and ring hold), as the release_14
script had done before (top placement 3). The strips are the only corridors
between the lanes' pins and the band, because the lanes take Metal1 to
Metal5, so every net of a cell placed there crosses into them.

Holding the controller in a region showed how detailed placement treats
regions here. It keeps every cell that belongs to no group out of a region,
and it keeps the buffers that repair adds on a group's nets inside that
group's region. A region over the whole band failed detailed placement on
19,563 cells, and one over the west band pushed the front end's framing,
header and generator logic into the strips instead. With the controller in
the east band beside the merge, the weights to the west lanes got their last
buffer at the region's edge and then a bare wire of about 3.5 mm, at
-0.91 ns::

    2    0.55    1.52    1.35    4.76 ^ rebuffer2236/X (sg13g2_buf_2)
    1    0.73    0.69    2.32    7.08 ^ rebuffer2230/X (sg13g2_buf_4)
                 4.86    2.54    9.62 ^ u_port2/weight_data[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)

The kept script holds the regrid controller with the merge in the east band,
where the band had used 13% of its area, and leaves the kernel memory's port
free beside the memory. The two large band regions (the Farrow and rotator,
and the merge with the controller) guide global placement only and are
removed before repair, so repair buffers the long nets to the lanes along
their whole length. The lane port, AHB-Lite slave and reset regions stay.
After placement the strips hold only the lane ports, the AHB-Lite slave and
buffers.

=================================================  ==========  =================  ===============  ===============
trial                                              placement   global routing     setup, routed    hold, routed
                                                   WNS (ns)    overflow           func_slow (ns)   func_fast (ns)
=================================================  ==========  =================  ===============  ===============
release_15 script                                  +0.03       14,431, failed     not reached      not reached
controller region over the whole band              failed      not reached        not reached      not reached
                                                   (DPL-0036)
controller region over the west band               -6.76       failed             not reached      not reached
side strips held to a fifth in global placement    -2.91       23,942, failed     not reached      not reached
controller region in the west band's lowest 260 um +0.49       52,342, failed     not reached      not reached
front end in the west band, controller in the      -13.80      not run            not reached      not reached
east band
controller with the merge in the east band         -0.91       not run            not reached      not reached
same, band regions for global placement only       +0.96       4,199, passed      +0.846           +0.080
(kept)
=================================================  ==========  =================  ===============  ===============

The kept trial routed with no DRC or antenna marker in the flow's own
checks, and the floorplan check of the placed top passed, with chains of
3,036, 3,036 and 100 flops at mean steps of 41.5, 42.7 and 48.1 um. It has
56,320 placed cells without fill and decap. Flat timing of the flow's own
netlists at the slow corner still finds the write bus late into the lanes:
6.09, 6.18 and 7.16 ns into ``u_lane0``, ``u_lane2`` and ``u_lane3`` against
the top's 6 ns share, with every path met.

What failed or went unchecked
-----------------------------

- Three trials with the side strips limited or the controller in the west
  band were stopped at global routing, and two with regions kept through
  repair at placement. They are not kept.
- Setup and hold above are the flow's own figures. Sign-off figures come
  from the release run.
