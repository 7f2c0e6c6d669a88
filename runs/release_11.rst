Release run 11: release 1.0
===========================

``release_11`` is the release 1.0 run: a clean ``make signoff`` of commit
``5e9e456`` at the sign-off command's release bars, cloned into an empty
folder with an empty build folder and run on 8 threads with
``IR_RUN=release_11``. It took 107 minutes (6,413 s) and make ended with
exit 0.

What changed since ``release_10``
---------------------------------

No RTL and no layout setting changed. The commits since ``3d00968``:

- put the frozen outline into the limits as die-area goals (lane at most
  1,610,000 um2, top and ECO at most 9,600,000 um2);
- hold the frozen outline in both floorplan scripts as numbers, with a stop
  when the design no longer fits it (``floorplan_fixed_1``);
- write every hand-off SDC with the static timer from the routed level, one
  file a mode, and read each one on its views alone in the views check
  (``check_views.rst``);
- run sign-off's coverage in CI;
- measure both latency bounds end to end with probes at the lanes' write
  ports and the banks' pins (``make bench-latency`` on RTL,
  ``make bench-latency-netlist`` on the routed netlists), with two planted
  faults in the lane's sign-off;
- draw the IR maps with a scale, the limit, the worst point, the lanes and
  the keep-out.

The run
-------

Each sign-off passed at the release bars, with ``goals`` (die area,
throughput and the ECO's IR goal) and ``record`` counted::

    PASS  faults       6 of 6 items passed, 20 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS moco_lane: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 26 s
    SIGNOFF PASS moco: 32 passed; not applicable: frozen, rebuilt
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS moco_eco: 32 passed; not applicable: rebuilt, faults

The lane's ``goals`` check counts now that its limits hold a goal, and its
``faults`` check runs the two new latency faults besides the four before.

=================================  =================  ==============
figure                             ``release_10``     ``release_11``
=================================  =================  ==============
lane setup / hold (ns)             +1.202 / +0.074    same
top setup / hold (ns)              +0.737 / +0.087    same
ECO setup / hold (ns)              +0.736 / +0.087    same
flat timing, setup / hold (ns)     +0.798 / +0.054    same
lane die area (um2)                1,609,518          same
top die area (um2)                 9,594,692          same
lane IR, virus, VDD / VSS          0.0135% / 0.0122%  same
top IR, virus, VDD / VSS           0.821% / 0.826%    same
ECO IR, virus, VDD / VSS           0.700% / 0.727%    same
lane IR, sustained, VDD / VSS      0.0127% / 0.0120%  same
ECO IR, sustained, VDD / VSS       0.702% / 0.730%    same
virus power, lane / top (mW)       15.04 / 111.7      same
placed cells, lane / top           14,790 / 47,477    same
latency, write / output, workload  not measured       19 / 12 edges
latency, write / output, virus     not measured       20 / 12 edges
=================================  =================  ==============

The GDS of the lane, the top and the ECO are equal to ``release_10``'s by a
KLayout layout comparison, and the six flat timing summaries (three modes,
two corners) are byte for byte the same. The own checks passed:

- four-state simulation and the scan shift of the lane's two chains and
  the top's eleven;
- the views check: six LEF and Liberty views (largest gap to the routed
  level 5.8 ps, at the top's ``scan_out[3]``) and seven hand-off SDCs, each
  read on its views with no message;
- BIST over stuck bits, the bench at TAPS 8 and 12;
- the latency runs on RTL and on the routed netlists of both levels, with
  the same figures::

      latency: 19605 bins with window delays from -5 to 1 written at most 20 edges after their last input sample
      latency: 40960 output bins on the port at most 12 edges after their last bank read
      FIGURE write_latency_cycles 20
      FIGURE output_latency_cycles 12

- the floorplan checks of the lane, the top and the ECO.

The hand-off SDCs count the lane's port budgets from
``u_tap_sum/g_tap[2].u_multiplier_i/high_product[20]$_DFF_P_/CLK`` and the
top's from ``u_ahb/bridge_wdata[7]$_DFFE_PP_/CLK`` (``hclk``) and
``u_front/u_rotator/q_sin_low[23]$_DFF_P_/CLK`` (``clk``). The ten IR maps
of this run are the committed ``ir_*.png``. Their worst points equal the
sign-off figures above.

``make ci`` passed on the same commit in a fresh clone with an empty build
folder and an empty home folder, in 13 min 42 s. Its new coverage step took
38 s.

Not checked
-----------

- The kit's extra DRC rules are left out at a release of over 10,000 cells,
  as sign-off notes. They last ran on the same shapes in ``release_4``.
- Metal and Activ density are not met, as before, and sign-off does not
  check them.
- The latency runs are the project's own check. Sign-off's bench may not
  reach into the design, so it never runs the probes, and the latency
  figures are not sign-off figures.
- The mutant survivors are those of ``release_10``: the lane kills 26 of 30
  drawn and 16 of 20 control mutants, the top 28 and 18. Coverage is 99.3% of
  lines and 99.2% of branches through the lane's sign-off and 99.9% and 99.4%
  at the top, as before.
