Release run 3: make signoff from a clean checkout
=================================================

This run signs off the lane of ``lane_route_3``: scan chains stitched
column by column, and each corner's wire capacitance in the lane's repair on
global routes and in its routed timing. The RTL, the constraints, the
floorplans and the top's flow are those of ``release_2``. Only the lane's
layout changed, and with it the lane's views, so the top was built anew on
them.

.. image:: top_route_5.png

.. image:: lane_route_3.png

The run
-------

We cloned commit ``78e535d`` into an empty folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--record``. It built both levels from
RTL to GDS and their views, ran the three whole sign-offs, the
sustained-workload IR run on the ECO, flat timing in every mode at both
corners, the four-state and scan shift simulations, ``bench-faults``,
``bench-taps`` and the IR maps. It took 102 minutes on 8 threads, alongside
a CI run on 4 threads, and every step passed::

    SIGNOFF PASS moco_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS moco: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record
    pass  func  slow  setup_wns_ns    0.798 s_axis_sample_tvalid -> u_front/u_framer/s_tready$_DFF_PP0_/D
    pass  func  fast  hold_wns_ns     0.054 s_axis_header_tdata[6] -> u_front/u_header/phase_second[102]$_DFFE_PP_/D
    FOUR-STATE PASS: no control output unknown in 200 cycles after reset
    SCAN SHIFT PASS: 11 chains, 256 bits each after their length

The routed DEFs of the lane and the top are the same as those of the
stage-by-stage build in ``lane_route_3``. After the run we also ran the
lane's sign-off ``--only power,ir`` on the sustained workload by hand, on
the same build, since ``make signoff`` runs that workload on the ECO only.

Before and after
----------------

=======================  ===========================  ===========================
figure                   ``release_2`` (``dfb897b``)  ``release_3`` (``78e535d``)
=======================  ===========================  ===========================
lane setup WNS, slow     +0.199 ns                    +1.202 ns
lane hold WNS, fast      +0.087 ns                    +0.074 ns
lane scan shift setup    +27.29 ns                    +28.42 ns
lane placed cells        15,146                       14,790
lane cell area           231,048 um2                  231,360 um2
lane utilization         52.30%                       52.38%
lane wire length         1.684 m                      0.956 m
lane power, virus        15.78 mW                     14.30 mW
lane IR drop, virus      0.018% VDD, 0.015% VSS       0.012% VDD, 0.012% VSS
lane IR drop, sustained  not run                      0.013% VDD, 0.012% VSS
top setup WNS, slow      +0.342 ns                    +0.737 ns
top hold WNS, fast       +0.076 ns                    +0.087 ns
top scan shift setup     +2.09 ns                     +2.00 ns
top synthesized cells    39,137                       38,983
top placed cells         49,095                       47,477
top cell area            777,104 um2                  764,365 um2
top wire length          3.85 m                       3.71 m
block power, virus       114.4 mW                     108.6 mW
IR drop, top             0.845% VDD, 0.860% VSS       0.793% VDD, 0.793% VSS
ECO setup, hold          +0.342 ns, +0.076 ns         +0.736 ns, +0.087 ns
IR drop, ECO, virus      0.720% VDD, 0.757% VSS       0.676% VDD, 0.699% VSS
IR drop, ECO, sustained  0.723% VDD, 0.761% VSS       0.679% VDD, 0.703% VSS
flat setup WNS, slow     +0.120 ns                    +0.798 ns
flat hold WNS, fast      +0.076 ns                    +0.054 ns
registered lane inputs   at most 1.28 of 6 ns         at most 1.65 of 6 ns
registered lane outputs  at most 2.51 of 4 ns         at most 1.93 of 4 ns
placed cells in all      109,679                      106,637
=======================  ===========================  ===========================

The lane lost 43% of its wire and 9% of its virus power, and its setup
margin rose by 1.0 ns. Hold at the fast corner fell by 13 ps, to a bank's
data pin (``A_DIN[59]``, +0.074 ns), and in ``shift`` to the ``bist_en``
input register (+0.074 ns). The lane's new views moved the top too. Its worst
setup path is now the ``s_axis_sample_tvalid`` port into the framer
(+0.737 ns). Lane 0's scan output to ``scan_out[4]``, the worst path of
``release_2``, now has +1.620 ns, because each lane chain now ends at the
west end of the strip (x = 27 and 34 um), beside the scan output pins. The
top's worst hold path is the kernel memory's BIST read enable (+0.087 ns).
The whole block's virus power fell by 5.8 mW, all of it in the lanes, since
the top's own share stayed near 51.3 mW. The top's synthesis gave 154 cells
fewer on the lane's new views.

Flat timing's worst setup path is the same port into the framer, at
+0.798 ns. Its worst hold path is ``s_axis_header_tdata[6]`` into the
header buffer, +0.054 ns against +0.099 ns in the top's sign-off, because
flat timing takes the input budget from the register nearest the mean
clock arrival of the top and the lanes together, which is clocked
earlier.

Mutants and coverage are those of ``release_2`` (26 of 30 and 16 of 20 in
the lane, 28 of 30 and 18 of 20 at the top, with the same survivors), since
the RTL and the bench did not change.

Antennas and density outside sign-off
-------------------------------------

We ran the stricter copy of the kit's antenna deck on the new lane's GDS
(9 minutes) and on the ECO's GDS (35 minutes). Neither has a marker. The
kit's density deck ran on both (4 and 51 minutes). With less scan wire the
lane's Metal2 to Metal5 densities fell, Metal3 from 35.5% to 32.0% and
Metal4 from 35.3% to 34.2%, so the lane now misses the 35% minimum on those
two layers as well. The integration notes give every layer at both levels.

Not checked
-----------

- Metal density is not met, as before. The block has no fill, and
  sign-off's DRC leaves the density rules out.
- We read the top's LEF after the ECO and its three Liberty views back into
  OpenROAD by hand: the macro is 3,575.04 x 2,683.80 um with 257 pins, and
  every pin but the two supplies has its Liberty pin at each corner. No
  timing was compared between the views and the flat design.
