# Bearing-MOCO

Bearing-MOCO is the motion-compensation and along-track regridder of a
synthetic aperture sonar processor, in IHP SG13G2 at 100 MHz. It corrects
every range bin of a pulse-compressed ping for sway delay (a cubic Farrow
resampler) and carrier phase (a table-driven rotator), stores the pings in a
ring of 16 slots, and sums six pings with normalized windowed-sinc weights
onto a uniform along-track grid. Samples stream in and out over AXI4-Stream
at one a cycle, and configuration is over AHB-Lite. The block is a top with
the front end, the regrid controller and the kernel memory, and four copies
of the hardened lane `moco_lane`, which hold the ping ring (four
1024x64 SRAMs each) and the tap sums.

![Routed top](runs/top_route_5.png)

## Status

Release 1.0 is commit `5e9e456`. One run of `make signoff` from a clean
checkout of that commit with an empty build folder (`runs/release_11.rst`,
107 minutes on 8 threads) gave **SIGNOFF PASS** for the lane, the top and
the IR ECO at the sign-off command's release bars, and every one of the
project's own checks passed: flat timing across the hierarchy in every mode
at both corners, the scan shift and four-state simulations, the hand-off
views and SDC check, BIST over stuck memory bits, the bench at TAPS 8 and
12, the latency runs on RTL and on the routed netlists, and the floorplan
checks. `signoff/pending` is empty. `make ci` passed on the same commit in
13 min 42 s.

Closed in release 1.0:

- The frozen outline stands in the specification's limits as die-area goals,
  which pass at all three levels.
- The floorplan scripts hold the outline as numbers and stop when the design
  no longer fits it (`runs/floorplan_fixed_1.rst`).
- Every hand-off SDC is written by the timer from the routed level and is
  read on its views alone by the views check (`runs/check_views.rst`).
- CI runs coverage.
- Both latency bounds are measured end to end, with two planted faults that
  the measurement catches.
- The IR maps carry their scale, limit, worst point, lanes and keep-out.

What stays open is listed under Open below. Nothing of it is a sign-off
miss.

## Targets and results

Figures come from `release_11` (commit `5e9e456`). Its layouts are those of
`release_10` (commit `3d00968`) by a KLayout comparison of the three GDS,
and every sign-off figure and flat timing summary is the same, since no RTL
and no layout setting changed between them. Later commits change only
documents and records. The run records in `runs/` hold the history. The IR
maps of `release_11` are `runs/ir_*.png`, each with its scale, the level's
share of the limit and the worst point marked.

