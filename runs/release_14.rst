Release run 14: lanes with their own last reads, and the new framing rule
=========================================================================

``release_14`` lays out both levels and the IR ECO again, from the RTL that
gives every lane bin its own last tap read and from the new framing recovery
rule, and signs them off. It ran as ``make signoff THREADS=8
IR_RUN=release_14 SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record`` in a fresh clone
of ``9069080`` with an empty build folder. The release bars stay off while
``signoff/pending`` has rows.

It took three invocations:

- The first, in a fresh clone of ``d3b5017``, built the lane and stopped at
  its ``mutants`` check: 25 of the 30 drawn mutants caught, against 26.
  Commit ``9069080`` lists that miss in ``signoff/pending``, because the
  lane's output queue is now out of reach of any test (below).
- The second, in a fresh clone of ``9069080`` with an empty build folder,
  built both levels and stopped at the top's ``faults`` check. The
  clock-root fault looked for the lane's two level-1 tree buffers by name,
  and the new lane's tree has one, so the fault's build failed and counted as
  no catch. Commit ``e312c60`` finds the root and its branches by
  connection; with it, flat timing reads hold into the lane at -0.741 ns.
- The third ran ``make signoff`` of ``e312c60`` in the same build folder and
  ended with exit 0 after 2,842 s. No layout input changed between the two
  commits, so every layout stage stood and the sign-off runs, the ECO and
  the own checks ran again.

What changed since ``release_12``
---------------------------------

The RTL changes are listed with their failing runs in the table of changes
after the freeze in ``runs/README.rst``:

- every lane bin has its own last tap read, timed on the merge's credits
  (``short_stalls_1``);
- at TAPS 10 and 12 the next pair's first leading word is read between the
  two last reads, and leading reads give way to waiting ring writes;
- a lost header drops a ping without a header only when no header waits, or
  when the waiting headers show a source that runs ahead, and a short
  dropped run counts as a lost ping (``framing_wait_1``).

The layout flow is unchanged. The trials of the intermediate RTL that led to
keeping it are in ``top_place_2``.

The run
-------

