Release run 12: the mended RTL laid out again
=============================================

``release_12`` lays out both levels and the IR ECO again from the mended RTL
and signs them off. It ran as ``make signoff THREADS=8 IR_RUN=release_12
SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record`` in a fresh clone with an empty
build folder. The release bars stay off, because the top's power goal stands
open in ``signoff/pending``, and ``--record`` writes the new figures to
``runs/signoff.csv``.

The run needed three invocations in the same build folder, because two
planted faults no longer failed on the mended design:

- The first, at commit ``2f52c60``, built the lane and stopped at the lane's
  ``faults`` check. The ``output_stall`` latency run prints the output
  bound's message without a fault too, since its miss stands in
  ``signoff/pending``. Commit ``93cde38`` runs the two latency faults on
  the workload and virus runs alone.
- The second built the top and stopped at the top's ``faults`` check. The
  lane's clock-root fault left flat hold into the lane at +0.002 ns, because
  the mended lane has more hold margin at its inputs. Commit ``af241f4``
  puts delay cells on the two branches below the root as well, which gives
  -0.448 ns.
- The third ran the whole ``make signoff`` of ``af241f4`` from 00:57 to 01:59
  and ended with exit 0. Each layout stage is redone only when the content
  of its inputs changes, and no layout input changed between the three
  commits, so it rebuilt only the ECO, which the second invocation had not
  reached.

``release_13`` then ran the same command, with ``IR_RUN=release_13``, in
a fresh clone of ``af241f4`` with an empty build folder, in one invocation:
3,864 s on 8 threads, exit 0. It gave the same verdicts, and every sign-off
figure of the five reports (lane, top, ECO and the two sustained-workload
runs) equals ``release_12``'s, apart from the simulators' run times. The
three GDS are equal by a KLayout layout comparison, the flat timing reports
of the three modes at both corners are byte for byte the same, and the
recorded ``signoff.csv`` is the same file. The figures below therefore stand
for a clean run of ``af241f4``.

What changed since ``release_11``
---------------------------------

The RTL changes, each with the failing run that asked for it, are listed in
the table of changes after the freeze in ``runs/README.rst``:

- each lane paces its pair reads on the merge's credits, so the reads return
  to their slots after an output stall;
- below a window delay of -5 bins the input keeps the lead of c = -5, so a
  deep delay keeps one sample a cycle;
- a held line start takes four edges at TAPS 10 and 12, so a line takes N
  cycles at every allowed length (the TAPS 6 netlist is unchanged by this);
- lost headers take no header entry, and lost pings and headers are made up
  only from headers that wait when the next ping starts;
- the AHB slave reads the core reset only through a two-flop synchronizer,
  takes the acknowledge's error flag once, and loads the bridge operands only
  once a request opens;
- the kernel write port's address, data and address select have no reset.

The crossing waiver for ``u_core_reset.stages[1]`` now names the
synchroniser ``u_core_ready.meta`` as its only destination.

The run
-------

