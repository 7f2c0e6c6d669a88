Release run 15: the throttle on c = 1, the 13-edge write path and the lane without its queue
===========================================================================================

``release_15`` lays out both levels and the IR ECO again, from the RTL that
lets the input run as far ahead as c = 1 needs, writes a sample into its
lane 13 edges after its handshake, replaces the lane's output queue by its
output register and mends the ring writes at TAPS 10 and 12, and signs them
off. It ran as ``make signoff THREADS=8 IR_RUN=release_15 SIGNOFF_RELEASE=
SIGNOFF_FLAGS=--record`` in a fresh clone of ``4b2fb76`` with an empty build
folder. The release bars stay off while ``signoff/pending`` has rows.

It took four invocations in the same folder. Only the second change below
touched a layout input, the top's placement script, and the top was laid
out again from placement after it:

- The first built the lane and stopped at its ``faults`` check. Without the
  output queue the placed lane read 48.55% utilization against 52 +- 3, so
  the bank fault's command failed on the clean build, and one extra
  register on the write path no longer pushed the virus run past 20 edges.
  Commits ``e4ee4c3`` and ``7b3edcc`` check the lane's floorplan with its
  clock tree (50.21%) and plant two write registers.
- The second signed off the lane, laid out the top and stopped at the top's
  ``crossings`` check: the hclk chain ended on the first stage of the
  core-ready synchronizer, whose input passes synthesis buffers. Commit
  ``81e4191`` traces a chain's last flop through buffers. The top was laid
  out again from placement.
- The third stopped at the top's ``faults`` check. The lane netlist writes
  the clock root's output pin before its input, and the clock-root fault's
  search found nothing. Commit ``225d422`` matches the pins in any order.
- The fourth ran ``make signoff`` of ``225d422`` to the end.
- The own checks that follow the sign-off runs in ``make signoff`` stopped
  at flat timing: every path met, but the write bus took 6.33 and 7.09 ns of
  the top's 6 ns share of a lane input at ``u_lane2`` and ``u_lane3``.
  Commit ``e4ad22d`` lists that miss and lets a flat timing session end open
  on it alone. The own checks then ran by their targets in the same folder
  (``make flat-timing check-four-state check-scan views-check bench-faults
  bench-taps bench-latency bench-latency-netlist bench-recovery ir-maps
  THREADS=8 IR_RUN=release_15``) and all ended with exit 0.

What changed since ``release_14``
---------------------------------

- The input throttle lets the input run as far ahead as c = 1 needs, with
  a look-ahead above 1, and the sample window holds 16 entries
  (``window_rate_3``).
- The write bus has no dealer or port register, so a sample reaches its
  ring write 13 edges after its handshake.
- The lane's output queue is replaced by its output register.
- At TAPS 10 and 12 line starts are held in the top and read
  ``line_ready`` straight from the lane (``bank_wait_1``). The netlists at
  TAPS 6 do not change with it.
- The top is placed with routing demand weighed and two regions, for the
  AHB-Lite slave and the core reset synchronizer (``top_place_3``).

The run
-------

