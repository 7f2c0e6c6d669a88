Release run 8
=============

``release_8`` is a clean ``make signoff`` of commit ``49e95e0``, the commit
that ``release_7`` left, on a machine that had been replaced and held none of
the earlier build folders. Nothing in the design, its scripts or the sign-off
configurations changed since ``release_7``.

The run
-------

We cloned ``49e95e0`` into an empty folder with an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads. It took 108
minutes and every step passed::

    PASS  faults       3 of 3 items passed, 21 s
    SIGNOFF PASS moco_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    PASS  faults       1 of 1 items passed, 6 s
    SIGNOFF PASS moco: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record
    FOUR-STATE PASS: no control output unknown in 200 cycles after reset
    SCAN SHIFT PASS: 2 chains, 256 bits each after their length
    SCAN SHIFT PASS: 11 chains, 256 bits each after their length

``--record`` left ``runs/signoff.csv`` exactly as ``release_5`` wrote it, and
the ten IR maps came out byte for byte the same as the committed ones. Flat
timing read the figures of ``release_7`` in every mode and corner (``func``
setup +0.798 ns at the slow corner, hold +0.054 ns at the fast corner, at
``s_axis_header_tdata[6]``). The views check, BIST over stuck bits and the
bench at TAPS 8 and 12 passed.

Not checked
-----------

- The GDS files were not compared with ``release_7``'s, which the replaced
  machine no longer held. The recorded figures and the IR maps, which follow
  from the routed layouts, are equal.
- Metal density is not met, as before.
