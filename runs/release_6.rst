Release run 6
=============

``release_6`` is a clean ``make signoff`` of commit ``e9520dd``, which adds
three planted faults to the sign-off configurations of the lane and the top
and changes nothing else that a run reads.

The run
-------

We cloned ``e9520dd`` into an empty folder with an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads. It took 104
minutes and every step passed::

    PASS  faults       2 of 2 items passed, 19 s
    SIGNOFF PASS moco_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    PASS  faults       1 of 1 items passed, 6 s
    SIGNOFF PASS moco: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record

The ``faults`` check runs each fault's command on a clean copy of the
project, where it must pass, and on a copy with the fault, where it must
fail with the given message:

======================  ==================================  ======================================
fault                   own check                           message on the faulty copy
======================  ==================================  ======================================
bist_read_enable_stuck  ``make bench-faults``               ``BENCH FAIL``
lane_bank_flipped       ``make lane-place-check``           ``FAIL  upper banks R0, lower banks MX``
skid_valid_no_reset     ``make check-four-state``           ``m_axis_out_tvalid unknown``
======================  ==================================  ======================================

``--record`` left ``runs/signoff.csv`` exactly as ``release_5`` wrote it,
the IR maps came out byte for byte the same, and the GDS of every level has
the shapes of ``release_5``'s by a KLayout layout comparison. Flat timing,
the four-state and scan shift simulations, the views check, BIST over stuck
bits and the bench at TAPS 8 and 12 gave the results of ``release_5``.

Not checked
-----------

- Metal density is not met, as before.
- Flat timing and the views check have no planted fault. They were seen to
  fail by hand, as ``flat_timing_1`` and ``check_views`` record.
- The scan shift simulation has no planted fault, and no run record shows it
  failing on a bad input. That remains to be shown.
