Release run 4
=============

``release_4`` repeats the clean release run on commit ``729f087``, which adds
the hand-off views check to ``make signoff``. The RTL, the constraints and
every flow script are those of ``release_3``, so the run also shows that the
flow rebuilds the same design from an empty build folder.

The run
-------

We cloned commit ``729f087`` into an empty folder with an empty build folder
and ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads. It took 92
minutes and every step passed::

    SIGNOFF PASS moco_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS moco: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record
    pass  func  slow  setup_wns_ns    0.798 s_axis_sample_tvalid -> u_front/u_framer/s_tready$_DFF_PP0_/D
    pass  func  fast  hold_wns_ns     0.054 s_axis_header_tdata[6] -> u_front/u_header/phase_second[102]$_DFFE_PP_/D
    FOUR-STATE PASS: no control output unknown in 200 cycles after reset
    SCAN SHIFT PASS: 11 chains, 256 bits each after their length
    VIEWS PASS moco fast: 255 signal pins in LEF and Liberty as in the design, 3575.040 x 2683.800 um,
      496 port slacks within 10 ps of the design's (largest gap 1.7 ps, min at scan_out[3])

``--record`` rewrote ``runs/signoff.csv`` with exactly the figures of
``release_3``, and the IR maps came out byte for byte the same. Every figure
of ``release_3`` therefore stands for this commit too. The views check gave
the six results of ``check_views`` again.

Two changes after the run
-------------------------

Flat timing printed its skew and insertion figures, and the budget of lane
pins that are wired straight to top ports, as ``pass``, although nothing
bounds them. A lane's scan input, for example, read
``pass ... u_lane1/scan_in[0] 6.736 of 6.000 ns``. Such a pin has a top port
in front of it, whose own budget and full path are timed, so the lane's 6 ns
share does not apply. Commit ``0cdd4e5`` prints these lines as ``info``.
``make flat-timing`` on the same build then gave the same verdicts and
figures in all six sessions (46 seconds).

The lane's sustained workload had been run by hand in ``release_3``. It is
now a step of ``make signoff``, like the ECO's, with its own output folder.
We ran that step alone on the same build (4 minutes)::

    PASS  power        3 of 3 items passed, 158 s
    PASS  ir           2 of 2 items passed, 222 s
    figures: power_mw=14.378

The drops are 0.013% on VDD and 0.012% on VSS, as by hand, and the maps are
``ir_moco_lane_workload_*.png``.

The kit's extra DRC rules on the ECO
------------------------------------

The top's and the ECO's sign-off configurations run the kit's main DRC rules
alone, as a release of this size does. We ran the ECO's ``drc`` check once
with the extra rules too, from a copy of its configuration with
``extra_rules = true`` that was not kept, with its own output folder, on the
build of this run. It passed with no marker in 50 minutes::

    PASS  drc          3 of 3 items passed, 2988 s

The lane's whole sign-off runs the extra rules in every run.

Not checked
-----------

- Metal density is not met, as before. The block has no fill, and
  sign-off's DRC leaves the density rules out.
- The stricter antenna deck and the density deck were not run again, since
  the GDS is unchanged.
- ``make signoff`` was not run whole after ``0cdd4e5``. Its two changes were
  run alone on the build of this run, as above.
