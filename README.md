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

![Routed top](runs/top_route_6.png)

## Status

The block is not signed off at the top. Commit `af241f4` mends four defects
found on release 1.0's RTL and two more in part, and both levels and the IR
ECO were laid out again from it. `make signoff` of that commit in a fresh clone with an empty
build folder (`release_13`, 64 minutes on 8 threads, recorded with
`release_12` in `runs/release_12.rst`) gave **SIGNOFF PASS** for the lane
and **SIGNOFF OPEN** for the top and the IR ECO. Every check of the top and the
ECO passed except the power goal of the specification's limits, at most
104 mW on the virus, which reads 112.4 mW and waits for power work at the
top. It stands in `signoff/pending` with its figure. `make ci` passed on
`2a339e7`, which changes only documents and records after `af241f4`, in
570 s.

Mended since release 1.0, each with a test that failed before the mend:

- A source that sends each header or ping only once the one before was
  taken no longer stalls after an over-long ping or header. Lost frames are
  made up only from headers that have already arrived, and the
  specification (Framing, Recovery) says which pairing follows each kind of
  source.
- A line takes N cycles at TAPS 10 and 12 as at 6 and 8.
- Pings whose window delay lies below -5 bins keep one sample a cycle.
- After an output stall the lanes' reads return to their slots, so bins
  read after it meet the output bound again.
- A core reset can no longer hang the AHB bus: the slave sees the core
  reset only through a two-flop synchronizer.
- A kernel write cut by a core reset lands on its own word or on none.

Two of these are mended only in part, and their runs stand in
`signoff/pending` as misses (`runs/known_misses_1.rst`):

- A pair of bins read within eight edges of a short output stall's first
  edge still waits for the rest of the stall, so after a stall of S cycles
  of 8 or less, two or three bins leave up to 12 + S edges after their last
  read, against 12.
- A drop of the window delay between pings by more than three bins within
  -5 to 1 stops the input, for two cycles at a drop from 0 to -5, because
  the write bound of 20 edges leaves the input too little lead. The
  specification derives it under Throughput and latency.

The rest that stays open is listed under Open below.

## Targets and results

Figures come from `release_12` (commit `af241f4`), which `release_13`
repeated figure for figure from an empty build folder. Later commits change
only documents and records. The run records in `runs/` hold the history. The IR
maps of `release_12` are `runs/ir_*.png`, each with its scale, the level's
share of the limit and the worst point marked.

| target | specification | lane | top | top after the IR ECO |
|---|---|---|---|---|
| clock, slow 1.08 V 125 C | 10 ns, setup uncertainty 0.3 ns | WNS +1.038 ns, TNS 0 | WNS +0.610 ns (recovery of `rst_n`), TNS 0 | +0.610 ns |
| hold, fast -40 C | uncertainty 0.05 ns | +0.057 ns | +0.089 ns | +0.089 ns |
| scan shift, 25 MHz | met | setup +27.75 ns, hold +0.057 ns | setup +1.68 ns, hold +0.089 ns | same |
| flat timing, top with lanes | met in every mode, lane budgets held | | setup +0.633 ns, hold +0.057 ns; registered lane inputs at most 1.33 of 6 ns, lane outputs at most 1.69 of 4 ns | |
| throughput | 2,048 cycles a 2,048-bin ping | 2,048 (bench workload) | 2,048; 64 at c = -8 and N = 64; 64 and 256 cycles a line at every TAPS | 2,048 |
| throughput across a drop of the window delay | one sample a cycle | | **missed**: 2,050 cycles for a ping followed by a drop of c from 0 to -5 (listed) | same netlist |
| latency, sample to ring write | at most 20 edges for window delays -5 to 1 | | 19 workload, 20 virus, on RTL and routed netlists (`make bench-latency`, `make bench-latency-netlist`) | same netlist |
| latency, last tap read to output | at most 12 edges | | 12 workload and virus (same runs); **missed** after a short output stall: 2 bins at up to 20 edges after an 8-cycle stall, 3 at 14 after a 2-cycle stall (listed) | same netlist |
| static IR drop, virus | 0.6% lane, 1.0% top, 1.6% together | VDD 0.0191%, VSS 0.0198% | VDD 0.838%, VSS 0.818% | VDD 0.718%, VSS 0.720% (ECO goal 0.8%) |
| static IR drop, sustained workload | same | VDD 0.0168%, VSS 0.0181% at 14.30 mW | not run | VDD 0.719%, VSS 0.722% |
| power, virus | at most 104 mW at the top (goal) | 14.99 mW | **112.4 mW** with the lanes (open) | 112.5 mW (open) |
| lane utilization | 52% | 52.59% | | |
| cells (estimates) | 15,000 a lane, 18,000 top, 78,000 placed | 15,048 placed | 38,944 synthesized, 48,730 placed; 108,922 placed in all | same cells |
| outline | 4:3 top, frozen at RTL freeze | die 1,588.8 x 1,013.04 um (1,609,518 um2, goal at most 1,610,000) | die 3,575.04 x 2,683.80 um (9,594,692 um2, goal at most 9,600,000) | same |
| channels between lanes | at most 40 um | | 39.84 um and 37.80 um | same |
| keep-out 400 x 400 um | empty on every layer | | empty | empty |
| DRC, LVS, antennas | clean | clean | clean | clean; the kit's extra DRC rules not run on these shapes |
| mutants, coverage | sign-off bars | 26/30, 16/20; 99.3% lines, 99.2% branches | 28/30, 18/20; 99.9% lines, 99.3% branches | same |
| own checks: floorplan and scan, scan shift, four-state, hand-off views and SDC, BIST over stuck bits, bench at TAPS 6, 8, 10 and 12, latency, recovery | pass | pass | pass (placed netlists with the lanes), two latency runs open as listed | floorplan check and the LEF in the views check pass on the ECO |
| sign-off verdict | SIGNOFF PASS | PASS | OPEN (power goal) | OPEN (power goal) |

