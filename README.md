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

![Routed top](runs/top_route_7.png)

## Status

The block is not signed off at either level. Commit `9069080` mends two
defects of the RTL that release_12 laid out, and both levels and the IR ECO
were laid out again from it. `make signoff` of that commit in a fresh clone
with an empty build folder laid out every level, and stopped at a planted
fault whose script no longer found the new lane's clock branches. Run again
in the same folder at `e312c60`, which mends that script and changes no
layout input, it ended with exit 0 (`release_14`, `runs/release_14.rst`)
and gave **SIGNOFF OPEN** at every level: the lane on its mutant score and the top and the ECO on the power
goal, both listed in `signoff/pending` with their figures. Every other
check passed at all three levels. `make ci` passed on `433ff43` in
530 s, with an empty home folder.

Mended in this release, each with a test that failed before the mend:

- Every lane bin now has its own last tap read, timed on the merge's
  credits, so bins read just after a short output stall leave at most 12
  edges after that read (`make bench-latency-short_stalls`, which found up
  to 18 before; `runs/short_stalls_1.rst`). While the output runs every bin
  leaves 8 edges after its read.
- A source that waits for each frame to be taken no longer stalls after
  several framing errors in a row: a lost header drops a ping only when no
  header waits, or when the headers that wait show a source that runs
  ahead (`make bench-recovery`, six tracks of two or three faults in a row;
  `runs/framing_wait_1.rst`).

Still open and listed in `signoff/pending`:

- Where the window delay falls by more than three bins, inside a ping or
  between pings, the input stops for a cycle for every further bin, so
  such pings take more than N cycles (2,050 for a drop from 0 to -5 at
  N = 2,048; 259 for four 64-bin pings stepping from 1 to -5; 67 for a
  64-bin ping falling from 1 to -5). Holding one sample a cycle as well as
  the write bound would need a path from sample to ring write of 14 edges,
  three fewer than the plan's 17 (`runs/window_rate_2.rst`).
- The top's power goal, and the lane's mutant score (25 of 30 against 26),
  which the lane change cost because the lane's output queue is now out of
  reach of any test.

The rest that stays open is listed under Open below.

## Targets and results

Figures come from `release_14` (commit `e312c60`). Later commits change
only documents and records. The run records in `runs/` hold the history. The IR
maps of `release_14` are `runs/ir_*.png`, each with its scale, the level's
share of the limit and the worst point marked.

| target | specification | lane | top | top after the IR ECO |
|---|---|---|---|---|
| clock, slow 1.08 V 125 C | 10 ns, setup uncertainty 0.3 ns | WNS +1.077 ns, TNS 0 | WNS +0.221 ns (recovery of `rst_n`), TNS 0 | +0.221 ns |
| hold, fast -40 C | uncertainty 0.05 ns | +0.057 ns | +0.059 ns | +0.059 ns |
| scan shift, 25 MHz | met | setup +27.43 ns, hold +0.057 ns | setup +1.46 ns, hold +0.059 ns | same |
| flat timing, top with lanes | met in every mode, lane budgets held | | setup +0.329 ns, hold +0.003 ns; registered lane inputs at most 1.48 of 6 ns, lane outputs at most 2.55 of 4 ns | |
| throughput | 2,048 cycles a 2,048-bin ping | 2,048 (bench workload) | 2,048; 64 at c = -8 and N = 64; 64 and 256 cycles a line at every TAPS | 2,048 |
| throughput across falls of the window delay | one sample a cycle | | **missed** where c falls more than three bins: 2,050 cycles for a ping before a drop from 0 to -5, 259 for four 64-bin pings at c = 1, -1, -3, -5, 67 for a 64-bin ping falling from 1 to -5 (listed) | same netlist |
| latency, sample to ring write | at most 20 edges for window delays -5 to 1 | | 19 workload, 20 virus, 19 and 18 in the fall and stall runs, on RTL and routed netlists (`make bench-latency`, `make bench-latency-netlist`) | same netlist |
| latency, last tap read to output | at most 12 edges | | 8 workload and virus; 12 after stalls of one to six cycles (`short_stalls`), 10 after an 8-cycle one (same runs) | same netlist |
| static IR drop, virus | 0.6% lane, 1.0% top, 1.6% together | VDD 0.0227%, VSS 0.0144% | VDD 0.801%, VSS 0.777% | VDD 0.692%, VSS 0.685% (ECO goal 0.8%) |
| static IR drop, sustained workload | same | VDD 0.0229%, VSS 0.0135% at 13.70 mW | not run | VDD 0.695%, VSS 0.688% |
| power, virus | at most 104 mW at the top (goal) | 14.07 mW | **107.9 mW** with the lanes (open) | 107.9 mW (open) |
| lane utilization | 52% | 53.92% | | |
| cells (estimates) | 15,000 a lane, 18,000 top, 78,000 placed | 15,215 placed | 39,047 synthesized, 48,586 placed; 109,446 placed in all | same cells |
| outline | 4:3 top, frozen at RTL freeze | die 1,588.8 x 1,013.04 um (1,609,518 um2, goal at most 1,610,000) | die 3,575.04 x 2,683.80 um (9,594,692 um2, goal at most 9,600,000) | same |
| channels between lanes | at most 40 um | | 39.84 um and 37.80 um | same |
| keep-out 400 x 400 um | empty on every layer | | empty | empty |
| DRC, LVS, antennas | clean | clean | clean | clean; the kit's extra DRC rules not run on these shapes |
| mutants, coverage | sign-off bars | **25/30** (open), 14/20; 97.2% lines, 96.2% branches | 27/30, 18/20; 99.4% lines, 98.8% branches | same |
| own checks: floorplan and scan, scan shift, four-state, hand-off views and SDC, BIST over stuck bits, bench and latency at TAPS 6, 8, 10 and 12, latency, recovery | pass | pass | pass (placed netlists with the lanes), four latency runs open as listed | floorplan check and the LEF in the views check pass on the ECO |
| sign-off verdict | SIGNOFF PASS | OPEN (mutants) | OPEN (power goal, and the lane) | OPEN (power goal, and the lane) |

