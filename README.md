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

![Routed top](runs/top_route_9.png)

## Status

The lane is signed off. The top and the IR ECO are not: they stand open on
the top's power goal alone. Commit `3cb16ba` mends two defects of the input
throttle above window delay c = 1 in the RTL that release_15 laid out, and
both levels and the IR ECO were laid out again from it. The top's placement
script changed with it, because the larger front end no longer routed with
release_15's script (`runs/top_place_4.rst`). `make signoff` of that commit
ran once in a fresh clone with an empty build folder (`release_16`,
`runs/release_16.rst`). It gave **SIGNOFF PASS** for `moco_lane` and
**SIGNOFF OPEN** for `moco` and `moco_eco`, every other check passing at all
three levels, and its own checks passed apart from the listed misses.
`make ci` passed on `3cb16ba` in 1,488 s with an empty home folder, while
the release ran beside it, and on `6760b24` in 1,297 s on its own, a little
over its 20-minute aim because the sign-off bench's rate test and the
latency runs now hold the new tracks.

Mended in this release, each with its run:

- A steady c above 1 where the delay lies just above an integer now keeps
  one sample a cycle: 64 cycles a 64-bin ping at c = 3 and 2 and along a
  curve, and 2,048 a 2,048-bin ping (`make bench-latency-delay_above`;
  before: 123, 124, 68 and 4,091). The throttle's look-ahead no longer
  estimates k from delay terms cut to 8 fraction bits. A second delay
  generator with the full terms runs eleven bins ahead of bin issue.
- A fall of c from above 1 stops the input only as far as the write bound
  needs: c = 3 and 1, 3 and -2, and 3 falling to 1 inside each ping run at
  64 cycles a ping, and c = 6 and 1 at 66 and 64 (`make
  bench-latency-falls_above`; before: 66, 66, 66, and 69 and 64). Every bin
  from -5 to 1 is written within 20 edges. The limit keeps any lead that the
  bins have needed and is cut only where a bin from -5 to 1 would wait more
  than six cycles or the window would lose a tap (`runs/window_rate_4.rst`).
- A review of that change found two more faults, each with a failing track,
  and both are mended: steep falls wrote bins up to 22 edges after their
  last sample, and pings at c = 2 and -7 cost the input a cycle
  (`make bench-latency-delay_steep`, design review R36 and R37).

Still open and listed in `signoff/pending`:

- The top's power goal: 110.8 mW on the virus against 104 mW.
- A fall of c from 7 to -5 inside a ping cannot keep one sample a cycle in
  any design, and the block keeps the write bound instead: 70 cycles a 64-bin
  ping (`delay_high`, `delay_cubic`), the least that the bound allows.
- The write bus reaches `u_lane0`, `u_lane2` and `u_lane3` 6.10, 6.22 and
  7.26 ns after the clock, against the top's 6 ns share of a lane input.
  Every path meets in flat timing.

The rest that stays open is listed under Open below.

## Targets and results

Figures come from `release_16` (commit `3cb16ba`). Later commits add the
`headers_late` run and change documents and records; that run ran in the
same folder on RTL and on the routed netlists. The run records in `runs/`
hold the history. The IR maps of `release_16` are `runs/ir_*.png`, each with
its scale, the level's share of the limit and the worst point marked.

