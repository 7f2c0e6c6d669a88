Top placement, first run
========================

This is the first placement of ``moco`` through ``flow/top.mk``, with the
four lanes as the lane flow's abstract (1,588.8 x 1,050.84 um) and the
kernel memory from the kit. It ran twice. The second run added placement
regions for the Farrow, the rotator and the merge, and is the one kept.

.. image:: top_place_1.png

Inputs
------

- RTL: every file under ``rtl/`` as it stood in the working tree, with the
  regrid modules not yet committed.
- Synthesis: the team's synthesis script with the lane read as a black box
  and its slow Liberty and LEF added. The script in the repository cannot do
  this yet, so the netlist was made by hand and the flow was started from it
  (``make -o build/moco/1_synth.v``). It has 37,708 cells, 5,585 of them
  registers, and synthesis estimated 5 ps of spare time at 10 ns.
- Lane views: ``build/moco_lane/abstract`` from the lane flow's placement.

Floorplan
---------

The lanes are 50 um taller than planned, so a die of 4:3 set by their width
(3,417.6 um wide) leaves a north band of about 365 um, too low for the 400 um
keep-out and the 155 um corridor under it. The script therefore sizes the die
from the band instead and lets the side strips widen.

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

=====================  ======================  ======================
figure                 run 1                   run 2
=====================  ======================  ======================
setup WNS              +0.65 ns                +0.66 ns
setup TNS              0                       0
hold WNS, ideal clock  -0.09 ns                -0.42 ns
standard cells         44,026                  44,295
cell area              not recorded            0.705 mm2
buffers                not recorded            8,193
scan chain lengths     2,743, 2,744 and 98     2,743, 2,744 and 98
floorplan check        pass                    pass
early sign-off         partial, 4 passed       partial, 4 passed
=====================  ======================  ======================

Worst paths of run 2::

    s_axis_sample_tvalid -> u_front/u_framer/s_tready            0.66   slack (MET)
    u_regrid/u_fetch/issue_tap[0] -> u_regrid/u_fetch/step1_distance[31]   0.78   slack (MET)
    s_axis_sample_tvalid -> u_front/u_framer/fill_go              0.81   slack (MET)

In run 1 all of the top's logic gathered in the western half of the north
band, the merge included, and nothing stood east of the keep-out. That met
timing but not the plan, which puts the Farrow and rotator west of the
keep-out and the merge and output pins east of it. Run 2 holds those modules
in two inclusive regions of the band. Setup is unchanged. The merge now sits
beside the output pins, and lanes 0 and 2 reach it through the boundary
registers. The ideal-clock hold figure is for the tree to settle.

Run times on 8 threads: synthesis 1 min 44 s; floorplan, scan swap and grid
about 2 s each; placement 30 s, of which global placement took 17.5 s,
design repair 2.7 s and timing repair 6.8 s. No slew, capacitance or fanout
limit is broken after repair.

The early sign-off run (``make top-early``) on the placed DEF passed lock,
sdc (33 items), constrained (26) and exceptions (3) in all three modes.

Open
----

- The synthesis script has to read the lane as a black box with its views
  before ``make top`` can run from the RTL.
- The kernel memory's grid and the top's grid are in the database, but no
  drop was computed.
- Hold, clock tree, routing and the power sources of the sign-off
  configuration are later stages.