The hand-off views check (`make views-check`, `runs/check_views.rst`) finds
that the LEF and Liberty views of both levels have the design's pins and
size, and that each corner's Liberty view gives every port slack within
10 ps of the routed level's (6.0 ps at most in `release_14`). It also reads each of the seven hand-off SDCs
(three modes a level and the lane abstract's) in a session that loads only
the views it goes with, and fails on any line that is not a plain SDC
command, on a name that the views lack and on any message of the timer.

Eight planted faults in `tests/faults/` show that the own checks can fail,
and sign-off's `faults` check runs them in a copy of the project: a BIST
engine that never reads (caught by `make bench-faults`), a lane bank turned
the wrong way (the floorplan check), a lane scan flop whose scan enable is
tied low (the scan shift simulation), output valid flags without reset
(the four-state simulation), delay cells at the lane's clock root and on
every branch below it (flat timing, hold into the lane), a lane fast view
that carries the slow corner's delays (the views check), and an extra
register on the lane's write path and another on its output path (the
workload and virus latency runs; the output register now shows as bins that
leave more than 8 edges after their last read while the output runs, since
the lane's credit pacing keeps them within 12). Sign-off copies the project without its
own folder, so the flat timing fault runs the same script on the flow's
netlists and fast-corner extraction (`make flat-timing-flow`). On the clean
build of `release_14` that reads hold +0.029 ns in `func`, and +0.216 ns
into the lanes, against -0.741 ns into the lanes with the fault.

`make bench-latency` measures both latency bounds end to end in the
workload and virus runs, in two runs with output stalls (`output_stall`,
and `short_stalls` with stalls of one to six cycles) and in two runs across
falls of the window delay (`ping_rate` and `delay_falls`). Probes bound
into the lanes' write ports and the ring banks' pins
(`tests/latency_probes.sv`) tie each bin's ring write to the last input
sample that its Farrow window needs, and each output bin to its own last
tap read, and the testbench checks every pair's read schedule. Sign-off's
bench may not reach into the design, so these runs stay outside it and
their figures are not sign-off figures. `make bench-latency-netlist` runs
the same measurement on the routed netlists of both levels, and `make
signoff` runs both. The virus meets the write bound with no margin (20
edges). While the output runs every bin leaves 8 edges after its last read,
and after a stall at most 12. How the edges are counted is given in the
specification. The `ping_rate` and `delay_falls` runs miss one sample a
cycle, as the status above says. Their targets stand in `signoff/pending`,
and such a run ends open rather than failed only when every error it prints
is the listed miss (`runs/known_misses_1.rst`). `make bench-taps` runs the
virus, `output_stall` and `short_stalls` latency runs at TAPS 8, 10 and 12
too, and the workload run at 8. `make bench-recovery` runs the framing
liveness test and two tests that model placement skew at a core reset by
forcing flops in a bound module (`tests/reset_skew.sv`): the AHB slave's
state and request, and the kernel write port's enables.

The top's own logic is about twice its 18,000-cell estimate. The Farrow
resampler and the rotator, built to the bit-exact formulas of the
specification, take about 14,000 cells, and the double-buffered header and
the 64-bit delay and phase generators about 7,500 more. TAPS is 6, the length
that brings the lane nearest its 15,000-cell estimate (cells by module at
every allowed length in `runs/lane_sizing_1.rst`). `make bench-taps` runs
the grid test against the model's data and measures the line rate at TAPS 6,
8, 10 and 12.

## Open

- Hold is thin: +0.057 ns inside the lane at the fast corner, at a bank's
  data pin, and +0.003 ns in flat timing from `s_axis_header_tdata[2]` into
  the header buffer, where the top's own sign-off, which budgets the port
  by its SDC, reads +0.059 ns.
- In the lane 5 of 30 drawn mutants and 6 of 20 control mutants survive,
  at the top 3 and 2. The lane's score is under
  its bar and stands in `signoff/pending`. Since every lane bin has its own
  last read, the lane never runs out of credits, so its output queue holds
  no bin and a mutant of its write pointer cannot be caught: the queue and
  its credit count are kept, although no case of the specification now
  reaches them. The other lane survivors hold a capture enable or the write
  buffer's input valid high (each rewrites what is already there), tie a
  clock gate's test enable low (seen only in scan), or drop the BIST read
  enable's reset. One earlier survivor, the lane BIST's read enable stuck
  at 0, shows only with a faulty memory and is caught by `make
  bench-faults`, which sign-off does not count.
- The block has no Activ or metal fill and misses the kit's density
  minima, which sign-off does not check. The integration notes give the
  densities measured by hand and leave the fill to the chip.
- At the top after the IR ECO the sustained workload's worst drop is 0.003
  points above the virus's (VDD 0.695% against 0.692%, VSS 0.688% against
  0.685%), although it draws 0.2 mW less. In `release_5` the
  difference came from the regrid controller, whose activity depends on the
  ping positions and weights. The worst VDD points of both loads lie
  together in the west strip and the worst VSS points at the same lane. The
  virus remains the larger load in total at both levels.