The hand-off views check (`make views-check`, `runs/check_views.rst`) finds
that the LEF and Liberty views of both levels have the design's pins and
size, and that each corner's Liberty view gives every port slack within
10 ps of the routed level's (6.1 ps at most in `release_12`). It also reads each of the seven hand-off SDCs
(three modes a level and the lane abstract's) in a session that loads only
the views it goes with, and fails on any line that is not a plain SDC
command, on a name that the views lack and on any message of the timer.

Eight planted faults in `tests/faults/` show that the own checks can fail,
and sign-off's `faults` check runs them in a copy of the project: a BIST
engine that never reads (caught by `make bench-faults`), a lane bank turned
the wrong way (the floorplan check), a lane scan flop whose scan enable is
tied low (the scan shift simulation), output valid flags without reset
(the four-state simulation), delay cells at the lane's clock root and on
both branches below it (flat timing, hold into the lane), a lane fast view
that carries the slow corner's delays (the views check), and an extra
register on the lane's write path and another on its output path (the
workload and virus latency runs). Sign-off copies the project without its
own folder, so the flat timing fault runs the same script on the flow's
netlists and fast-corner extraction (`make flat-timing-flow`). On the clean
build of `release_12` that reads hold +0.027 ns in `func`, and +0.157 ns
into the lanes, against -0.448 ns into the lanes with the fault.

`make bench-latency` measures both latency bounds end to end in the
workload and virus runs, in a run with output stalls (`output_stall`) and
in a run across drops of the window delay (`ping_rate`). Probes bound into the lanes' write ports and the
ring banks' pins (`tests/latency_probes.sv`) tie each bin's ring write to
the last input sample that its Farrow window needs, and each output bin to
the last bank read of its pair. Sign-off's bench may not reach into the
design, so these runs stay outside it and their figures are not sign-off
figures. `make bench-latency-netlist` runs the same measurement on the
routed netlists of both levels, and `make signoff` runs both. The virus
meets the write bound with no margin (20 edges), and the output bound is met
exactly while the output runs, as the plan has it. How the edges are counted
is given in the specification. The `output_stall` and `ping_rate` runs miss,
as the status above says. Their targets stand in `signoff/pending`, and such
a run ends open rather than failed only when every error it prints is the
listed miss (`runs/known_misses_1.rst`). `make bench-recovery` runs the
framing liveness test and two tests that model placement skew at a core
reset by forcing flops in a bound module (`tests/reset_skew.sv`): the AHB
slave's state and request, and the kernel write port's enables.

The top's own logic is about twice its 18,000-cell estimate. The Farrow
resampler and the rotator, built to the bit-exact formulas of the
specification, take about 14,000 cells, and the double-buffered header and
the 64-bit delay and phase generators about 7,500 more. TAPS is 6, the length
that brings the lane nearest its 15,000-cell estimate (cells by module at
every allowed length in `runs/lane_sizing_1.rst`). `make bench-taps` runs
the grid test against the model's data and measures the line rate at TAPS 6,
8, 10 and 12.

## Open

- Hold is thin inside the lane: +0.057 ns at the fast corner, at a bank's
  memory enable, in the lane's sign-off and in flat timing alike.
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
- At the top after the IR ECO the sustained workload's worst drop is 0.001
  to 0.002 points above the virus's (VDD 0.719% against 0.718%, VSS 0.722%
  against 0.720%), although it draws 0.19 mW less. In `release_5` the
  difference came from the regrid controller, whose activity depends on the
  ping positions and weights. The worst VDD points of both loads lie
  together in the west strip and the worst VSS points at the same lane. The
  virus remains the larger load in total at both levels.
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
- The kit's extra DRC rules last ran in `release_4`, on shapes that later
  runs rebuilt, and were not run on `release_12`'s.
- Tracks whose window delay changes steeply inside a ping, or takes a random
  value each ping, break the write bound within -5 to 1 bins at the last
  bins of a ping and after a fall of c, at up to 24 edges against 20
  (`runs/window_rate_1.rst`). Release 1.0 does the same. No committed test
  runs such a track.
- Two source faults can still stall a source that waits for each frame to
  be taken: a spurious early `tlast`, and header beats that stop without
  `tlast` before a ninth. The specification forbids both. That no other
  framing error can stall the streams rests on reasoning and on random runs
  against the model, not on a proof.
- The address and data of both BIST engines share the core reset with their
  memory enables, so a BIST write cut by a reset could land on another word.
  A BIST run writes every word and starts again after a reset, and the kernel
  must be loaded after BIST anyway, so this is left as it is.
- The workload test fails at TAPS 10 and 12 on a check of the bench itself
  (its input and output windows overlap less than two pings), as on release
  1.0. `make bench-taps` runs only the grid and line-rate tests there.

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
    make bench-recovery # framing liveness and the core reset skew runs
    make signoff     # both levels and the ECO to GDS, the sign-off command on each
                     # at the release bars, the sustained-workload IR runs and the
                     # own checks (SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record writes
                     # the figures to runs/signoff.csv instead, and is the form
                     # that runs while signoff/pending has rows)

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
