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

![Routed top](runs/top_route_8.png)

## Status

The lane is signed off. The top and the IR ECO are not: they stand open on
the top's power goal alone. Commit `225d422` mends three defects of the RTL
that release_14 laid out, and both levels and the IR ECO were laid out
again from it. `make signoff` of that commit ran in a fresh clone with an
empty build folder (`release_15`, `runs/release_15.rst`), after three
earlier invocations in the same folder had stopped at checks that the new
layout exposed. One of the commits that mended them changed the top's
placement script, and the top was laid out again from placement.
It gave **SIGNOFF PASS** for `moco_lane` and **SIGNOFF OPEN** for `moco`
and `moco_eco`, every other check passing at all three levels. Its own
checks then ran by their targets at `e4ad22d`, and all passed apart from
two listed misses. `make ci` passed on `2eae70c` in 658 s, with an empty
home folder.

Mended in this release, each with its run:

- Falls of the window delay c from 1 to -5, inside a ping or from ping to
  ping, at any slope or along a curve, now keep one sample a cycle and write
  every bin within 20 edges (`make bench-latency-delay_falls` and
  `-window_steps`; before: 66 and 67 cycles a 64-bin ping and up to 21
  edges). The input is let in as far ahead as c = 1 needs, and the path from
  a sample to its ring write is 13 edges (`runs/window_rate_3.rst`).
- At TAPS 10 and 12 a ring write waits one cycle at most for its banks, so
  bins at c = -5 are written within 20 edges there too (`make
  bench-taps`, `window_steps`; before: 21 edges at TAPS 12,
  `runs/bank_wait_1.rst`). TAPS 6, the built length, has the same netlists
  with or without this change.
- The lane's output queue, which never held a bin, is gone. The lane now
  catches 26 of its 30 drawn mutants, against 25, and meets its bar.

Still open and listed in `signoff/pending`:

- The top's power goal: 108.8 mW on the virus against 104 mW.
- A fall of c from above 1 to -5 cannot keep one sample a cycle in any
  design, and the block keeps the write bound instead: 70 cycles a 64-bin
  ping for falls from 7 (`delay_high`, `delay_cubic`).
- The write bus, which lost its port register for the 13-edge path, reaches
  `u_lane2` and `u_lane3` 6.33 and 7.09 ns after the clock, against the
  top's 6 ns share of a lane input. The paths meet by +1.568 ns in flat
  timing.

The rest that stays open is listed under Open below.

## Targets and results

Figures come from `release_15` (commit `225d422`, own checks at `e4ad22d`).
Later commits change only documents and records. The run records in `runs/`
hold the history. The IR maps of `release_15` are `runs/ir_*.png`, each with
its scale, the level's share of the limit and the worst point marked.

| target | specification | lane | top | top after the IR ECO |
|---|---|---|---|---|
| clock, slow 1.08 V 125 C | 10 ns, setup uncertainty 0.3 ns | WNS +0.937 ns, TNS 0 | WNS +0.764 ns, TNS 0 | +0.762 ns |
| hold, fast -40 C | uncertainty 0.05 ns | +0.027 ns | +0.069 ns | +0.069 ns |
| scan shift, 25 MHz | met | setup +27.16 ns, hold +0.027 ns | setup +1.35 ns, hold +0.069 ns | same |
| flat timing, top with lanes | met in every mode, lane budgets held | | setup +0.764 ns, hold +0.027 ns; lane outputs at most 2.44 of 4 ns; registered lane inputs at most 7.09 of 6 ns (**open**, the write bus at `u_lane2` and `u_lane3`) | |
| throughput | 2,048 cycles a 2,048-bin ping | 2,048 (bench workload) | 2,048; 64 at c = -8 and N = 64; 64 and 256 cycles a line at every TAPS | 2,048 |
| throughput across falls of the window delay | one sample a cycle | | 2,048 for a drop from 0 to -5; 64 for every 64-bin fall from 1 to -5; 70 for falls from 7, which no design can follow (listed) | same netlist |
| latency, sample to ring write | at most 20 edges for window delays -5 to 1 | | 16 workload, 20 virus, at most 20 in every fall track, on RTL and routed netlists (`make bench-latency`, `make bench-latency-netlist`); 20, 20 and 19 at TAPS 8, 10 and 12 | same netlist |
| latency, last tap read to output | at most 12 edges | | 8 workload and virus; 12 after stalls of one to six cycles (`short_stalls`), 10 after an 8-cycle one (same runs) | same netlist |
| static IR drop, virus | 0.6% lane, 1.0% top, 1.6% together | VDD 0.0176%, VSS 0.0183% | VDD 0.741%, VSS 0.719% | VDD 0.655%, VSS 0.639% (ECO goal 0.8%) |
| static IR drop, sustained workload | same | VDD 0.0168%, VSS 0.0175% at 13.18 mW | not run | VDD 0.656%, VSS 0.639% at 108.6 mW |
| power, virus | at most 104 mW at the top (goal) | 13.48 mW | **108.8 mW** with the lanes (open) | 108.8 mW (open) |
| lane utilization | 52% | 51.74% | | |
| cells (estimates) | 15,000 a lane, 18,000 top, 78,000 placed | 15,013 placed | 41,811 synthesized, 51,459 placed; 111,511 placed in all | same cells |
| outline | 4:3 top, frozen at RTL freeze | die 1,588.8 x 1,013.04 um (1,609,518 um2, goal at most 1,610,000) | die 3,575.04 x 2,683.80 um (9,594,692 um2, goal at most 9,600,000) | same |
| channels between lanes | at most 40 um | | 39.84 um and 37.80 um | same |
| keep-out 400 x 400 um | empty on every layer | | empty | empty |
| DRC, LVS, antennas | clean | clean | clean | clean; the kit's extra DRC rules not run on these shapes |
| mutants, coverage | sign-off bars | 26/30, 15/20; 98.9% lines, 98.7% branches | 27/30, 18/20; 99.8% lines, 99.1% branches | same |
| own checks: floorplan and scan, scan shift, four-state, hand-off views and SDC, BIST over stuck bits, bench and latency at TAPS 6, 8, 10 and 12, latency, recovery | pass | pass | pass (placed netlists with the lanes); `delay_high` and flat timing's lane budgets open as listed | floorplan check and the LEF in the views check pass on the ECO |
| sign-off verdict | SIGNOFF PASS | **PASS** | OPEN (power goal) | OPEN (power goal) |

