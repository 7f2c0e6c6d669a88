Release run 1: make signoff from a clean checkout
=================================================

``flat_timing_3`` left one miss: lane 0's last scan flop reached the port
``scan_out[4]`` 43 ps after the 5 ns output budget in ``func`` and ``bist``.
The wire from the lane's pin to the port was about 3.3 mm long. The lane's
scan pins sit on its west edge, but the top's scan output pins had been
placed in the middle of the south edge (x = 1,832 to 1,842 um), because at
the floorplan they are still tied low and the pin placer saw nothing to pull
them towards the lanes. The scan inputs, which feed the lanes from the start,
had already landed below the lane columns.

The fix is in the top's floorplan. Each lane chain's scan input and scan
output are now placed on the south edge within 150 um of their lane column's
pin edge, found from the netlist by the lane input that each scan input
feeds. The lane scan outputs then landed at x = 303 to 306 um and 3,255 to
3,258 um, within 130 um of the lane columns' pin edges at 178.56 and
3,396.00 um. No RTL, constraint or lane file changed.

.. image:: top_route_3.png

The run
-------

We cloned commit ``d02c033`` into an empty folder with an empty build
folder and ran ``make signoff SIGNOFF_FLAGS=--record``. It built the lane and
the top from RTL to GDS and their views, ran the three whole sign-offs, the
sustained-workload IR run on the ECO, flat timing in every mode at both
corners, the four-state and scan shift simulations, ``bench-faults``,
``bench-taps`` (then at TAPS 12 only) and the IR maps. It took 101 minutes
on 8 threads and every step passed::

    PASS  drc          3 of 3 items passed, 1001 s
    SIGNOFF PASS moco_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  lvs          11 of 11 items passed, 1665 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS moco: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  frozen       16 of 16 items passed, 673 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record
    pass  func  slow  setup_out_of_lane_ns   0.420 u_lane0/u_ring/g_bank[0].u_bank/dout[23]$_DFF_P_/Q -> scan_out[4]
    pass  func  slow  verdict                0 failed
    FOUR-STATE PASS: no control output unknown in 200 cycles after reset
    SCAN SHIFT PASS: 11 chains, 256 bits each after their length

The lane's and the top's routed DEFs are identical to those of the
stage-by-stage build of the same tree, so the flow repeats exactly at 8
threads.

Before and after
----------------

=============================  =========================  =========================
figure                         before (``e275e36``)       release run (``d02c033``)
=============================  =========================  =========================
flat setup, ``scan_out[4]``    -0.043 ns                  +0.420 ns
flat setup WNS, slow           -0.043 ns                  +0.080 ns
flat hold WNS, fast            +0.087 ns                  +0.087 ns
top setup WNS, slow            +0.246 ns                  +0.080 ns
top hold WNS, fast             +0.097 ns                  +0.088 ns
top scan shift setup           +2.13 ns                   +2.19 ns
top placed cells               48,156                     48,436
top cell area                  756,059 um2                758,642 um2
power, virus                   113.2 mW                   114.1 mW
IR drop, top                   0.861% VDD, 0.857% VSS     0.858% VDD, 0.861% VSS
IR drop, ECO, virus            0.745% VDD, 0.754% VSS     0.742% VDD, 0.757% VSS
IR drop, ECO, sustained        0.747% VDD, 0.758% VSS     0.745% VDD, 0.761% VSS
lane                           unchanged                  unchanged
=============================  =========================  =========================

The top's setup margin fell from 0.246 to 0.080 ns. The worst path is now a
dealer write-data bit from the north band to lane 2's port in the west strip,
about 2 mm through a string of ``sg13g2_buf_1`` repeaters that the flow's
wire-length repair inserted, with slews up to 1.17 ns. The flow's own
extraction read that path at +0.96 ns and sign-off's at +0.08 ns: sign-off
gives the longest of its nets about 12% more capacitance (186 against
165 fF), and the weak repeaters turn that into 1.2 ns more delay. The flow's
repair therefore saw no reason to improve it. The same path is the worst one
in flat timing. It is met, and we left it, since a change would need another
full release run.

Survivors at the top
--------------------

The top's draw left the same four survivors as before, each worked through
against the RTL and the specification:

- The kernel memory's ``read_done`` stuck at 1, and its condition stuck at
  1 (the control draw). The capture flops then load on every edge, and the
  kit's SRAM model holds its read data until the next read, so they load the
  value that a gated capture would have kept.
- Lane 2's ``round_valid`` with no reset. Its input is a registered valid
  that is itself reset, and every reset of the lane spans at least two clock
  edges, so the flop is cleared through its data input.
- ``ending = end_seen && !track_done`` with ``!track_done`` inverted. The
  signal feeds only the ENDING bit of STATUS, where it is ORed with the
  END_TRACK request register. That register is set whenever ``end_seen`` can
  be, and it is cleared only with ENABLE, which also resets the regrid
  controller. ENDING therefore reads the same with or without the term, and
  no test at the ports can tell them apart. The term is redundant logic of
  a few gates, which the frozen RTL keeps.

Survivors in the lane
---------------------

The lane's draws left 4 of 30 and 4 of 20 survivors. Five are described in
``lane_route_2``. The other three come from the control draw:

- The write buffer's push with ``taken && (count == 0)`` stuck at 0. Every
  input is then stored even when it is written straight through, so each
  sample is written twice to the same word with the same data and mask. A
  lane receives one sample every four cycles and its banks read at most
  three cycles in a row, so the extra writes always find a free cycle.
- The same push with ``count == 0`` stuck at 1, which drops an input that
  arrives while an entry is being written. That needs an input while the
  buffer holds an entry, which the lane's input rate never gives: an entry
  waits at most three read cycles and the next sample comes four cycles
  after the last.
- ``bist_select`` loaded on every edge instead of only while reset is held.
  ``bist_en`` may change only while ``rst_n`` is low, so the register holds
  the same value either way.

Seven of the eight survive only under traffic or mode changes that the
specification does not allow, with ``test_mode`` high, or behind the kit's
SRAM model, so no test at the ports of a sound design can catch them. The
eighth, the BIST engine's read enable stuck at 0, shows only with a faulty
memory and is caught by ``make bench-faults``.

Antennas and density outside sign-off
-------------------------------------

The router's antenna check does not see the lanes' input gates through
their abstract, and the kit's antenna deck counts a diode that only a higher
metal joins. We ran the kit's KLayout antenna deck once more on the ECO's GDS
and on the lane's GDS with that diode credit taken out for every net. Both
runs ended with no marker (top 37 minutes, lane 8 minutes). The deck was
changed in a scratch folder and is not part of the project.

Not checked
-----------

- Metal density is not met. Sign-off's DRC leaves the density rules out,
  and the block has no fill. We ran the kit's density deck once by hand on
  the lane's GDS (4 minutes) and the ECO's (48 minutes): every global
  minimum from Activ to TopMetal1 is missed on the top (Metal5 13.2%,
  Metal2 20.9%, the others 23 to 31%), as are the 800 um window coverages
  on Metal1 to Metal5. The figures are in the integration notes, which
  leave the fill to the chip.
- The hand-off views are read by sign-off (GDS, netlist, the lane's LEF and
  Liberty) and by the top's flow (the lane's views). We read the top's LEF
  after the ECO and its three Liberty views back into OpenROAD once by hand:
  the macro is 3,575.04 x 2,683.80 um with 257 pins, every signal pin has its
  Liberty pin at each corner, and the ten further Liberty names are the
  buses. No timing was compared between the views and the flat design.
