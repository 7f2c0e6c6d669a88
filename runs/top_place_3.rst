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

We first limited the west, east and south strips to 20% of their area in
global placement, with soft blockages removed before detailed placement. That
kept the regrid controller in the band and routed with little congestion,
but the AHB-Lite slave then spread along 3 mm of the south strip and its scan
chain failed the floorplan check (mean step 75.9 um, at most 60). A region
for the slave, with or without the bridge, moved other logic into the south
strip or stretched the bridge's crossing, and placement read -3.6 to
-4.2 ns. A hard blockage with the same limit failed detailed placement of the
lane ports, and a soft one left in the database wrote a DEF statement that
the floorplan check's reader rejects.

The kept fix is routability-driven global placement, which inflates cells
where routing demand is high and so keeps the regrid controller out of the
strips without blockages, with two regions: the AHB-Lite slave in the south
strip within 700 um of ``hclk``, and the core reset synchronizer in a box
60 by 40 um beside ``rst_n``.

=====================================================  ==========  ==============  ==============  ==============  ===========
trial                                                   placement   congestion at   setup, routed   hold, routed    floorplan
                                                        WNS (ns)    global route    func_slow (ns)  func_fast (ns)  check
=====================================================  ==========  ==============  ==============  ==============  ===========
release_14 script, first RTL                            +0.51       15,188 passed   -0.001 (rst_n)  +0.095          pass
reset region                                            -1.12       13,940 failed,  not reached     not reached     not reached
                                                                    west strip
release_14 script, look-ahead RTL                       -0.39       35,860 failed,  not reached     not reached     not reached
                                                                    south strip
strips at 20%, reset region                             +0.44       2,868 passed    +0.275          +0.087          chain fails
strips at 20%, reset and slave regions                  -4.17       11,302 passed   +0.074          +0.079          pass
routability-driven, reset region                        +0.54       22,851 passed   +0.560          +0.077          chain fails
same, late select in the throttle (``bcf5098``), and    -4.48       5,207 passed    +0.662          +0.087          pass
the slave's region (kept)
=====================================================  ==========  ==============  ==============  ==============  ===========

With the kept script the regrid controller stands in the band west of the
Farrow, the slave between x 1,337 and 1,909 um in the south strip, and the
reset synchronizer's recovery has more than a nanosecond in hand. The worst
setup path of the earlier trials ran from ``s_axis_sample_tvalid`` through
the throttle to the framer's ready register. Its adders were first moved
ahead of the choice that the handshake drives (``1fa81d9``), and then the
whole limit was worked out for both entry counts with the handshake picking
one at the end (``bcf5098``).

What failed or went unchecked
-----------------------------

- These are the flow's own figures. Sign-off extracts and times again in
  the release run.
- Each trial ran once, at 8 threads. CI places the top at 4 threads and
  checks the placement only.
- The placement of this top stays sensitive to small changes: two trials of
  the same script with different RTL gave -0.39 and +0.44 ns at placement.
