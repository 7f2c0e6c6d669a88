Fixed floorplan 1
=================

Until this run the lane floorplan derived the lane's core height from the
synthesized cell area on every run, and the top floorplan derived its die
from the lane's LEF. A new synthesis would then have moved the lane, every
top coordinate and the six supply taps in ``signoff/moco.toml``, which chip
integration has been told are fixed. Commits ``7e45e18`` (lane) and
``565411e`` (top) write the frozen outline of the specification (*Frozen
outline*) into ``flow/lane/floorplan.tcl`` and ``flow/top/floorplan.tcl`` as
numbers, and make both floorplans stop when the design no longer fits it:

- The lane stops when the planned utilization, the script's own estimate
  (synthesized cell area with each flop as its scan twin, times 1.13, over
  the placeable area that it reckons in the frozen core, 450,234 um2), lies
  outside 52% +- 3 points, the bound of ``scripts/check_floorplan.tcl``. It
  also stops when two banks and their gap no longer round up to the frozen
  core width.
- The top stops when the lane's LEF is not 1,588.80 x 1,013.04 um, or when
  the north band and side strips that the lanes leave in the frozen die are
  not 557.72 and 178.56 um.

We ran the floorplan stage of both levels on the build of ``release_10``
(``build/`` held its routed results), with ``THREADS=4``.

Same layouts
------------

The signed-off ``2_1_floorplan.odb`` of both levels were copied aside first.
With the scripts as they were (commit ``36d20cd``) the two floorplans,
run again into a scratch folder, wrote odbs byte-identical to the copies.
With the new scripts, ``make THREADS=4 build/moco_lane/2_1_floorplan.odb``
and ``make THREADS=4 build/moco/2_1_floorplan.odb`` reran only the floorplan
stage of each level, since only the script's hash changed in its stamp:

=======  ================================  ====================================
level    odb (sha256, first 12)            DEF written from it by ``laypnr``
=======  ================================  ====================================
lane     ``ea145c988b7b``, old and new     identical (26,902 lines: die, 74
                                           rows, tracks, 4 banks, 126 pins,
                                           4 blockages)
top      ``721479bd9062``, old and new     identical (85,482 lines: die, 1,936
                                           rows, tracks, 4 lanes, kernel
                                           memory, 255 pins, 16 blockages)
=======  ================================  ====================================

The lane's ``reports/floorplan.txt`` is identical too (planned utilization
51.4%), and the top's log prints the same line, ``die 3575.04 x 2683.80 um,
north band 557.72 um, side strips 178.56 um``. Since each later stage's stamp
hashes the floorplan odb's content, and the odbs did not change, no later
stage reran and every later result of ``release_10`` stands as it was. No
stamp after the floorplan changed.

The lane has room for about 7% more planned cell area (55%) and 4.6% less
(49%) before it stops.

Stop when the design no longer fits
-----------------------------------

Lane: a scratch copy of ``build/moco_lane/1_synth.v``, outside the
repository, with 400 unconnected ``sg13g2_buf_16`` added to ``moco_lane``
(18,144 um2, about 9% more cell area), run through the floorplan script
with the command and settings of ``flow/lane.mk``.

With the script of ``36d20cd`` (before) it passed and grew the outline. Its
``floorplan.txt``::

    cell area, scan flops          222861 um2
    planned with tree, repair      251833 um2
    core                        1579.20 x 1020.60 um
    die                         1588.80 x 1035.72 um
    strip                        307.68 um high
    placeable area                 486050 um2
    planned utilization              51.8 %

With the new script (after) it exited with status 1 before the floorplan was
made, and wrote no odb and no report. Its log ends::

    Error: floorplan.tcl, 81 planned utilization 55.9% (cell area with scan flops 222861 um2, with tree and repair 251833 um2, in 450234 um2 placeable) is outside 52% +- 3 of the frozen lane core 1579.20 x 997.92 um at (4.80, 7.56), die 1588.80 x 1013.04 um

Top: a scratch copy of the lane's LEF with ``SIZE 1588.8 BY 1035.72``, the
height of the grown lane above, run with the top's netlist and the lane's
slow Liberty. Before, the top moved its die and side strips::

    die 3635.52 x 2729.16 um, north band 557.72 um, side strips 208.80 um

After, it exited with status 1 and wrote no odb::

    Error: floorplan.tcl, 36 the lane LEF is 1588.80 x 1035.72 um, not the frozen lane die 1588.80 x 1013.04 um of the top die 3575.04 x 2683.80 um

``laypnr`` writes the message to its log and standard output, which
``flow/lane.mk`` and ``flow/top.mk`` send to ``/dev/null``, so under make
only the failed recipe shows, and the message is in
``logs/2_1_floorplan.log``, as with the scripts' other errors.