| target | specification | lane | top | top after the IR ECO |
|---|---|---|---|---|
| clock, slow 1.08 V 125 C | 10 ns, setup uncertainty 0.3 ns | WNS +0.937 ns, TNS 0 | WNS +0.887 ns, TNS 0 | +0.887 ns |
| hold, fast -40 C | uncertainty 0.05 ns | +0.027 ns | +0.077 ns | +0.077 ns |
| scan shift, 25 MHz | met | setup +27.16 ns, hold +0.027 ns | setup +1.38 ns, hold +0.077 ns | same |
| flat timing, top with lanes | met in every mode, lane budgets held | | setup +0.910 ns, hold +0.027 ns; lane outputs at most 2.54 of 4 ns; registered lane inputs at most 7.26 of 6 ns (**open**, the write bus at `u_lane0`, `u_lane2` and `u_lane3`) | |
| throughput | 2,048 cycles a 2,048-bin ping | 2,048 (bench workload) | 2,048; 64 at c = -8 and N = 64; 64 and 256 cycles a line at every TAPS | 2,048 |
| throughput across changes of the window delay | one sample a cycle | | 2,048 for a drop from 0 to -5; 64 for every 64-bin fall from 1 to -5, for c = 2 and 3 held just above the integer (2,048 at N = 2,048), and for falls from 3 to 1 and -2; 66 and 64 for c = 6 and 1 in turn, 68 and 67 for steep falls from 5 and 4, 70 for falls from 7, each the least that the write bound allows (falls from 7 listed) | same netlist |
| latency, sample to ring write | at most 20 edges for window delays -5 to 1 | | 16 workload, 20 virus, at most 20 in every fall track, 14 with every header late, on RTL and routed netlists (`make bench-latency`, `make bench-latency-netlist`); 20, 20 and 19 at TAPS 8, 10 and 12 | same netlist |
| latency, last tap read to output | at most 12 edges | | 8 workload and virus; 12 after stalls of one to six cycles (`short_stalls`), 10 after an 8-cycle one (same runs) | same netlist |
| static IR drop, virus | 0.6% lane, 1.0% top, 1.6% together | VDD 0.0176%, VSS 0.0183% | VDD 0.705%, VSS 0.703% | VDD 0.611%, VSS 0.625% (ECO goal 0.8%) |
| static IR drop, sustained workload | same | VDD 0.0168%, VSS 0.0175% at 13.18 mW | not run | VDD 0.611%, VSS 0.625% at 110.4 mW |
| power, virus | at most 104 mW at the top (goal) | 13.52 mW | **110.8 mW** with the lanes (open) | 110.8 mW (open) |
| lane utilization | 52% | 51.74% | | |
| cells (estimates) | 15,000 a lane, 18,000 top, 78,000 placed | 15,013 placed | 44,668 synthesized, 56,846 placed; 116,898 placed in all | same cells |
| outline | 4:3 top, frozen at RTL freeze | die 1,588.8 x 1,013.04 um (1,609,518 um2, goal at most 1,610,000) | die 3,575.04 x 2,683.80 um (9,594,692 um2, goal at most 9,600,000) | same |
| channels between lanes | at most 40 um | | 39.84 um and 37.80 um | same |
| keep-out 400 x 400 um | empty on every layer | | empty | empty |
| DRC, LVS, antennas | clean | clean | clean | clean; the kit's extra DRC rules not run on these shapes |
| mutants, coverage | sign-off bars | 26/30, 15/20; 98.9% lines, 98.7% branches | 26/30, 18/20; 99.8% lines, 99.0% branches | same |
| own checks: floorplan and scan, scan shift, four-state, hand-off views and SDC, BIST over stuck bits, bench and latency at TAPS 6, 8, 10 and 12, latency, recovery | pass | pass | pass (placed netlists with the lanes); `delay_high` and flat timing's lane budgets open as listed | floorplan check and the LEF in the views check pass on the ECO |
| sign-off verdict | SIGNOFF PASS | **PASS** | OPEN (power goal) | OPEN (power goal) |

The hand-off views check (`make views-check`, `runs/check_views.rst`) finds
that the LEF and Liberty views of both levels have the design's pins and
size, and that each corner's Liberty view gives every port slack within
10 ps of the routed level's (5.9 ps at most in `release_16`). It also reads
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
and `short_stalls` with stalls of one to six cycles), in seven runs across
changes of the window delay (`ping_rate`, `delay_falls`, `window_steps`,
`delay_high`, `delay_above`, `falls_above` and `delay_steep`) and in one with
every header late (`headers_late`). Probes bound into the lanes' write ports and the ring banks'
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

The top's own logic is 44,668 cells synthesized and 56,846 placed, against
its 18,000-cell estimate. The Farrow resampler and the rotator, built to the
bit-exact formulas of the specification, take about 15,000 cells, the
double-buffered header and the 64-bit delay and phase generators about 7,000
more, and the throttle's 64-bit look-ahead generator about 2,900. TAPS is 6, the length that brings the lane nearest its 15,000-cell
estimate (cells by module at every allowed length in
`runs/lane_sizing_1.rst`).