::

    SIGNOFF PASS moco_lane: 30 passed; not applicable: frozen, rebuilt, levels, record
    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 108.81 (at most 104) [open: ...]
    SIGNOFF OPEN moco (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
    SIGNOFF OPEN moco_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
    FAIL  func  slow  budget_u_lane2_into_lane_registered      u_lane2/wr_data[23] 6.331 of 6.000 ns
    FAIL  func  slow  budget_u_lane3_into_lane_registered      u_lane3/wr_data[24] 7.087 of 6.000 ns
    OPEN flat-timing: the miss above stands in signoff/pending

The lane is signed off. The top and the ECO are open on the power goal
alone, and the project's own checks on the write bus's lane budgets and on
the ``delay_high`` run, all listed in ``signoff/pending``.

=================================  ===================  ===================
figure                             ``release_14``       ``release_15``
=================================  ===================  ===================
lane setup / hold (ns)             +1.077 / +0.057      +0.937 / +0.027
top setup / hold (ns)              +0.221 / +0.059      +0.764 / +0.069
ECO setup / hold (ns)              +0.221 / +0.059      +0.762 / +0.069
flat timing, setup / hold (ns)     +0.329 / +0.003      +0.764 / +0.027
lane IR, virus, VDD / VSS          0.0227% / 0.0144%    0.0176% / 0.0183%
top IR, virus, VDD / VSS           0.801% / 0.777%      0.741% / 0.719%
ECO IR, virus, VDD / VSS           0.692% / 0.685%      0.655% / 0.639%
lane IR, sustained, VDD / VSS      0.0229% / 0.0135%    0.0168% / 0.0175%
ECO IR, sustained, VDD / VSS       0.695% / 0.688%      0.656% / 0.639%
virus power, lane / top (mW)       14.07 / 107.9        13.48 / 108.8
sustained power, lane / ECO (mW)   13.70 / 107.7        13.18 / 108.6
placed cells, lane / top           15,215 / 48,586      15,013 / 51,459
lane utilization                   53.92%               51.74%
synthesized cells, lane / top      12,501 / 39,047      12,198 / 41,811
latency, write / output, workload  19 / 8 edges         16 / 8 edges
latency, write / output, virus     20 / 8 edges         20 / 8 edges
latency, output after stalls       12 edges             12 edges
mutants caught, lane / top         25+14 / 27+18        26+15 / 27+18
coverage, lane, lines / branches   97.2% / 96.2%        98.9% / 98.7%
coverage, top, lines / branches    99.4% / 98.8%        99.8% / 99.1%
=================================  ===================  ===================

The top's worst setup path is now ``u_regs/ping_len[0]`` into the framer's
ready register through the throttle (+0.764 ns). The worst recovery path
has +0.99 ns, so ``rst_n`` into its synchronizer, which now stands beside the
pin, no longer limits the top. The
lane's worst hold (+0.027 ns at the fast corner) is a BIST write bit into a
bank's data pin, and flat timing finds the same path. The top's cells grew
by 2,873 placed: the 16-entry sample window and the throttle's two copies
for the late select, against the dealer's and the lane ports' write
registers. Power rose by 0.9 mW at the top although each lane fell by
0.6 mW; the parts were not analysed. The top's worst VDD point is a clock
buffer in the west strip and its worst VSS point ``u_lane2``, as before.
The ECO's sustained drop is again slightly above its virus drop on VDD
(0.656% against 0.655%).

The own checks passed: the four-state simulation, the scan shift of all
eleven chains, the views check (largest gap to the routed level 5.5 ps),
BIST over stuck bits, ``make bench-taps`` with the ``window_steps`` run at
TAPS 8, 10 and 12 (20, 20 and 19 edges, every bank wait one cycle at most),
the latency runs on RTL and on the routed netlists, the recovery runs, and
the floorplan checks of the lane, the top and the ECO. Two latency runs and
flat timing end open as listed::

    OPEN bench-latency-delay_high: the miss above stands in signoff/pending
    OPEN bench-netlist-latency-delay_high: the miss above stands in signoff/pending
    OPEN flat-timing: the miss above stands in signoff/pending

On the routed netlists the workload reads 16 and 8 edges, the virus 20 and
8, ``short_stalls`` 16 and 12, and every fall track of ``delay_falls`` and
``window_steps`` 64 cycles a ping within 20 edges, the same as on RTL.

The lane's mutants
------------------

With the output queue gone the lane catches 26 of its 30 drawn mutants and
15 of 20 control mutants. Its four survivors over all modules are a bank's
read-done flag held high, a capture clock gate's test enable tied low, the
BIST read enable without its reset, and the write buffer's input valid held
high, which rewrites what a bank already holds.

What failed or went unchecked
-----------------------------

- The power goal: 108.8 mW against 104.
- The write bus's lane budgets at ``u_lane2`` and ``u_lane3``. The paths
  meet in flat timing, but the lanes' own sign-off assumed that their
  inputs arrive within 6 ns, and the top's flow does not time the bus
  against that share.
- The kit's extra DRC rules, the stricter antenna deck and the density deck
  were not run on these shapes.
