Top placement 3
===============

These trials laid out the top of this release's RTL (throttle on c = 1,
13-edge write path, lane output register) to judge whether it closes before
the release run. They changed the top's placement script twice: the strips
beside and below the lanes are held to a fifth of their area during global
placement, and the core reset synchronizer has a region beside ``rst_n``.

The first layout, with the throttle before its look-ahead and the placement
script of release_14, routed and ended at -0.001 ns, on the recovery of the
core reset synchronizer from ``rst_n``::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset/stages[1]$_DFF_PN0_
              (recovery check against rising-edge clock clk)
         0.00   slack (VIOLATED)

The synchronizer stood at (143, 113) um, in the south-west corner, pulled
there by its loads, while ``rst_n`` enters at (0, 2,147) um; release_14 had
it at (89, 692) um. A region 60 um wide and 40 um high beside the pin fixes
the path, but the placement that followed sent the regrid controller into
the west strip again and global routing failed there::

    [WARNING GRT-1285] 637 nets must cross the edge of the area from (0.0, 0.0) to (180.0, 1065.6) um,
    but at these settings the router counts 451 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Without the region, the RTL with the look-ahead failed global routing in
the south strip instead (590 nets across 349 tracks in front of
``u_lane2``). Free placement puts about 4,000 cells of the regrid controller
(slot table, weight fetch, window and ring hold) in the strips, which are the
only routing corridors between the lanes' pins and the band, because the
lanes take Metal1 to Metal5. In release_12 and release_14 the same placement
happened to route.

The fix limits the west, east and south strips to 20% of their area in
global placement, with soft blockages that steer global placement alone and
are removed before detailed placement. The lane ports keep their regions in
the strips, and the AHB-Lite slave and test logic stay in the south strip. A
hard blockage with the same limit failed detailed placement of the lane
ports, and a soft one left in the database wrote a DEF statement that the
floorplan check's reader rejects.

======================================  ==========  ==============  ===============  ===============
trial                                    placement   congestion at   setup, routed    hold, routed
                                         WNS (ns)    global route    func_slow (ns)   func_fast (ns)
======================================  ==========  ==============  ===============  ===============
release_14 script, first RTL            +0.51       15,188 passed   -0.001 (rst_n)   +0.095
reset region                            -1.12       13,940 failed,  not reached      not reached
                                                    west strip
release_14 script, look-ahead RTL       -0.39       35,860 failed,  not reached      not reached
                                                    south strip
strips at 20%, reset region (soft       -0.77       3,736 passed    -0.39 (input     +0.086
blockage kept)                                                      to tready)
same, look-ahead off the tready path    +0.33       2,694 passed    +0.191           +0.084
======================================  ==========  ==============  ===============  ===============

With the strips limited, the regrid controller stands in the band west of
the Farrow, as the plan places it, and the reset synchronizer's recovery has
+0.46 ns. The worst setup path is now from ``s_axis_sample_tvalid`` to the
framer's ready register through the throttle, which the look-ahead had
lengthened until its adders were moved ahead of the choice that the
handshake drives (commit ``1fa81d9``).

What failed or went unchecked
-----------------------------

- These are the flow's own figures. Sign-off extracts and times again in
  the release run.
- The trials ran the flow from synthesis to the final stage once each, at 8
  threads. No other density limit than 20% was tried.