## Open

- The write bus's lane budgets: it reaches `u_lane0`, `u_lane2` and
  `u_lane3` 6.10, 6.22 and 7.26 ns after the clock, against the top's 6 ns
  share, because it left the rotator's output register without a port
  register and the top's flow times it against the lane's Liberty view only.
  The lanes' sign-off assumed 6 ns. Every path meets in flat timing. Listed
  as `flat-timing`.
- Hold is thin inside the lane: +0.027 ns at the fast corner, a BIST write
  bit into a bank's data pin, in the lane's sign-off and in flat timing.
- Bins that share their last sample wait one cycle for each bin before them
  that shares it, whatever the input does. A fall of c at every bin from
  above 1 can have more than six before a bin from -5 to 1, and such a bin
  misses the write bound by the excess (25 edges for a unit fall from 7 to
  -5, measured in an earlier review run). No committed run builds such a
  track.
- The throttle's look-ahead starts behind at every track start, after a
  lost header and when a header arrives after its ping's end is reached.
  While it catches up the bins issue at most every other cycle, so the first
  ping of a track takes up to about 15 cycles more than N. No rate track
  times a track's first ping.
- A review run with late headers and a ping that loses its `tlast`, under
  stalls, gave line 2 data that differ from the model's, and on release_15's
  RTL an unknown stream control output at the same point (design review
  R39). It is not diagnosed, and no committed run builds that case.
- Sign-off's equivalence check of the top passed with 356 of 19,025 compare
  points, the throttle's lead register among them, resting on 20,000 random
  cycles rather than a proof.
- At TAPS 10 and 12 a line start now runs from the lane's `line_ready`
  register through one gate to the lane port's register. That path exists
  only at those lengths, which are not laid out, so it has not been timed.
  A start that still lands late costs the line's first pair up to two
  cycles.
- The lane's output queue was dead logic with no behaviour, so no testbench
  test could fail before its removal. The lane's sign-off mutant score is
  the measure. In `release_16` the lane's survivors are 4 of 30 drawn
  mutants and 5 of 20 control mutants: a bank's read-done flag held high, a
  capture clock gate's test enable tied low (seen only in scan), the BIST
  read enable without its reset, and the write buffer's input valid held
  high (it rewrites what a bank already holds). At the top 4 of 30 and 2 of
  20 survive. Two are in the new throttle: the look-ahead's `loaded` flag
  held high where it steps, which only a late header followed by a binding
  cut would show and which `headers_late` does not catch, and bit 4 of the
  lead register held low in its sum, which cannot change the limit because
  the lead never exceeds 11 and a negative lead is always overruled by the
  entry ahead of the head's need (`runs/release_16.rst`).
- The placed lane reads 48.55% utilization before its clock tree, under
  the 52% +- 3 that lane utilization holds with the tree and repair
  (51.74% routed), so the floorplan check of the placed lane reads the lane
  with its tree (50.21%).
- The block has no Activ or metal fill and misses the kit's density
  minima, which sign-off does not check. The integration notes give the
  densities measured by hand in `release_14` and leave the fill to the chip.
- At the top after the IR ECO the sustained workload's worst VSS drop is
  0.0002 points above the virus's (0.62500% against 0.62483%), although it
  draws 0.4 mW less. The virus remains the larger load in total at both
  levels.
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
  deck and the density deck in `release_14`; none ran on `release_16`'s
  shapes.
- Framing: a spurious early `tlast`, header beats or a frame that stop
  without `tlast` before their length, and a source that holds ping k until
  header k has been taken while sending header k+1 before ping k starts
  can still stall a source that waits for each frame. The interface forbids
  all of them. That no other order stalls after framing errors rests on a
  cycle model of the rule over every set of up to four faults in the first
  frames, and on the bench's liveness tracks, not on a proof.
- The top's placement is sensitive to small changes of the netlist: with
  release_15's script the look-ahead's RTL failed global routing at the top
  of the east strip, and five other trials failed before the kept one
  (`runs/top_place_4.rst`). The regrid controller now stands with the merge
  east of the keep-out, and the band regions guide global placement only,
  but the kept setting was laid out once.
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
