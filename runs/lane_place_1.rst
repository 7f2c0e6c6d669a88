Lane placement 1
================

This is the first placement of the lane RTL at full size, with TAPS = 8, from
``make lane-place`` (synthesis, floorplan, scan flop swap, power grid, global
placement, chain stitching, design repair and legalization). Timing is at the
slow corner with ideal clocks, 5% derates and 0.3 ns of setup uncertainty,
from the flow view of ``constraints/moco_lane.sdc``, in which ``test_mode``,
``scan_en`` and ``bist_en`` are free.

.. image:: lane_place_1.png

Synthesis
---------

Synthesis gave 14,707 cells, 1,672 of them registers, in 208,127 um2 of
standard cells (1,263,912 um2 with the four banks). Of these, 622 are buffers,
so 14,085 cells are logic and flops. The multipliers are most of the lane, as
planned.

=====================  =========  =====  ==========
module                 instances  cells  area (um2)
=====================  =========  =====  ==========
lane_multiplier        8          7,985  93,509
lane_tap_sum           1          3,351  39,469
lane_weights           1          611    16,220
lane_output_queue      1          590    13,235
lane_ring              1          470    7,687
mbist_march            1          412    5,373
sram_1024x64           4          400    14,304
lane_write_buffer      1          279    6,648
lane_round             1          268    3,813
moco_lane (own cells)  1          204    5,069
lane_read_sequencer    1          103    2,135
clock_gate             7          12     263
=====================  =========  =====  ==========

The wrapper figures leave out the macros. Each module's count is of its own
cells, without those of the modules below it.

Outline
-------

The floorplan script sizes the strip from the synthesized area, with every
flop counted as its scan twin (232,479 um2), an allowance for repair, clock
tree and hold buffers, and 52% utilization. The banks fix the width at
2 x 784.48 um plus a 10 um gap.

What failed first
-----------------

The first placement of this RTL used an allowance of 15% and failed the
floorplan check on two counts::

  FAIL  lane utilization 48.5% (0.246 mm2 of cells in 0.507 mm2), target 52% +- 3
  FAIL  signal pins on the west edge beside the strip (3 misplaced: scan_en {scan_in[0]} {scan_in[1]})

Placement repair had added 6% to the synthesized area (232,479 to
246,114 um2). The tree and the hold buffers in front of the banks' data and
address pins come on top of that, about 7% more, so we took the allowance down
to 13%. The lane then lands at about 49% now and 52% to 53% after the tree.
The three pins stood in the lower halo band, which the check does not count as
beside the strip. The pin region now starts and ends one row and two tracks
inside the strip's first and last rows.

====================================  ==============  ==============
figure                                before          after
====================================  ==============  ==============
core (um)                             1579.20 x       1579.20 x
                                      1039.50         1035.72
die (um)                              1588.80 x       1588.80 x
                                      1054.62         1050.84
strip height between halos (um)       326.6           322.8
placeable area, flow's count (um2)    515,897         509,927
placed cells                          16,738          16,646
placed cell area (um2)                246,114         245,971
utilization, flow's count             47.7%           48.3%
utilization, floorplan check          48.5%           49.1%
WNS, setup, slow corner (ns)          +0.22           +0.27
TNS (ns)                              0               0
worst hold, slow corner (ns)          -0.52           -0.55
slew, capacitance, fanout misses      0               0
floorplan check                       2 failures      passed
====================================  ==============  ==============

Timing
------

Setup is met by 0.27 ns. The longest paths are the accumulators of the tap
sum, from the pair select register through the adder tree::

  0.27  9.03  u_tap_sum/stage2_half -> u_tap_sum/acc_q[0][34]   49 gates
  0.28  9.05  u_tap_sum/stage2_half -> u_tap_sum/acc_q[1][34]   49 gates
  0.28  9.04  u_tap_sum/stage2_half -> u_tap_sum/acc_i[0][34]   54 gates
  0.32  9.03  u_read_sequencer/step[0] -> u_tap_sum/g_tap[0].u_multiplier_q/high_product[22]   40 gates
  0.33  9.02  u_tap_sum/g_tap[2].u_multiplier_q/low_product[0] -> u_tap_sum/half_q[33]   44 gates

(slack and arrival in ns). ``stage2_half`` drives six loads from a scan flop
with a 0.55 ns slew before the first gate. These paths have little margin for
the tree and for extraction, so they are the first to watch after clock tree
synthesis.

Hold misses by up to 0.55 ns at the slow corner, on the data and address
pins of the banks, which need 0.86 ns and more there. Hold is repaired after the tree,
with a margin for the banks, and is not judged here.

Scan and views
--------------

All 1,672 flops are scan flops. Chain 0 and chain 1 each hold 836 flops, and
a trace from each ``scan_in`` through buffers reaches its ``scan_out``. Early
sign-off on ``3_place.def`` passed lock, sdc (32 items), constrained (26) and
exceptions (3), with ``placement`` not applicable on this kit. The LEF view
and the slow, typical and fast Liberty views were written from this placement,
one corner a session. They carry ideal clocks, so their clock-to-output times
do not yet include the lane's tree.

Run times on 8 threads: synthesis 65 s, floorplan, scan swap and grid about
1 s each, placement 5 s, each view 2 s, early sign-off 22 s.

Not checked
-----------

- The lane's bench run (the top's bench on lane 0) builds but fails
  ``+test=workload`` with no lines out, because the top's regrid and merge are
  not in yet.
- No clock tree, routing, extraction, IR drop or fast-corner timing has run.
- Utilization after the tree is an estimate until the tree and hold repair
  have run.