- The latency figures come from the project's own runs, not from sign-off,
  whose bench may not reach into the design. The write bound has no margin
  under the virus (20 of 20 edges) and one edge in the sustained workload,
  so the planted extra write register is caught only by the virus run. Bins
  whose window delay lies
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
  runs rebuilt, and were not run on `release_14`'s.
- A window delay that falls by one bin at four or more bins in a row makes
  the last of the bins that share a sample wait four cycles or more, so it
  misses the write bound whatever the input does (specification,
  Throughput and latency). Tracks with a random c each ping reached 24
  edges in `runs/window_rate_1.rst`. No committed run builds such tracks;
  the `delay_falls` tracks fall more slowly and stay within 20 edges.
- At TAPS 10 and 12, a ring write that arrives as a line starts back to
  back with the one before, or as a pair starts from idle, can wait two or
  three cycles and miss the write bound by up to two edges (specification,
  Lane operation). The latency runs at those lengths saw such waits but no
  miss. TAPS 6, the built length, is not affected.
- Framing: a spurious early `tlast`, header beats or a frame that stop
  without `tlast` before their length, and a source that holds ping k until
  header k has been taken while sending header k+1 before ping k starts
  can still stall a source that waits for each frame. The interface forbids
  all of them. That no other order stalls after framing errors rests on a
  cycle model of the rule over every set of up to four faults in the first
  frames, and on the bench's liveness tracks, not on a proof. The liveness
  tracks of faults in a row judge liveness and error bits, not pairing. The
  reference model judges a ping when its first sample is offered, so it
  cannot see a ping offered before the second of two headers is complete.
- Left free, the regrid controller is placed along the west and south
  strips. A top placement of an intermediate RTL of this release stretched
  the weight scaler over 1 mm of the west strip (-17 ns) and overflowed the
  strip's south end in global routing. A placement region in the north band
  for the front end and the regrid controller cured the overflow but cost
  2.9 ns of setup and broke hold at global routing, so it was not kept; the
  final RTL placed as release_12 did. The top's placement is therefore
  sensitive to small changes of the netlist.
- The address and data of both BIST engines share the core reset with their
  memory enables, so a BIST write cut by a reset could land on another word.
  A BIST run writes every word and starts again after a reset, and the kernel
  must be loaded after BIST anyway, so this is left as it is.
- The workload test fails at TAPS 10 and 12 on a check of the bench itself
  (its input and output windows overlap less than two pings), as on release
  1.0. `make bench-taps` leaves the workload run out there and runs the
  grid, line-rate, virus and stall runs.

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
