Release run 2: make signoff from a clean checkout
=================================================

This run signs off the top's flow of ``top_wire_cap_2``: no
``sg13g2_buf_1`` or ``sg13g2_inv_1`` in design and setup repair, each
corner's wire capacitance in the stages after the tree, and the lane's and
the top's timing views written at that capacitance. The RTL, the
constraints, the floorplans and the lane's flow are those of ``release_1``.

.. image:: top_route_4.png

The run
-------

We cloned commit ``4de3050`` into an empty folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--record``. It built both levels from
RTL to GDS and their views, ran the three whole sign-offs, the
sustained-workload IR run on the ECO, flat timing in every mode at both
corners, the four-state and scan shift simulations, ``bench-faults``,
``bench-taps`` and the IR maps. It took 92 minutes on 8 threads and every
step passed::

    SIGNOFF PASS moco_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS moco: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record
    pass  func  slow  setup_wns_ns    0.120 u_lane0/u_ring/g_bank[0].u_bank/dout[23]$_DFF_P_/Q -> scan_out[4]
    pass  func  fast  hold_wns_ns     0.076 u_regrid/u_kernel/u_bist/wen$_DFF_PP0_/Q -> u_regrid/u_kernel/u_memory/u_macro/A_BIST_WEN
    FOUR-STATE PASS: no control output unknown in 200 cycles after reset
    SCAN SHIFT PASS: 11 chains, 256 bits each after their length

The next commit, ``dfb897b``, mends the make rules that let a
stage-by-stage build time the top with a stale lane view. It changes no
layout script, and a clean run executes the same stages on the same inputs.
We ran ``make signoff SIGNOFF_FLAGS=--record`` again from a clean checkout
of ``dfb897b`` (95 minutes). Every sign-off passed and every own check
passed. The routed DEFs of the lane, the top and the ECO, the recorded
figures, every sign-off figure but the simulation times and the flat timing
reports were identical to the first run's. The stage-by-stage build of the
same tree also gave the same routed top DEF.

Before and after
----------------

=======================  ===========================  ===========================
figure                   ``release_1`` (``d02c033``)  ``release_2`` (``dfb897b``)
=======================  ===========================  ===========================
top setup WNS, slow      +0.080 ns                    +0.342 ns
top hold WNS, fast       +0.088 ns                    +0.076 ns
top scan shift setup     +2.19 ns                     +2.09 ns
ECO setup, hold          +0.078 ns, +0.088 ns         +0.342 ns, +0.076 ns
flat setup WNS, slow     +0.080 ns                    +0.120 ns
flat hold WNS, fast      +0.087 ns                    +0.076 ns
lane inputs, flat        at most 1.19 of 6 ns         at most 1.28 of 6 ns
lane outputs, flat       at most 2.72 of 4 ns         at most 2.51 of 4 ns
top placed cells         48,436                       49,095
top synthesized cells    39,136                       39,137
top cell area            758,642 um2                  777,104 um2
top wire length          3.67 m                       3.85 m
power, virus             114.1 mW                     114.4 mW
IR drop, top             0.858% VDD, 0.861% VSS       0.845% VDD, 0.860% VSS
IR drop, ECO, virus      0.742% VDD, 0.757% VSS       0.720% VDD, 0.757% VSS
IR drop, ECO, sustained  0.745% VDD, 0.761% VSS       0.723% VDD, 0.761% VSS
lane                     unchanged                    unchanged
=======================  ===========================  ===========================

The top's setup margin at sign-off rose from 0.080 to 0.342 ns, and every
one of its five worst setup paths now starts or ends at a port. Flat timing
reads the worst path, lane 0's scan output to ``scan_out[4]``, at
+0.120 ns. ``top_wire_cap_2`` explains why flat timing reads it lower than
the top's own sign-off. Hold fell by 12 ps at the top, to the kernel
memory's BIST write enable. The lane is built exactly as before, with the
same figures (setup +0.199 ns, hold +0.087 ns, 15,146 placed cells,
52.30% utilization). Its views changed, as ``top_wire_cap_2`` shows.

Synthesis gave the top one cell more, because the lane's slow view now
carries longer output times. The survivors of both levels' mutant draws are
the same as in ``release_1``, where each is worked through.

Antennas and density outside sign-off
-------------------------------------

We ran the stricter copy of the kit's antenna deck, which gives no credit
to a diode that only a higher metal joins, once more on the ECO's GDS. It
ended after 33 minutes with no marker. The lane's GDS is unchanged since
``release_1``, whose run found none there. The kit's density deck on the
ECO's GDS (48 minutes) read the global densities that the integration notes
give, within 0.3 points of ``release_1``, with the same rules missed.

Not checked
-----------

- Metal density is not met, as in ``release_1``. The block has no fill,
  and sign-off's DRC leaves the density rules out.
- We read the top's LEF after the ECO and its three Liberty views back into
  OpenROAD once more by hand: the macro is 3,575.04 x 2,683.80 um with 257
  pins, and every pin but the two supplies has its Liberty pin at each
  corner. No timing was compared between the views and the flat design.