::

    OPEN  mutants      1 of 2 items passed, 441 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
    SIGNOFF OPEN moco_lane (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, record
            fail moco_lane: build/signoff/moco_lane/report.json says OPEN [open: listed at the block's level]
            fail power_mw: 107.9 (at most 104) [open: ...]
    SIGNOFF OPEN moco (not signed off): 29 passed; open: levels, goals; not applicable: frozen, rebuilt, record
    SIGNOFF OPEN moco_eco (not signed off): 29 passed; open: levels, goals; not applicable: rebuilt, faults, record

Every other check passed at all three levels.

=================================  ===================  ===================
figure                             ``release_12``       ``release_14``
=================================  ===================  ===================
lane setup / hold (ns)             +1.038 / +0.057      +1.077 / +0.057
top setup / hold (ns)              +0.610 / +0.089      +0.221 / +0.059
ECO setup / hold (ns)              +0.610 / +0.089      +0.221 / +0.059
flat timing, setup / hold (ns)     +0.633 / +0.057      +0.329 / +0.003
lane IR, virus, VDD / VSS          0.0191% / 0.0198%    0.0227% / 0.0144%
top IR, virus, VDD / VSS           0.838% / 0.818%      0.801% / 0.777%
ECO IR, virus, VDD / VSS           0.718% / 0.720%      0.692% / 0.685%
lane IR, sustained, VDD / VSS      0.0168% / 0.0181%    0.0229% / 0.0135%
ECO IR, sustained, VDD / VSS       0.719% / 0.722%      0.695% / 0.688%
virus power, lane / top (mW)       14.99 / 112.4        14.07 / 107.9
sustained power, lane / ECO (mW)   14.30 / 112.3        13.70 / 107.7
placed cells, lane / top           15,048 / 48,730      15,215 / 48,586
lane utilization                   52.59%               53.92%
synthesized cells, lane / top      12,349 / 38,944      12,501 / 39,047
latency, write / output, workload  19 / 12 edges        19 / 8 edges
latency, write / output, virus     20 / 12 edges        20 / 8 edges
latency, output after stalls       20 edges (open)      12 edges
mutants caught, lane / top         26+16 / 28+18        25+14 / 27+18
coverage, top, lines / branches    99.9% / 99.3%        99.4% / 98.8%
=================================  ===================  ===================

The top's smallest setup slack is again the recovery of ``rst_n`` into the
core reset synchronizer (+0.221 ns, against +0.610 ns). The path counts the
port's 5 ns budget from the clock's arrival at the budgets' reference
register, 3.14 ns here, and then takes 1.44 ns through twelve buffers from
the port to the synchronizer; the two parts were not compared with
``release_12``'s. The lane's worst setup path is
still a bank's read data into its capture flop, and its worst hold a ring
write word into a bank's data pin. Flat timing meets hold by 3 ps, at
``s_axis_header_tdata[2]`` into the header buffer at the fast corner; the
top's own sign-off, which budgets the port by its SDC, reads +0.059 ns
there. Registered lane inputs take at most 1.48 of 6 ns and lane outputs at
most 2.55 of 4 ns. Power fell by 4.5 mW at the top and 0.9 mW in each lane. At TAPS 6 a pair
still takes eight bank reads, since the last word is read from two banks
each time; the cause of the fall was not analysed. The top's
worst VDD point is a filler in the west strip and its worst VSS point is
``u_lane2``, as before. The die areas, the channels and the empty keep-out
are unchanged.

The own checks passed: flat timing in every mode at both corners, the
four-state simulation, the scan shift of all eleven chains, the views check
(largest gap to the routed level 6.0 ps, at the top's ``hsize[2]``), BIST
over stuck bits, ``make bench-taps`` (grid and line rate at TAPS 6 to 12,
and the latency runs at 8, 10 and 12), the latency runs on RTL and on the
routed netlists, the recovery runs, and the floorplan checks of the lane,
the top and the ECO. Four latency runs end open as listed::

    OPEN bench-latency-ping_rate: the miss above stands in signoff/pending
    OPEN bench-latency-delay_falls: the miss above stands in signoff/pending
    OPEN bench-netlist-latency-ping_rate: the miss above stands in signoff/pending
    OPEN bench-netlist-latency-delay_falls: the miss above stands in signoff/pending

On the routed netlists the workload reads 19 and 8 edges, the virus 20 and
8, ``output_stall`` 18 and 10, and ``short_stalls`` 18 and 12, the same as on
RTL.

The lane's mutants
------------------

The draw changed with the lane's RTL. Its five survivors over all modules
are the output queue's write pointer, a bank's capture enable held high,
the write buffer's input valid held high, a capture clock gate's test
enable tied low, and the BIST read enable without its reset. Since the
lane's last reads wait for credits, at most three of its bins are ever
between its banks and the merge against four credits, so its output queue
never holds a bin, and no test can reach a fault in it. The capture enable
and the input valid held high rewrite what the capture flops and the banks
already hold. The test enable shows only in scan. The queue is kept as it
is, since removing logic to remove a survivor is not done; the miss stands
in ``signoff/pending``.

Checks outside sign-off
-----------------------

We ran the stricter copy of the kit's antenna deck (``signoff help
closing``) on the lane's GDS (3 minutes) and on the ECO's (15 minutes).
Neither has a marker. The kit's density deck ran on both (2 and 21
minutes). The global densities moved by at most 0.2 points from
``release_12``'s, and the integration notes now give this run's. The lane
still misses the 800 um window coverage on Metal2 and Metal5, and the top on
Metal1 to Metal5 and Activ.

Not checked
-----------

- The kit's extra DRC rules are left out, as before.
- Metal and Activ density are not met, and sign-off does not check them.
- The latency and recovery runs are the project's own checks, outside
  sign-off's bench.
- Pairing after framing faults in a row is not judged by any run.