| target | specification | lane | top | top after the IR ECO |
|---|---|---|---|---|
| clock, slow 1.08 V 125 C | 10 ns, setup uncertainty 0.3 ns | WNS +1.202 ns, TNS 0 | WNS +0.737 ns, TNS 0 | +0.736 ns |
| hold, fast -40 C | uncertainty 0.05 ns | +0.074 ns | +0.087 ns | +0.087 ns |
| scan shift, 25 MHz | met | setup +28.4 ns, hold +0.074 ns | setup +2.00 ns, hold +0.087 ns | same |
| flat timing, top with lanes | met in every mode, lane budgets held | | setup +0.798 ns, hold +0.054 ns; registered lane inputs at most 1.65 of 6 ns, lane outputs at most 1.93 of 4 ns | |
| throughput | 2,048 cycles a 2,048-bin ping | 2,048 (bench workload) | 2,048 | 2,048 |
| latency, sample to ring write | at most 20 edges for window delays -5 to 1 | | 19 workload, 20 virus, on RTL and routed netlists (`make bench-latency`, `make bench-latency-netlist`) | same netlist |
| latency, last tap read to output | at most 12 edges | | 12 workload and virus (same runs) | same netlist |
| static IR drop, virus | 0.6% lane, 1.0% top, 1.6% together | VDD 0.0135%, VSS 0.0122% | VDD 0.821%, VSS 0.826% | VDD 0.700%, VSS 0.727% (ECO goal 0.8%) |
| static IR drop, sustained workload | same | VDD 0.0127%, VSS 0.0120% at 14.38 mW | not run | VDD 0.702%, VSS 0.730% |
| power, virus | | 15.04 mW | 111.7 mW with the lanes | 111.7 mW |
| lane utilization | 52% | 52.38% | | |
| cells (estimates) | 15,000 a lane, 18,000 top, 78,000 placed | 14,790 placed | 38,983 synthesized, 47,477 placed; 106,637 placed in all | same cells |
| outline | 4:3 top, frozen at RTL freeze | die 1,588.8 x 1,013.04 um (1,609,518 um2, goal at most 1,610,000) | die 3,575.04 x 2,683.80 um (9,594,692 um2, goal at most 9,600,000) | same |
| channels between lanes | at most 40 um | | 39.84 um and 37.80 um | same |
| keep-out 400 x 400 um | empty on every layer | | empty | empty |
| DRC, LVS, antennas | clean | clean | clean | clean; also the kit's extra DRC rules, run once on the same shapes (`release_4`) |
| mutants, coverage | sign-off bars | 26/30, 16/20; 99.3% lines, 99.2% branches | 28/30, 18/20; 99.9% lines, 99.4% branches | same |
| own checks: floorplan and scan, scan shift, four-state, hand-off views and SDC, BIST over stuck bits, bench at TAPS 8 and 12, latency | pass | pass | pass (placed netlists with the lanes) | floorplan check and the LEF in the views check pass on the ECO |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS |

The hand-off views check (`make views-check`, `runs/check_views.rst`) finds
that the LEF and Liberty views of both levels have the design's pins and
size, and that each corner's Liberty view gives every port slack within
6 ps of the routed level's. It also reads each of the seven hand-off SDCs
(three modes a level and the lane abstract's) in a session that loads only
the views it goes with, and fails on any line that is not a plain SDC
command, on a name that the views lack and on any message of the timer.

Eight planted faults in `tests/faults/` show that the own checks can fail,
and sign-off's `faults` check runs them in a copy of the project: a BIST
engine that never reads (caught by `make bench-faults`), a lane bank turned
the wrong way (the floorplan check), a lane scan flop whose scan enable is
tied low (the scan shift simulation), output valid flags without reset
(the four-state simulation), a delay cell at the lane's clock root (flat
timing, hold into the lane), a lane fast view that carries the slow
corner's delays (the views check), and an extra register on the lane's
write path and another on its output path (`make bench-latency`). Sign-off copies the project without its
own folder, so the flat timing fault runs the same script on the flow's
netlists and fast-corner extraction (`make flat-timing-flow`). On the clean
build that reads hold +0.054 ns in `func`, and +0.214 ns into the lanes.

`make bench-latency` measures both latency bounds end to end in the
workload and virus runs. Probes bound into the lanes' write ports and the
ring banks' pins (`tests/latency_probes.sv`) tie each bin's ring write to
the last input sample that its Farrow window needs, and each output bin to
the last bank read of its pair. Sign-off's bench may not reach into the
design, so these runs stay outside it and their figures are not sign-off
figures. `make bench-latency-netlist` runs the same measurement on the
routed netlists of both levels, and `make signoff` runs both. The virus
meets the write bound with no margin (20 edges), and the output bound is met
exactly, as the plan has it. How the edges are counted is given in the
specification.

The top's own logic is about twice its 18,000-cell estimate. The Farrow
resampler and the rotator, built to the bit-exact formulas of the
specification, take about 14,000 cells, and the double-buffered header and
the 64-bit delay and phase generators about 7,500 more. TAPS is 6, the length
that brings the lane nearest its 15,000-cell estimate (cells by module at
every allowed length in `runs/lane_sizing_1.rst`). The bench also runs
at TAPS 8 and 12 against the model's data (`make bench-taps`).

## Open

- Flat timing reads the worst hold path, `s_axis_header_tdata[6]` into the
  header buffer at the fast corner, at +0.054 ns, against +0.099 ns in the
  top's sign-off. Flat timing takes the port budget from a reference
  register nearer the mean clock arrival of the top and the lanes together.
