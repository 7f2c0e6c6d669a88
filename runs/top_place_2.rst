Top placement 2
===============

These trials laid out the top of this release's intermediate RTL (lane with
its own last reads, new framer; commit ``1b90812``) up to global routing, to
judge whether the top still closes before the release run. They decided to
keep the top's placement as it was.

The first trial failed. Placement ended at -11.06 ns, the tree at
-1.37 ns, and global routing stopped with GRT-0116 (congestion 36,523
against 15,461 in release_12), crowded at the south end of the west
strip::

    [INFO LPN-0116] The worst path runs from u_regrid/u_scale/product_piece\[0\]$_DFF_PP0_/CLK to u_regrid/u_scale/accumulator\[33\]$_DFFE_PP0P_/D, with slack -17.726.
    [WARNING GRT-1285] 749 nets must cross the edge of the area from (0.0, 0.0) to (180.0, 1065.6) um ...
    [ERROR GRT-0116] Global routing finished with congestion.

The regrid controller has no placement region. In release_12 the placer put
it along the west and south strips, with the weight scaler compact in the
south strip. Here the scaler's cells spread from 45 to 1,104 um up the west
strip (10th to 90th percentile of y), so its multiply and accumulate paths
crossed a millimetre, and the strip's south end overflowed. The only
synthesized change at the top was the framer, about 400 cells, so the
placement of the controller is sensitive to small changes of the netlist.

We then held the controller, and with it the rest of the front end, in a
region in the north band west of the Farrow, as the plan places it:

=====================================================  ==========  ================  =================================
region                                                  placement   global routing    slack after global route repair
=====================================================  ==========  ================  =================================
regrid controller alone, band from the west edge        +0.14       61,810, failed    not reached
front end, regrid, core registers, from the west edge  -1.82       64,574, failed    not reached
front end and regrid, band from 300 um                 +0.40       13,172, passed    setup -2.89 ns, hold -1.29 ns
=====================================================  ==========  ================  =================================

Held alone, the controller pushed the header buffer and the delay
generators out into the west strip. Held with the front end against the
west edge, every bus between the band and the west strip crowded the corner
where the band meets the strip above the north-west lane, which has no
routing of its own. With the region starting 300 um from the edge, global
routing passed, but the clock tree of the crowded band left skew that hold
repair could not mend (1,295 hold endpoints after the tree, 8,908 hold
buffers tried), and setup repair lost 2.9 ns.

The final RTL (commit ``6fc49e9``, the lane's write give-way added) placed
without a region as release_12 did: placement +0.61 ns, tree +0.25 ns,
congestion 15,042 at global routing and -0.32 ns before repair there. The
flow was left without the region, and the release run laid out that RTL.
The sensitivity stays open in the README.
