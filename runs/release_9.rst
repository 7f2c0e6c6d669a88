Release run 9
=============

``release_9`` is a clean ``make signoff`` of commit ``47d6938``, which gives
flat timing and the hand-off views check a planted fault each. Nothing that
builds the design or its layouts changed.

The two faults
--------------

``lane_clock_root_slow`` puts a delay cell (``sg13g2_dlygate4sd3_1``) in
place of the buffer at the root of the lane's clock tree in the routed lane
netlist. The lane's clock then arrives later than its timing views say,
which is the mismatch between levels that flat timing is there to find. On
the faulty copy, registers at the lane inputs miss hold::

    FAIL  func  fast  hold_into_lane_ns   -0.148 u_port3/weight_data[14]$_DFF_P_/Q -> u_lane3/weight_data_q[14]$_DFF_P_/D
    FAIL  func  fast  verdict             4 failed

against ``+0.214`` ns into the lanes and ``0 failed`` on the clean copy.
Sign-off copies the project without its own output folder, so the fault
cannot use sign-off's netlists and extraction, which the full flat timing
reads. Its command (``make flat-timing-flow``) runs the same script in the
``func`` mode at the fast corner on the flow's routed netlists and fast
extraction of both levels instead.

``lane_fast_view_slow`` writes the lane's slow Liberty view over its fast
one, as happens when one session loads several corners. The views check
then fails on 250 port slacks, for example::

    VIEWS FAIL moco_lane fast: 250 faults
      min slack at bist_en: -0.9848 in the view, -0.4357 in the design

Its command (``make views-check-lane``) checks the lane's three views as
they stand, without letting make rebuild the lane in the copy.

The run
-------

We cloned ``47d6938`` into an empty folder with an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads. It took 101
minutes and every step passed::

    PASS  faults       4 of 4 items passed, 13 s
    SIGNOFF PASS moco_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    PASS  faults       2 of 2 items passed, 21 s
    SIGNOFF PASS moco: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record

======================  ==============================  ======================================
fault                   own check                       message on the faulty copy
======================  ==============================  ======================================
bist_read_enable_stuck  ``make bench-faults``           ``BENCH FAIL``
lane_bank_flipped       ``make lane-place-check``       ``FAIL  upper banks R0, lower banks MX``
scan_enable_cut         ``make scan-shift-lane``        ``scan shift check failed``
lane_fast_view_slow     ``make views-check-lane``       ``VIEWS FAIL moco_lane fast``
skid_valid_no_reset     ``make check-four-state``       ``m_axis_out_tvalid unknown``
lane_clock_root_slow    ``make flat-timing-flow``       ``FAIL  func  fast  hold_into_lane_ns``
======================  ==============================  ======================================

``--record`` left ``runs/signoff.csv`` exactly as ``release_5`` wrote it,
and the ten IR maps came out byte for byte the same as the committed ones.
Flat timing on sign-off's netlists and extraction read the figures of
``release_7`` and ``release_8`` in every mode and corner. The four-state and
scan shift simulations, the views check, BIST over stuck bits and the bench
at TAPS 8 and 12 passed.

Not checked
-----------

- The flat timing fault runs on the flow's extraction, not sign-off's. The
  script and its limits are the same. On the clean build the flow's
  extraction reads hold into the lanes 0.043 ns lower in ``func`` at the
  fast corner (+0.214 ns against +0.257 ns), and the worst hold of the whole
  design equal (+0.054 ns, at another endpoint).
- The fault damages the lane's clock only. No planted fault breaks a lane
  budget or a port-register skew figure of flat timing.
- Metal density is not met, as before.