::

    SIGNOFF PASS moco_lane: 30 passed; not applicable: frozen, rebuilt, levels, record
    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 112.44 (at most 104) [open: ...]
    PASS  faults       2 of 2 items passed
    SIGNOFF OPEN moco (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
            fail power_mw: 112.45 (at most 104) [open: ...]
    SIGNOFF OPEN moco_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The top and the ECO pass every check but the power goal, which waits for
power work at the top. The crossings check passed with the narrowed waiver
(9 of 9 items at the top).

=================================  =================  ==================
figure                             ``release_11``     ``release_12``
=================================  =================  ==================
lane setup / hold (ns)             +1.202 / +0.074    +1.038 / +0.057
top setup / hold (ns)              +0.737 / +0.087    +0.610 / +0.089
ECO setup / hold (ns)              +0.736 / +0.087    +0.610 / +0.089
flat timing, setup / hold (ns)     +0.798 / +0.054    +0.633 / +0.057
lane IR, virus, VDD / VSS          0.0135% / 0.0122%  0.0191% / 0.0198%
top IR, virus, VDD / VSS           0.821% / 0.826%    0.838% / 0.818%
ECO IR, virus, VDD / VSS           0.700% / 0.727%    0.718% / 0.720%
lane IR, sustained, VDD / VSS      0.0127% / 0.0120%  0.0168% / 0.0181%
ECO IR, sustained, VDD / VSS       0.702% / 0.730%    0.719% / 0.722%
virus power, lane / top (mW)       15.04 / 111.7      14.99 / 112.4
sustained power, lane / ECO (mW)   14.38 / 111.5      14.30 / 112.3
placed cells, lane / top           14,790 / 47,477    15,048 / 48,730
lane utilization                   52.38%             52.59%
synthesized cells, lane / top      12,287 / 38,983    12,349 / 38,944
latency, write / output, workload  19 / 12 edges      19 / 12 edges
latency, write / output, virus     20 / 12 edges      20 / 12 edges
mutants killed, lane / top         26+16 / 28+18      26+16 / 28+18
coverage, top, lines / branches    99.9% / 99.4%      99.9% / 99.3%
=================================  =================  ==================

The lane's worst setup path is a bank's read data into its capture flop
(+1.038 ns), and its worst hold (+0.057 ns at the fast corner) is a bank's
memory enable. The top's smallest slack is the recovery of ``rst_n`` into
the core reset synchronizer (+0.610 ns). Its worst setup path runs from
``s_axis_sample_tvalid``, under the 4.0 ns input budget, to the framer's
registered ``tready`` (+0.636 ns), logic that the input throttle and the
framing mends extended. The top's worst VDD point is the clock buffer
``clkbuf_6_1__f_clk`` in the west strip and its worst VSS point is
``u_lane2``. The die areas, the channels (39.84 and
37.80 um) and the empty keep-out are unchanged.

The own checks passed:

- flat timing in every mode at both corners, with registered lane inputs at
  most 1.33 of 6 ns and lane outputs at most 1.69 of 4 ns at the slow
  corner;
- the four-state simulation and the scan shift of the lane's two chains and
  the top's eleven;
- the views check: six LEF and Liberty views (largest gap to the routed
  level 6.1 ps, at the top's ``scan_out[3]``) and the seven hand-off SDCs;
- BIST over stuck bits, the grid and line-rate runs at TAPS 6, 8, 10 and 12
  (64 and 256 cycles a line at every length);
- the latency runs of the workload and the virus on RTL and on the routed
  netlists (19 and 20 edges to the ring write, 12 to the output);
- the recovery runs: framing liveness, and the AHB slave and the kernel
  write port across a core reset with placement skew;
- the floorplan checks of the lane, the top and the ECO.

Two latency runs end open, on RTL and on the routed netlists alike, as
``signoff/pending`` lists and ``known_misses_1`` describes::

    latency: output bin 53 of line 4 on the port 20 edges after its last bank read in lane 1
    ERROR at  213065.0 ns: latency: 2 output bins in lines 4 to 4 on the port more than 12 edges after their last bank read, at most 20
    ERROR at  323485.0 ns: latency: 3 output bins in lines 4 to 4 on the port more than 12 edges after their last bank read, at most 14
    OPEN bench-netlist-latency-output_stall: the miss above stands in signoff/pending
    ERROR at  364045.0 ns: delay_drop: 2 pings take more than 2048 cycles, at most 2050
    OPEN bench-netlist-latency-ping_rate: the miss above stands in signoff/pending

The first is a pair read within eight edges of a short output stall's
first edge, which waits for the rest of the stall (specification, Lane
operation). Before the mend every bin after an 8-cycle stall left 16 or 20
edges after its last read, in every later line. The second is a drop of the
window delay from 0 to -5 bins between pings, which stops the input for two
cycles, as the specification derives under Throughput and latency.

``make ci`` passed on ``2f52c60`` in a fresh clone with an empty home
folder, in 568 s.

The IR maps of this run are the committed ``ir_*.png``, and
``top_route_6.png`` and ``lane_route_4.png`` show the routed top and lane.

Antennas and density outside sign-off
-------------------------------------

We ran the stricter copy of the kit's antenna deck (``signoff help
closing``) on the lane's GDS (4 minutes) and on the ECO's (20 minutes).
Neither has a marker. The kit's density deck ran on both (4 and 33
minutes). The global densities moved by at most 0.2 points from the
integration notes' earlier figures, and the notes now give this run's. The
lane also misses the 800 um window coverage on Metal2 and Metal5.

Not checked
-----------

- The kit's extra DRC rules are left out, as before. They last ran in
  ``release_4``, on earlier shapes.
- Metal and Activ density are not met, and sign-off does not check them.
  The block has no fill.
- The latency and recovery runs are the project's own checks. Sign-off's
  bench may not reach into the design, so its figures do not include them.
- The mutant survivors are those described in ``release_1`` and
  ``lane_route_2``.
