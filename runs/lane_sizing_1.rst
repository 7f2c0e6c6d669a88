Lane sizing 1
=============

This run counts the lane's cells, module by module, at every kernel length
that the package allows. The first synthesis kept the totals at TAPS = 6,
10 and 12 (*Bearing-MOCO specification*, Sizing parameter) and the module
counts at TAPS = 8 only (``lane_place_1``), so we synthesized the lane again
at 6, 8, 10 and 12 with ``make lane-sizing``. The RTL is the one signed off
in ``release_10``, and the synthesis script and constraints are the flow's
own. A define sets TAPS for each netlist, as in the bench at other lengths.
At TAPS = 6 the netlist is identical to the flow's ``1_synth.v``.

Cells by module
---------------

Each entry gives instances, cells and standard-cell area in um2, summed
over the instances of the module. The ``sram_1024x64`` row leaves out the
four banks (1,055,785 um2), and the totals count them as four cells, as
synthesis does.

===================  ======================  ======================  ======================  ======================
module               TAPS 6                  TAPS 8                  TAPS 10                 TAPS 12
===================  ======================  ======================  ======================  ======================
lane_multiplier      6 / 6,510 / 74,909      8 / 8,117 / 94,025      10 / 10,441 / 121,519   12 / 12,261 / 142,391
lane_tap_sum         1 / 2,709 / 37,045      1 / 3,226 / 38,938      1 / 4,498 / 59,588      1 / 5,035 / 65,420
lane_weights         1 / 373 / 11,248        1 / 611 / 16,110        1 / 681 / 19,241        1 / 916 / 24,175
lane_output_queue    1 / 591 / 13,203        1 / 601 / 13,152        1 / 605 / 13,150        1 / 601 / 13,158
lane_ring            1 / 456 / 7,497         1 / 456 / 7,504         1 / 461 / 7,603         1 / 456 / 7,585
mbist_march          1 / 410 / 5,415         1 / 415 / 5,493         1 / 417 / 5,470         1 / 398 / 5,348
sram_1024x64         4 / 400 / 14,305        4 / 399 / 14,299        4 / 400 / 14,305        4 / 399 / 14,299
lane_write_buffer    1 / 276 / 6,587         1 / 283 / 6,539         1 / 295 / 6,553         1 / 286 / 6,574
lane_round           1 / 260 / 3,802         1 / 262 / 3,749         1 / 270 / 3,854         1 / 280 / 3,869
moco_lane            1 / 173 / 4,835         1 / 180 / 4,868         1 / 193 / 5,002         1 / 188 / 4,966
lane_read_sequencer  1 / 101 / 2,248         1 / 105 / 2,264         1 / 103 / 2,248         1 / 106 / 2,264
clock_gate           17 / 28 / 648           18 / 30 / 664           24 / 38 / 880           26 / 42 / 947
total                12,291 cells            14,689 cells            18,406 cells            20,972 cells
registers            1,578                   1,676                   2,100                   2,262
===================  ======================  ======================  ======================  ======================

A multiplier is close to 1,000 cells at every length, and the tap sum's
adder tree and the weight registers grow with it. Everything else stays
near 2,700 cells. From 6 to 12 the lane grows by about 1,450 cells a tap.

Choice of TAPS
--------------

The routed lane of ``release_10`` at TAPS = 6 has 14,790 placed cells, 20%
more than its 12,291 synthesized ones, with clock tree, hold buffers in front
of the banks and repair. At the same growth the other lengths would place:

=====  ===========  ===============  ======================
TAPS   synthesized  placed           from 15,000
=====  ===========  ===============  ======================
6      12,291       14,790 (routed)  -210
8      14,689       about 17,700     about +2,700
10     18,406       about 22,100     about +7,100
12     20,972       about 25,200     about +10,200
=====  ===========  ===============  ======================

TAPS = 6 stays nearest the 15,000 placed cells of the estimate, which
confirms the choice made at the first synthesis. Only the lane was counted.
The top's own logic changes little with TAPS and was not synthesized at the
other lengths here, because its synthesis reads the lane's abstract views,
which exist for TAPS = 6 only.
