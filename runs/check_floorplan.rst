Floorplan and scan check
========================

``scripts/check_floorplan.tcl`` holds a placed lane or top, and the flow's
signal layer setting, to the floorplan and scan targets of the
specification. It reads the DEF in OpenROAD and prints one line a check, then
exits 1 if any failed. We ran it on a trial placement of the top, on the lane
flow's first placement, and on three copies of the top made bad on purpose.

Inputs
------

- Top: a trial run of ``flow/top.mk`` on the RTL of the working tree (top and
  regrid, before regrid landed) with a trial abstract of the lane
  (1,588.8 x 994.1 um). The die came out at 3,524.64 x 2,646.00 um.
- Lane: ``build/moco_lane/3_place.def`` from the lane flow
  (1,588.8 x 1,054.6 um).
- Bad copies of the top, written from the trial DEF with OpenROAD: one flop
  moved into the keep-out, a signal wire drawn on TopMetal1 inside the
  keep-out, and the upper east lane turned from MY to R0. None of them is
  kept as a test case.

Results
-------

======================  ======  ==========================================================
input                   result  failing lines
======================  ======  ==========================================================
top, trial placement    pass    none (21 checks)
top, flop in keep-out   fail    ``keep-out empty (1 objects, such as cell _0767_)``
top, wire in keep-out   fail    ``signal wires at or below Metal5 (1 nets above, 1 shapes read)``
                                and ``keep-out empty (1 objects, such as wire of clk on TopMetal1)``
top, east lane at R0    fail    ``west lanes R0, east lanes MY``, and the lane's outline
                                moved with it, so ``lanes stand 2 x 2`` and the channel check
lane, first placement   fail    ``lane utilization 48.5% (0.246 mm2 of cells in 0.507 mm2),
                                target 52% +- 3`` and ``signal pins on the west edge beside the
                                strip (3 misplaced: scan_en scan_in[0] scan_in[1])``
lane of ``release_2``   fail    ``chain scan_in[0] stitched by location, mean step 470.5 um
                                (at most 60)`` and the same for ``scan_in[1]`` at 404.7 um
======================  ======  ==========================================================

Each bad copy failed on the check that it was made for, and the clean top
passed. On the top the chains came out as 2,868, 2,868 and 98 flops
(``scan_in[0]`` and ``[1]`` on ``clk``, ``[2]`` on ``hclk``), and the lanes'
eight chains reach ``scan_in[3..10]`` and ``scan_out[3..10]``.

The lane's two failures are real. Its utilization is read before the clock
tree and timing repair, which the specification counts, so it will rise at
the later stages; the tolerance of 3 points is what the check allows at
every stage. The three scan pins stand outside the height of the standard-cell
strip.

The scan step check came later, with ``lane_route_3``. It measures the
distance between neighbours along each chain and fails on a mean above
60 um. The routed lane of ``release_2`` is a real bad input: its chains
were ordered by height alone. The restitched lane reads 23.2 and 22.2 um,
and the top of ``release_2`` 37.2, 43.5 and 44.3 um.

Not covered
-----------

- The signal wire checks read no shapes on a placed DEF. They were exercised
  only by the drawn wire above, and will judge real wires once the top and
  the lane are routed.
- The utilization check applies to the lane only. The top is not dense by
  design.
