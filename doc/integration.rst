Bearing-MOCO integration notes
==============================

Bearing-MOCO is delivered as one hard block, ``moco``, that holds four copies
of the hardened lane ``moco_lane``. These notes are for the chip team that
places the block. Function, ports and registers are in *Bearing-MOCO
specification* and *Bearing-MOCO interface*.

Views
-----

``make top-views``, ``make eco`` and ``make lane-views`` write the hand-off
views from a clean checkout. Nothing built is committed. The top's GDS and
LEF are those of the IR ECO, which adds TopMetal2 straps to the routed top
and changes nothing below them, so the top's netlist, parasitics and Liberty
views are those of the routed top.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - lane
   * - GDS
     - ``build/moco_eco/6_final.gds`` (lanes and SRAMs merged)
     - ``build/moco_lane/6_final.gds``
   * - LEF
     - ``build/moco_eco/views/moco.lef``
     - ``build/moco_lane/abstract/moco_lane.lef``
   * - Liberty
     - ``build/moco/views/moco_CORNER.lib``
     - ``build/moco_lane/abstract/moco_lane_CORNER.lib``
   * - netlist
     - ``build/moco/views/moco.v``
     - ``build/moco_lane/6_final.v``
   * - SPEF
     - ``build/moco/views/moco.spef``
     - ``build/moco_lane/6_final.spef``
   * - SDC, netlist
     - ``build/moco/views/moco.sdc``, ``moco_shift.sdc``, ``moco_bist.sdc``
     - ``build/moco_lane/6_final.sdc``, ``6_final_shift.sdc``,
       ``6_final_bist.sdc``
   * - SDC, Liberty view
     -
     - ``build/moco_lane/abstract/moco_lane.sdc``

CORNER is slow, typ or fast.

Every SDC stands alone. The static timer writes each one from the routed
level, with its netlist and slow-corner parasitics, by ``write_sdc``, so it
holds SDC commands only, with port delays as values and clock references as
names of the netlist. The files without a mode in their name hold the
``func`` mode, and the ``_shift`` and ``_bist`` files the scan shift and
BIST modes. A netlist SDC counts its port budgets from the clock arrival at
the register clock pin nearest the mean arrival of the tree at the slow
corner (``-reference_pin``), as the sign-off constraints do. Sign-off picks
that pin again at each corner, so at the typical and fast corners its pin
can be another register near the mean arrival there. The lane abstract's SDC is in ``func`` mode and
goes with the lane's Liberty view. It counts the budgets from the clock edge
at the pin, since the view holds the tree in its clock arcs, and it names no
current design, so that it can be read under any top. No SDC has driving
cells, as no Liberty view has. The constraints that sign-off reads drive
every input with ``sg13g2_buf_4``.

Each Liberty view is written in a session that loads only its own corner,
from an SDC without driving cells, so that the fast view carries the fast
clock-to-output times. Each view reads the extracted parasitics at its
corner's wire capacitance, as sign-off does: 12% over nominal at the slow
corner, 12% under at the fast one, and nominal at the typical one.

``make views-check`` reads the LEF and Liberty views of both levels back
against the routed levels. It checks the macro size and the pins, and times
each corner's Liberty view in a wrapper against the routed level at the same
corner, port by port, within 10 ps. The top's ``rst_n`` bound is a
``set_max_delay`` in the SDC, which the Liberty view holds as a recovery
check against ``clk`` instead.

The same target reads every SDC in a session that loads nothing but the
views that the SDC goes with: the level's netlist with the slow Liberty of
the kit and of the macros below it, or the lane's slow Liberty view. It fails
on any command other than an SDC command (a sourced file, a variable), on an
object name that the views lack, and on any warning or error while the timer
reads the file. The IR ECO leaves the netlist as it was, so the top's SDCs
serve it too.

Outline and pins
----------------

- The die is 3,575.04 x 2,683.80 um (4:3). The lanes are 1,588.8 x
  1,013.04 um each, placed 2 x 2 in the south with the east pair mirrored.
