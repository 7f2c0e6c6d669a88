Top placement, first runs
=========================

This is the first placement of ``moco`` through ``flow/top.mk``, with the
four lanes as the lane flow's abstract (1,588.8 x 1,050.84 um) and the
kernel memory from the kit. It took three runs. The last one, on the RTL of
commit 2afa9e5, is the one kept.

.. image:: top_place_1.png

Inputs
------

- RTL: runs 1 and 2 used the working tree before the regrid modules were
  committed, run 3 the committed RTL of 2afa9e5.
- Synthesis: the team's synthesis script with the lane read as a black box
  and its slow Liberty and LEF added, and the kernel memory's Liberty. The
  script in the repository cannot do this yet, so the netlist was made by
  hand and the flow was started from it (``make -o build/moco/1_synth.v``).
  For run 3 it has 37,443 cells, 5,586 of them registers, and synthesis
  estimated 30 ps of spare time at 10 ns.
- Lane views: ``build/moco_lane/abstract`` from the lane flow's placement.

Floorplan
---------

The lanes are 50 um taller than planned, so a die of 4:3 set by their width
(3,417.6 um wide) leaves a north band of about 365 um, too low for the
400 um keep-out and the 155 um corridor under it. The script therefore sizes
the die from the band instead and lets the side strips widen.

=======================  =================================
item                     value
=======================  =================================
die                      3,675.84 x 2,759.40 um (10.14 mm2)
north band               559.40 um above the upper lanes
side strips              228.96 um
south strip              60.48 um
channels between lanes   39.84 um (east to west), 37.80 um (north to south)
keep-out                 x 2,300 to 2,700 um, y 2,359.40 to 2,759.40 um
=======================  =================================

Results
-------

Timing is at the slow corner with ideal clocks and placement parasitics.
Paths inside the lanes are left out, since the lanes are timed by their
Liberty view.

=======================  ==============  ==============  ==============
figure                   run 1           run 2           run 3
=======================  ==============  ==============  ==============
setup WNS                +0.65 ns        +0.66 ns        +0.75 ns
setup TNS                0               0               0
hold WNS, ideal clock    -0.09 ns        -0.42 ns        -0.39 ns
standard cells           44,026          44,295          43,346
cell area                not recorded    0.705 mm2       0.696 mm2
buffers                  not recorded    8,193           7,403
slew, cap, fanout        0               0               0
floorplan check          pass            pass            pass
global route trial       not run         not run         no overflow
=======================  ==============  ==============  ==============

Worst paths of run 3::

    s_axis_sample_tvalid -> u_front/u_framer/s_tready                0.75   slack (MET)
    s_axis_sample_tvalid -> u_front/u_framer/fill_go                 0.89   slack (MET)
    u_front/u_generator/delay[192] -> u_front/u_generator/delay[191] 1.11   slack (MET)

The chains hold 2,744, 2,744 and 98 flops (``scan_in[0]`` and ``[1]`` on
``clk``, ``[2]`` on ``hclk``).

What changed between the runs
-----------------------------

- Run 1 gathered all of the top's logic in the western half of the north
  band, the merge included. Run 2 holds the Farrow and rotator west of the
  keep-out and the merge with its output buffer east of it, as planned, in
  two inclusive regions. Setup did not move.
- Placed as in run 2 but from the committed RTL, the design failed a global
  route trial: 343 nets had to leave the channel between lanes 0 and 2,
  where the placer had put cells, across 212 tracks. Hard blockages over the channels cured that but
  left 38 slew violations on nets that cross the die, whose buffers could
  not stand in the channels. Run 3 uses soft blockages, which keep the
  placer out and let repair buffer there.
- Design repair first skipped ``scan_en``, ``test_mode`` and ``bist_en``,
  which are held by case analysis, and now buffers them too.
- A second design repair after timing repair undid the timing repair and
  gave -3.45 ns on ``scan_in[1]`` to the first flop of its chain, which is
  timed against 5 ns of input delay in the functional mode. Each chain now
  starts at the end nearer its scan input pin, and design repair runs once.

The global route trial (Metal2 to Metal5, adjustments 0.65, 0.5, 0.15 and
0.15) left 70 gcell edges 74 tracks over the adjusted capacity, all with free
tracks, and read setup at +0.51 ns.

Run times of run 3 on 8 threads: synthesis 1 min 39 s; floorplan, scan swap
and grid about 2 s each; placement 25 s, of which global placement took
6.8 s and timing repair 3.6 s. The early sign-off run (``make top-early``)
on the placed DEF passed lock, sdc (33 items), constrained (26) and
exceptions (3) in all three modes.

Open
----

- The synthesis script has to read the lane as a black box with its views,
  and the kernel memory's Liberty, before ``make top`` can run from the RTL.
- No drop was computed on the grid.
- Hold, clock tree, routing and the crossings list of the sign-off
  configuration are later stages.