The hand-off views check (`make views-check`, `runs/check_views.rst`) finds
that the LEF and Liberty views of both levels have the design's pins and
size, and that each corner's Liberty view gives every port slack within
10 ps of the routed level's (5.5 ps at most in `release_15`). It also reads
each of the seven hand-off SDCs (three modes a level and the lane
abstract's) in a session that loads only the views it goes with, and fails
on any line that is not a plain SDC command, on a name that the views lack
and on any message of the timer.

Eight planted faults in `tests/faults/` show that the own checks can fail,
and sign-off's `faults` check runs them in a copy of the project: a BIST
engine that never reads (caught by `make bench-faults`), a lane bank turned
the wrong way (the floorplan check of the lane with its clock tree), a lane
scan flop whose scan enable is tied low (the scan shift simulation), output
valid flags without reset (the four-state simulation), delay cells at the
lane's clock root and on every branch below it (flat timing, hold into the
lane), a lane fast view that carries the slow corner's delays (the views
check), and extra registers on the lane's write path and on its output path
(the workload and virus latency runs). One extra write register does not
show: it moves the writes off the read cycles that made the virus's slowest
bins wait for their bank, and every run still meets 20 edges, so the fault
adds two. The output register shows as bins that leave more than 8 edges
after their last read while the output runs, since the lane's credit pacing
keeps them within 12. Sign-off copies the project without its own folder, so
the flat timing fault runs the same script on the flow's netlists and
fast-corner extraction (`make flat-timing-flow`).

`make bench-latency` measures both latency bounds end to end in the
workload and virus runs, in two runs with output stalls (`output_stall`,
and `short_stalls` with stalls of one to six cycles) and in four runs across
falls of the window delay (`ping_rate`, `delay_falls`, `window_steps` and
`delay_high`). Probes bound into the lanes' write ports and the ring banks'
pins (`tests/latency_probes.sv`) tie each bin's ring write to the last input
sample that its Farrow window needs, and each output bin to its own last tap
read, and the testbench checks every pair's read schedule. Sign-off's bench
may not reach into the design, so these runs stay outside it and their
figures are not sign-off figures; the sign-off bench judges the input rate
of every fall track without probes. `make bench-latency-netlist` runs the
same measurement on the routed netlists of both levels, and `make signoff`
runs both. While the output runs every bin leaves 8 edges after its last
read, and after a stall at most 12. How the edges are counted is given in
the specification. A run whose target stands in `signoff/pending` ends open
rather than failed only when every error it prints is the listed miss
(`runs/known_misses_1.rst`), and flat timing does the same for the listed
lane budgets. `make bench-taps` runs the virus, `output_stall`,
`short_stalls` and `window_steps` latency runs at TAPS 8, 10 and 12 too, and
the workload run at 8. `make bench-recovery` runs the framing liveness test
and two tests that model placement skew at a core reset by forcing flops in
a bound module (`tests/reset_skew.sv`).

