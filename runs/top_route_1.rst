Top route, first runs
=====================

This is the first run of ``moco`` from placement to GDS through the new stages
of ``flow/top.mk`` (clock tree, routing, fill, GDS merge and hand-off views),
and its first whole sign-off run. The lanes are the routed lane's views
(1,588.8 x 1,013.04 um), so the die came out at 3,575.04 x 2,683.80 um. Every
stage from the tree on times the three modes at the slow and the fast corner
in one session.

.. image:: top_route_1.png

Results
-------

Figures of the flow are read with the extracted SPEF and one set of RC rules,
those of sign-off with max RC at the slow corner and min RC at the fast one.

=========================  ============  ============
figure                     flow          sign-off
=========================  ============  ============
setup WNS, func slow       +0.671 ns     +0.582 ns
hold WNS, func fast        +0.056 ns     +0.079 ns
setup WNS, shift slow      +2.774 ns     met
setup WNS, bist slow       +0.816 ns     met
TNS, setup and hold        0             0
placed cells               47,323        47,316
cell area                  0.737 mm2     0.737 mm2
router DRC                 0             0
antenna violations         0             0
global route overflow      211 tracks    not judged
KLayout DRC, LVS           not run       pass
IR drop VDD, VSS           not run       0.91%, 1.075%
power, virus               not run       92.3 mW
=========================  ============  ============

The tree has 890 buffers on ``clk`` (latency 1.54 to 2.85 ns at the slow
corner, 0.34 ns of skew among the top's registers) and 16 on ``hclk``. The
lanes' clock pins are reached about 1.1 ns early, which matches the insertion
delay of their views. Hold repair added 191 buffers after the tree and 1,171
at global route, most of them into the kernel memory's pins. 515 antenna
diodes stand beside the lanes' pins. Synthesis to GDS took about 8 minutes on
8 threads, and the sign-off run 32 minutes.

Sign-off ended with::

    FAIL  ir           1 of 2 items passed, 1434 s
            fail drop/VSS: 1.0753 % (at most 1), 12.9 mV at rebuffer2374 (175.165, 823.827)
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL moco (not signed off): 28 passed; failed: ir, levels

What changed between the runs
-----------------------------

- Shift mode first failed by 6.30 ns and 1.82 ns on paths from ``rst_n``
  through the test bypass into ``hclk`` registers, under the 10 ns crossing
  bound behind 10 ns of input delay. Timing both test clocks as one domain
  cured that but missed hold by 1.95 ns on the bridge synchronizers, whose
  trees differ by 2 ns, and cost 1,563 hold buffers. The SDC now holds both
  resets inactive in shift mode, and the crossings keep their bound.
- The finish stage first timed the routed design with no parasitics and read
  -0.37 ns of hold on the kernel memory's data pins. With the SPEF read back
  it reads +0.08 ns.
- The structure check found two drivers on each of the eleven scan outputs.
  The tie buffers that synthesis put before the ports stayed behind when the
  chains took the ports, and their nets kept the ports' names. Placement now
  removes them.
- The GDS merge left the lane cell empty, and then placed the two mirrored
  lanes one lane width west, which LVS reported as four misplaced cells. The
  top's own merge script takes every macro from GDS and moves mirrored blocks
  back onto their DEF outlines.
- Global-route estimates read down to -3.4 ns of setup on the slow corner
  after incremental routing, where the extracted design reads +0.67 ns. The
  cause was not found.

Open
----

- VSS drops 1.075% in the west lane strip. Widening the TopMetal1 straps
  from 6 to 12 um stopped global routing with congestion (GRT-0232), so that
  grid was not kept. Extra straps in the side strips are the next attempt.
- The levels check needs a passing sign-off run of the lane on the current
  tree. The run used a copy of the lane's views, GDS and report taken from
  the lane flow at one time.
- The hand-off views were written but not read back by a second tool.
