Release run 10
==============

``release_10`` is a clean ``make signoff`` of commit ``3d00968``, the first
at the sign-off command's release bars (``--release``). At those bars an
open item fails the run and the main figures must lie within 2% of
``runs/signoff.csv``. Nothing that builds the design or its layouts changed
since ``release_9``.

A fault that the build folder hid
---------------------------------

Before the clean run we ran the three configurations with ``--release`` on
the build of ``release_9`` (commit ``47d6938``), after the whole of
``make signoff`` had run there. The lane's run failed on its own planted
fault::

    FAIL  faults       3 of 4 items passed, 51 s
            fail lane_fast_view_slow: the command exited with 0 and did not print 'VIEWS FAIL moco_lane fast'
    SIGNOFF FAIL moco_lane (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, goals

In ``release_9`` the lane's sign-off ran before ``make views-check``, so the
copy held no results of the views check and the fault was caught. Here the
results were already in the build folder. ``make views-check-lane`` passes
the lane's views to make with ``-o``, so that the copy does not rebuild the
lane, and that also keeps make from rechecking a view that has changed::

    make[1]: 'build/views_check/moco_lane_fast.txt' is up to date.

Commit ``8092ad9`` removes the lane's results of the views check before the
target runs. The lane's faults then passed 4 of 4 on the same build, with
the faulty copy failing as planned::

    min slack at line_slot[0]: -0.9075 in the view, -0.3848 in the design
    make[1]: *** [flow/views.mk:34: build/views_check/moco_lane_fast.txt] Error 1

The other five faults were caught on the full build as well.

Release bars on the old build
-----------------------------

With that fix, the three runs on the build of ``release_9`` passed, each at
8 threads:

==========  ======  ==========================================================================
level       time    verdict
==========  ======  ==========================================================================
lane        12 min  ``SIGNOFF PASS moco_lane: 30 passed; not applicable: frozen, rebuilt, levels, goals``
top         28 min  ``SIGNOFF PASS moco: 32 passed; not applicable: frozen, rebuilt``
IR ECO      32 min  ``SIGNOFF PASS moco_eco: 32 passed; not applicable: rebuilt, faults``
==========  ======  ==========================================================================

The top and the ECO read the lane's release report for their ``levels``
check. ``record`` now counts, since a release compares the figures with the
record rather than writing it, and passed at every level.

``make signoff`` then took ``--release`` (commit ``00facfd``). Its first
clean run stopped at once, since the command refuses ``--record`` in a
release::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit ``3d00968`` keeps the two apart: ``make signoff`` runs at the release
bars, and ``SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record`` writes a new record.

The run
-------

We cloned ``3d00968`` into an empty folder with an empty build folder and
ran ``make signoff`` on 8 threads. It took 103 minutes and every step
passed::

    PASS  faults       4 of 4 items passed, 12 s
    SIGNOFF PASS moco_lane: 30 passed; not applicable: frozen, rebuilt, levels, goals
    PASS  faults       2 of 2 items passed, 29 s
    SIGNOFF PASS moco: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS moco_eco: 32 passed; not applicable: rebuilt, faults

The main figures of every level are those of ``release_9`` (lane setup
+1.202 ns and hold +0.074 ns, top +0.737 ns and +0.087 ns, ECO +0.736 ns
and +0.087 ns, virus power 15.04 mW and 111.7 mW), and ``record`` passed
at each level. The ten IR maps came out byte for byte the same as the
committed ones, the flat timing summaries of every mode and corner equal
``release_9``'s, and the GDS of the lane, the top and the ECO have the
shapes of ``release_9``'s by a KLayout layout comparison. The four-state
and scan shift simulations, the views check (largest gap between a view and
its level 5.8 ps), BIST over stuck bits and the bench at TAPS 8 and 12
passed.

Not checked
-----------

- The BIST read-enable survivor and the other survivors of ``release_1``
  remain, as the README lists.
- Metal density is not met, as before.
- The kit's extra DRC rules are left out at a release of over 10,000 cells,
  as sign-off notes. They last ran on the same shapes in ``release_4``.