The top's own logic is 41,811 cells synthesized and 51,459 placed, against
its 18,000-cell estimate. The Farrow resampler and the rotator, built to the
bit-exact formulas of the specification, take about 15,000 cells, and the
double-buffered header and the 64-bit delay and phase generators about 7,000
more. TAPS is 6, the length that brings the lane nearest its 15,000-cell
estimate (cells by module at every allowed length in
`runs/lane_sizing_1.rst`).

## Open

- The write bus's lane budgets: it reaches `u_lane2` and `u_lane3` 6.33 and
  7.09 ns after the clock, against the top's 6 ns share, because it left
  the rotator's output register without a port register and the top's flow
  times it against the lane's Liberty view only. The lanes' sign-off assumed
  6 ns. The paths meet by +1.568 ns in flat timing. Listed as
  `flat-timing`.
- Hold is thin inside the lane: +0.027 ns at the fast corner, a BIST write
  bit into a bank's data pin, in the lane's sign-off and in flat timing.
- Bins that share their last sample wait one cycle for each bin before them
  that shares it, whatever the input does. A fall of c at every bin from
  above 1, or the last bins of a ping whose c falls from above 1, can have
  more than six, and such a bin misses the write bound by the excess (25
  edges for a unit fall from 7 to -5, measured in a review run). No
  committed run builds such a track.
- Above c = 1 the throttle estimates k of the next two bins from the delay
  and its first two differences, cut to 8 fraction bits and without D3. The
  estimate can only be low, so where k of a coming bin lies just above an
  integer a bin can wait a cycle for its sample above c = 1. This was found
  by reasoning and not measured.
- At TAPS 10 and 12 a line start now runs from the lane's `line_ready`
  register through one gate to the lane port's register. That path exists
  only at those lengths, which are not laid out, so it has not been timed.
  A start that still lands late costs the line's first pair up to two
  cycles.
- The lane's output queue was dead logic with no behaviour, so no testbench
  test could fail before its removal. The lane's sign-off mutant score is
  the measure. In the lane 4 of 30 drawn mutants and 5 of 20 control
  mutants survive, at the top 3 and 2: a bank's read-done flag held high, a
  capture clock gate's test enable tied low (seen only in scan), the BIST
  read enable without its reset, and the write buffer's input valid held
  high (it rewrites what a bank already holds).
- The placed lane reads 48.55% utilization before its clock tree, under
  the 52% +- 3 that lane utilization holds with the tree and repair
  (51.74% routed), so the floorplan check of the placed lane reads the lane
  with its tree (50.21%).
- The block has no Activ or metal fill and misses the kit's density
  minima, which sign-off does not check. The integration notes give the
  densities measured by hand in `release_14` and leave the fill to the chip.
- At the top after the IR ECO the sustained workload's worst VDD drop is
  0.001 points above the virus's (0.656% against 0.655%), although it draws
  0.3 mW less. The virus remains the larger load in total at both levels.
- The latency figures come from the project's own runs, not from sign-off,
  whose bench may not reach into the design. The write bound has no margin
  under the virus and in the fall tracks (20 of 20 edges).
- The hand-off SDCs name one reference pin for the port budgets, the one
  nearest the tree's mean arrival at the slow corner. Sign-off picks that pin
  again at each corner. The difference was not measured.
- On the top's IR maps each lane is one instance at its centre, as the top's
  IR run sees it, so the top's worst VSS point is drawn at `u_lane2`'s
  centre rather than at its supply pins.
- The kit's extra DRC rules last ran in `release_4`, and the stricter antenna
  deck and the density deck in `release_14`; none ran on `release_15`'s
  shapes.
- Framing: a spurious early `tlast`, header beats or a frame that stop
  without `tlast` before their length, and a source that holds ping k until
  header k has been taken while sending header k+1 before ping k starts
  can still stall a source that waits for each frame. The interface forbids
  all of them. That no other order stalls after framing errors rests on a
  cycle model of the rule over every set of up to four faults in the first
  frames, and on the bench's liveness tracks, not on a proof.
- The top's placement is sensitive to small changes of the netlist: with
  release_14's script this release's RTL failed global routing twice
  (`runs/top_place_3.rst`). Routability-driven placement and two regions
  closed it, but each setting was tried once.
- The address and data of both BIST engines share the core reset with their
  memory enables, so a BIST write cut by a reset could land on another word.
  A BIST run writes every word and starts again after a reset, and the kernel
  must be loaded after BIST anyway, so this is left as it is.
- The workload test fails at TAPS 10 and 12 on a check of the bench itself
  (its input and output windows overlap less than two pings), as on release
  1.0. `make bench-taps` leaves the workload run out there.
- The bench-built fall tracks are checked for framing, counts, error bits
  and both figures, not against the model, which has no case for them.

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
