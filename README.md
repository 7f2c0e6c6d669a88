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

![Routed top](runs/top_route_1.png)

The design is **not signed off**. The open items stand in `signoff/pending`
and in the table below.

## Targets and results

Figures come from the runs in `runs/`: the lane's whole sign-off on commit
`5401c6e`, the top's whole sign-off on commit `1730d1c` and flat timing on
the routed views of both. The RTL commits after those change only
simulation assertions.

| target | specification | lane | top |
|---|---|---|---|
| clock, slow 1.08 V 125 C | 10 ns, setup uncertainty 0.3 ns | WNS +0.199 ns, TNS 0 | WNS +0.582 ns, TNS 0 |
| hold, fast corner | uncertainty 0.05 ns | +0.087 ns | +0.079 ns |
| flat timing, top with lanes | met in every mode | setup +0.199, hold +0.059 ns; four lane inputs over the top's 6 ns share (open) | |
| throughput | 2,048 cycles a 2,048-bin ping | 2,048 (bench workload) | |
| static IR drop at virus power | 0.6% lane, 1.0% top | 0.018% | VSS 1.075% (open), VDD within |
| lane utilization | 52% | 52.3% | |
| cells (estimates) | 15,000 a lane, 18,000 top, 78,000 placed | 15,146 placed | 38,331 synthesized, 47,316 placed; about 108,000 placed in all |
| channels between lanes | at most 40 um | | 39.84 um and 37.80 um |
| keep-out 400 x 400 um | empty on every layer | | empty (floorplan check) |
| DRC, LVS, antennas | clean | clean | clean |
| mutants, coverage | sign-off bars | 27/30, 16/20; 99% lines and branches | 28/30, 18/20; 99.9% lines, 99.5% branches |
| sign-off verdict | SIGNOFF PASS | OPEN at its last whole run; rows since closed, not run again | FAIL: `ir`, `levels` |

The top's own logic is about twice its 18,000-cell estimate. The Farrow
resampler and the rotator, built to the bit-exact formulas of the
specification, take about 14,000 cells, and the double-buffered header and
the 64-bit delay and phase generators about 7,500 more. TAPS is 6, the length
that brings the lane nearest its 15,000-cell estimate.

## Open

- Top IR drop on VSS is 1.075% against 1.0%, worst in the west lane strip.
  No IR ECO has been run.
- The lane's whole sign-off run must be repeated on the current tree, which
  the top's `levels` check needs.
- Flat timing finds the lane reset and the write bus using up to 7.18 ns of
  the cycle outside the lanes, against the top's 6 ns share.
- The IR maps for the virus and sustained workloads are not yet committed.

## Use

    make ci          # the test command: model self-check, bench and mutants, lane flow
                     # through placement with equivalence, early sign-off, own checks
    make lane-views  # lane to GDS, LEF, Liberty, netlist, SPEF and SDC
    make top-views   # top to the same views, with the lanes merged
    make signoff     # both levels to GDS, the sign-off command and the own checks

`make` needs the installed `signoff` command, which is the project's
sign-off, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout, Verilator
and the team's tools described in `tools/README.rst`. `.ci/run` installs the
Debian packages it uses and calls `make ci`.

## Documents

- `doc/specification.rst`: function, number formats, pipeline, floorplan,
  clocking and power plan
- `doc/interface.rst`: ports, registers and access rules
- `doc/integration.rst`: views, pins, supply taps and test for chip
  integration
- `doc/design_review.rst`: the review findings and what covers each
- `runs/README.rst`: the table of runs and the RTL freeze