- In the lane 4 of 30 drawn mutants and 4 of 20 control mutants survive,
  at the top 2 and 2. Each was worked through (`runs/lane_route_2.rst`,
  `runs/release_1.rst`). One, the lane BIST's read enable stuck at 0,
  shows only with a faulty memory and is caught by `make bench-faults`,
  which sign-off does not count. It cannot join sign-off as an extra bench,
  because the stuck bits are written into the memory models by hierarchical
  name and sign-off's mutated RTL does not keep the lane's hierarchy (the
  extra bench did not build there). No test at the ports can reach the others
  under the specification's rules.
- The block has no Activ or metal fill and misses the kit's density
  minima, which sign-off does not check. The integration notes give the
  densities measured by hand and leave the fill to the chip.
- At the top after the IR ECO the sustained workload's worst drop is 0.002
  to 0.003 points above the virus's (VDD 0.702% against 0.700%, VSS 0.730%
  against 0.727%), although it draws 0.17 mW less. It draws 0.41 mW more in
  the regrid controller, whose activity depends on the ping positions and
  weights. The worst VDD points of both loads lie together in the west
  strip and the worst VSS points at the same lane (`release_5`). The virus
  remains the larger load in total at both levels.
- The latency figures come from the project's own runs, not from sign-off,
  whose bench may not reach into the design. The write bound has no margin
  under the virus (20 of 20 edges) and one edge in the sustained workload,
  so the planted extra write register is caught only by the virus run. The
  output bound is met at exactly 12 edges. Bins whose window delay lies
  outside -5 to 1 bins, where the specification sets no bound, reach their
  ring write up to 25 edges after their last sample in the virus.
- The hand-off SDCs name one reference pin for the port budgets, the one
  nearest the tree's mean arrival at the slow corner. Sign-off picks that pin
  again at each corner, so at the typical and fast corners its pin is another
  register near the mean arrival there. The difference was not measured.
- On the top's IR maps each lane is one instance at its centre, as the top's
  IR run sees it, so the top's worst VSS point is drawn at `u_lane2`'s
  centre rather than at its supply pins.
- The kit's extra DRC rules last ran in `release_4`, on the shapes that the
  later release runs rebuilt.

## Use

    make ci          # the test command: model self-check, bench, mutants and coverage, lane flow
                     # through placement with equivalence, early sign-off, own checks
    make lane-views  # lane to GDS, LEF, Liberty, netlist, SPEF and SDC
    make top-views   # top to the same views, with the lanes merged
    make eco         # the IR ECO on the routed top, with its GDS and LEF
    make views-check # the LEF and Liberty views of both levels against the routed levels,
                     # and every hand-off SDC read on its views alone
    make bench-latency # both latency bounds measured on RTL (bench-latency-netlist: routed netlists)
    make ir-maps     # IR maps of the runs in build/signoff, IR_RUN=NAME for the title
    make lane-sizing # the lane synthesized at TAPS 6, 8, 10 and 12 (runs/lane_sizing_1.rst)
    make signoff     # both levels and the ECO to GDS, the sign-off command on each
                     # at the release bars, the sustained-workload IR runs and the
                     # own checks (SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record writes
                     # the figures to runs/signoff.csv instead)

`make` needs the installed `signoff` command, which is the project's
sign-off, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout, Verilator
and the team's tools described in `tools/README.rst`. `make ir-maps` installs
matplotlib from PyPI into `build/ir_venv`. `.ci/run` installs the
Debian packages it uses and calls `make ci`.

## Documents

- `doc/specification.rst`: function, number formats, pipeline, floorplan,
  clocking and power plan
- `doc/interface.rst`: ports, registers and access rules
- `doc/integration.rst`: views, pins, supply taps and test for chip
  integration
- `doc/design_review.rst`: the review findings and what covers each
- `runs/README.rst`: the table of runs and the RTL freeze