- The outline is fixed. It was frozen with the RTL, and the floorplan
  scripts hold the die and core of both levels as numbers, so a new
  synthesis does not move the lanes, the pins or the supply taps. When the
  design no longer fits it (the lane's cells outside 52% +- 3 points of its
  placeable area, or a lane of another size at the top), the floorplan
  stops with the figures instead of moving the outline.

  =====================  ==================================  ==============
  item                   size and origin (um)                area
  =====================  ==================================  ==============
  top die                3,575.04 x 2,683.80 at (0, 0)       9.595 mm2
  lane die               1,588.80 x 1,013.04                 1.610 mm2
  lane core              1,579.20 x 997.92 at (4.80, 7.56)
  ``u_lane0``            at (178.56, 1,111.32), R0
  ``u_lane1``            at (1,807.20, 1,111.32), MY
  ``u_lane2``            at (178.56, 60.48), R0
  ``u_lane3``            at (1,807.20, 60.48), MY
  =====================  ==================================  ==============

- The keep-out for the chip's process and temperature monitor is
  x 2,300 to 2,700 um against the north edge, 400 um deep. The block puts no
  cell and no shape on any layer from Metal1 to TopMetal2 inside it, so the
  chip's TopMetal2 can cross it from the north.
- Stream inputs, ``clk`` and ``rst_n`` are on the west edge in the north
  band, ``m_axis_out_*`` on the east edge in the band, and AHB-Lite,
  ``hclk``, ``hresetn``, test and BIST pins on the south edge. The scan
  pins of the lane chains stand below their lane columns, bits 3, 4, 7 and
  8 between x = 177 and 306 um and bits 5, 6, 9 and 10 between x = 3,254
  and 3,397 um.
- Signals are routed on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the
  power grid only.

Power
-----

The chip grid lands on six TopMetal2 taps per rail, three on the north edge
and three on the south, at W/6, W/2 and 5W/6 of the die on the outermost
straps. These are the points that sign-off takes as supplies in the IR drop
run, and they are fixed with the outline. The drop limit of 2% per rail at
1.25 times virus power is shared out as 1.0% for the top and 0.6% for a lane,
since the drops of the two levels add.

====  =====================================  =====================================
rail  south taps (x, y in um)                north taps (x, y in um)
====  =====================================  =====================================
VDD   595.84, 1,787.52, 2,979.20 at 40.12    the same x at 2,640.12
VSS   595.84, 1,787.52, 2,979.20 at 20.12    the same x at 2,620.12
====  =====================================  =====================================

Clocks and resets
-----------------

- ``clk`` (100 MHz) and ``hclk`` (50 MHz) are asynchronous. Every crossing is
  a two-flop synchronizer or data held stable under a four-phase handshake.
  The SDC bounds each crossing by ``set_max_delay`` of 10 ns with no hold
  check.
- ``rst_n`` and ``hresetn`` are asserted asynchronously and released through
  synchronizers. ``hresetn`` must be released synchronously to ``hclk``, as
  AHB requires, and ``rst_n`` must stay low for at least four ``hclk``
  periods.
- ``bist_en`` may change only while ``rst_n`` is low. ``test_mode`` is
  static in a test session.

Test
----

There are eleven scan chains on ``scan_in[10:0]`` and ``scan_out[10:0]``:
bits 0 and 1 on ``clk`` at the top, bit 2 on ``hclk`` at the top, and two
chains in each lane (bits 3 and 4 in ``u_lane0`` up to 9 and 10 in
``u_lane3``). Scan shift runs at 25 MHz with ``scan_en`` and ``test_mode``
high. ``rst_n`` and ``hresetn`` stay high while the chains shift, because
in ``test_mode`` both bypass their synchronizers and a reset would clear the
chains. The memory test is started by a reset with ``bist_en`` high and takes
about 10,240 cycles of ``clk``. ``bist_done`` and ``bist_fail`` hold the
result until the next reset.

Fill
----

The block carries filler cells but no Activ, poly or metal fill, so the
kit's density rules are left to the chip's fill step, which must cover the
block too. Without fill the kit's density deck reads these global densities
on the lane's GDS and on the top's after the IR ECO (``release_14``), against
minima of 35% (25% on the top metals):

=========  =====  =====
layer      lane   top
=========  =====  =====
Activ      32.2%  30.8%
Metal1     32.6%  27.8%
Metal2     27.9%  20.7%
Metal3     32.3%  24.6%
Metal4     34.1%  25.5%
Metal5     11.9%  10.6%
TopMetal1  24.5%  23.1%
TopMetal2  0%     38.2%
=========  =====  =====

The top also misses the coverage that the deck asks for in every 800 um
window on Metal1 to Metal5 and on Activ, and the lane on Metal2 and
Metal5. The lane's TopMetal2 comes from the top's grid.
