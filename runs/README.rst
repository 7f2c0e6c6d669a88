Runs
====

One line for each run that decided something. Slack is in ns, setup at the
slow corner and hold at the fast one, in the ``func`` mode unless noted.
Figures from sign-off come from its own extraction; the others come from the
flow's reports.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``lane_place_1`` (TAPS 8)
     - lane
     - placement
     - +0.27
     - 0
     - -0.55 (ideal clock)
     - not run
     - not run
     - 208,127 um2 of cells, 14,707 cells
   * - ``top_place_1``
     - top
     - placement
     - +0.75
     - 0
     - -0.39 (ideal clock)
     - 70 edges at a trial global route
     - not run
     - 0.696 mm2 of cells, 43,346 cells
   * - ``lane_route_1`` (TAPS 6)
     - lane
     - GDS, whole sign-off
     - +0.199
     - 0
     - +0.087
     - 0
     - 0
     - 231,048 um2 of cells, 15,146 cells, 52.3% lane utilization
   * - ``top_route_1``
     - top
     - GDS, whole sign-off
     - +0.582
     - 0
     - +0.079
     - 0
     - 0
     - 737,323 um2 of cells, 47,316 placed cells, die 9.59 mm2
   * - ``flat_timing_1``
     - top and lanes
     - flat timing
     - +0.199
     - 0
     - +0.059
     - n/a
     - n/a
     - four lane inputs over the top's 6 ns share
   * - ``lane_route_2`` (TAPS 6)
     - lane
     - GDS, whole sign-off PASS
     - +0.199
     - 0
     - +0.087
     - 0
     - 0
     - 231,048 um2 of cells, 15,146 cells, 52.30% lane utilization
   * - ``top_route_2``
     - top
     - GDS, whole sign-off PASS
     - +0.246
     - 0
     - +0.097
     - 0
     - 0
     - 756,059 um2 of cells, 48,156 placed cells, die 9.59 mm2
   * - ``eco_1``
     - top
     - IR ECO, whole sign-off PASS
     - +0.246
     - 0
     - +0.097
     - n/a
     - 0
     - no cell changed, TopMetal2 straps added
   * - ``flat_timing_2``
     - top and lanes
     - flat timing
     - +0.199
     - 0
     - +0.053
     - n/a
     - n/a
     - every lane budget met, on an earlier top layout
   * - ``flat_timing_3``
     - top after the ECO and lanes
     - flat timing
     - -0.043
     - -0.043
     - +0.087
     - n/a
     - n/a
     - every lane budget met; one scan output misses by 43 ps (open)
   * - ``release_1``
     - lane, from a clean checkout
     - GDS, whole sign-off PASS
     - +0.199
     - 0
     - +0.087
     - 0
     - 0
     - 231,048 um2 of cells, 15,146 cells, 52.30% lane utilization
   * - ``release_1``
     - top, lane scan pins moved
     - GDS, whole sign-off PASS
     - +0.080
     - 0
     - +0.088
     - 0
     - 0
     - 758,642 um2 of cells, 48,436 placed cells, die 9.59 mm2
   * - ``release_1``
     - top after the IR ECO
     - IR ECO, whole sign-off PASS
     - +0.078
     - 0
     - +0.088
     - n/a
     - 0
     - IR 0.742% VDD, 0.757% VSS at virus power
   * - ``release_1``
     - top and lanes
     - flat timing, every mode and corner
     - +0.080
     - 0
     - +0.087
     - n/a
     - n/a
     - every lane budget met, ``scan_out[4]`` at +0.420
   * - ``top_wire_cap_1``
     - top, corner wire capacitance in the flow (not kept)
     - routing, flow's own timing
     - -0.090
     - -0.123
     - +0.084
     - 0
     - not run
     - not compared; repair at global route taken back. A second trial,
       scaled after the tree only, read +0.303 ns at sign-off with four slew
       misses, or +0.054 ns with them repaired
   * - ``top_wire_cap_2``
     - top, no ``sg13g2_buf_1`` in repair, corner wire capacitance after the
       tree and in the views
     - routing, sign-off timing and electrical checks
     - +0.532 (step A)
     - 0
     - +0.059 (step A)
     - not read
     - not run
     - step A on ``release_1``'s lane views; kept, with the views, as
       ``release_2``
   * - ``top_wire_cap_2``
     - lane, corner wire capacitance on global routes (not kept)
     - GDS, sign-off timing and electrical checks
     - -0.052
     - -0.074
     - +0.094
     - not read
     - 0
     - four slew pins and one capacitance pin over their limits
   * - ``release_2``
     - top, kept flow of ``top_wire_cap_2``
     - GDS, whole sign-off PASS
     - +0.342
     - 0
     - +0.076
     - 0
     - 0
     - 777,104 um2 of cells, 49,095 placed cells, die 9.59 mm2
   * - ``release_2``
     - top after the IR ECO
     - IR ECO, whole sign-off PASS
     - +0.342
     - 0
     - +0.076
     - n/a
     - 0
     - IR 0.720% VDD, 0.757% VSS at virus power
   * - ``release_2``
     - top and lanes
     - flat timing, every mode and corner
     - +0.120
     - 0
     - +0.076
     - n/a
     - n/a
     - every lane budget met, worst ``scan_out[4]``
   * - ``lane_route_3``
     - lane, scan chains restitched by column
     - GDS, sign-off timing and electrical checks
     - +1.032
     - 0
     - +0.049
     - not read
     - 0
     - 228,859 um2 of cells, 51.81% lane utilization
   * - ``lane_route_3``
     - lane, restitched, corner wire capacitance on global routes
     - GDS, sign-off timing and electrical checks
     - +1.202
     - 0
     - +0.074
     - not read
     - 0
     - kept as ``release_3``
   * - ``release_3``
     - lane, from a clean checkout
     - GDS, whole sign-off PASS
     - +1.202
     - 0
     - +0.074
     - 0
     - 0
     - 231,360 um2 of cells, 14,790 cells, 52.38% lane utilization
   * - ``release_3``
     - top on the new lane
     - GDS, whole sign-off PASS
     - +0.737
     - 0
     - +0.087
     - 0
     - 0
     - 764,365 um2 of cells, 47,477 placed cells, die 9.59 mm2
   * - ``release_3``
     - top after the IR ECO
     - IR ECO, whole sign-off PASS
     - +0.736
     - 0
     - +0.087
     - n/a
     - 0
     - IR 0.676% VDD, 0.699% VSS at virus power
   * - ``release_3``
     - top and lanes
     - flat timing, every mode and corner
     - +0.798
     - 0
     - +0.054
     - n/a
     - n/a
     - every lane budget met, worst hold ``s_axis_header_tdata[6]``
   * - ``release_4``
     - lane, top, ECO and flat, from a clean checkout
     - GDS, three whole sign-offs PASS, views check PASS
     - as ``release_3``
     - 0
     - as ``release_3``
     - 0
     - 0
     - every figure equal to ``release_3``; lane sustained IR 0.013% VDD, 0.012% VSS
   * - ``release_5``
     - lane, top, ECO and flat, from a clean checkout, new virus
     - GDS, three whole sign-offs PASS, views check PASS
     - as ``release_3``
     - 0
     - as ``release_3``
     - 0
     - 0
     - lane virus 15.04 mW, IR 0.0135% VDD, 0.0122% VSS; ECO IR 0.700% VDD, 0.727% VSS
   * - ``release_6``
     - lane, top, ECO and flat, from a clean checkout, planted faults
     - GDS, three whole sign-offs PASS, faults PASS
     - as ``release_3``
     - 0
     - as ``release_3``
     - 0
     - 0
     - every figure equal to ``release_5``
   * - ``release_7``
     - lane, top, ECO and flat, from a clean checkout, scan shift fault
     - GDS, three whole sign-offs PASS, faults PASS
     - as ``release_3``
     - 0
     - as ``release_3``
     - 0
     - 0
     - every figure equal to ``release_5``
   * - ``release_8``
     - lane, top, ECO and flat, from a clean checkout on a replaced machine
     - GDS, three whole sign-offs PASS, faults PASS
     - as ``release_3``
     - 0
     - as ``release_3``
     - 0
     - 0
     - every figure equal to ``release_5``
   * - ``release_9``
     - lane, top, ECO and flat, from a clean checkout, flat timing and views faults
     - GDS, three whole sign-offs PASS, faults PASS
     - as ``release_3``
     - 0
     - as ``release_3``
     - 0
     - 0
     - every figure equal to ``release_5``
   * - ``release_10``
     - lane, top, ECO and flat, from a clean checkout, at the release bars
     - GDS, three whole sign-offs PASS with ``--release``, faults PASS
     - as ``release_3``
     - 0
     - as ``release_3``
     - 0
     - 0
     - every figure equal to ``release_5``
   * - ``release_11``
     - release 1.0: lane, top, ECO and flat, from a clean checkout, at the release bars
     - GDS, three whole sign-offs PASS with ``--release``, faults PASS
     - as ``release_3``
     - 0
     - as ``release_3``
     - 0
     - 0
     - every figure equal to ``release_10``; latency 20 and 12 edges
   * - ``lane_sizing_1``
     - lane at TAPS 6, 8, 10 and 12
     - synthesis
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - 12,291, 14,689, 18,406 and 20,972 cells; TAPS 6 stays nearest
   * - ``floorplan_fixed_1``
     - lane and top, frozen outline in the floorplan scripts
     - floorplan
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - both odbs byte-identical to ``release_10``'s; 9% more lane cells stop
       the lane at 55.9% planned, a taller lane LEF stops the top
   * - ``window_rate_1``
     - top, RTL bench and front-end synthesis
     - simulation
     - not run (front end alone estimated at +0.14)
     - not run
     - not run
     - n/a
     - n/a
     - pings at c = -8 take 64 cycles, not 67; a drop of c from 0 to -5
       between pings still stops the input for two cycles
   * - ``known_misses_1``
     - RTL latency runs
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - a latency run listed in ``signoff/pending`` ends open only when every
       error is the listed miss; seen to fail unlisted, with another
       pattern and on release 1.0's RTL
   * - ``release_12``
     - lane, top, ECO and flat, mended RTL, from an empty build folder
     - GDS, lane PASS, top and ECO OPEN on the power goal alone
     - lane +1.038, top +0.610, ECO +0.610, flat +0.633
     - 0
     - lane +0.057, top +0.089, ECO +0.089, flat +0.057
     - 0
     - 0
     - lane 15,048 cells at 52.59%, top 48,730 placed cells; virus power
       112.4 mW; two latency runs open
   * - ``release_13``
     - ``release_12`` repeated from an empty build folder in one invocation
     - as ``release_12``
     - as ``release_12``
     - 0
     - as ``release_12``
     - 0
     - 0
     - every sign-off figure, GDS and flat timing report equal to
       ``release_12``'s; 3,864 s
   * - ``top_place_2`` (intermediate RTL)
     - top
     - global routing, failed
     - -11.06 at placement, -1.37 after the tree
     - -3.68 after the tree
     - +0.10 after the tree
     - 36,523 (GRT-0116), west strip's south end
     - not run
     - weight scaler spread over 1 mm of the west strip
   * - ``top_place_2`` (regions)
     - top
     - global routing
     - -2.89 after repair at global routing
     - -337
     - -1.29
     - 61,810 and 64,574 failed; 13,172 from 300 um
     - not run
     - regions in the north band, not kept
   * - ``release_14``
     - lane, top, ECO
     - sign-off
     - lane +1.077, top +0.221, ECO +0.221
     - 0
     - lane +0.057, top +0.059, flat +0.003
     - 0
     - 0
     - 15,215 lane cells (53.92%), 48,586 top cells; lane OPEN on its
       mutants, top and ECO OPEN on the power goal (107.9 mW)
   * - ``bank_wait_1``
     - lane and top at TAPS 10 and 12, RTL bench and synthesis
     - simulation
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - a ring write waits one cycle at most, not three, at TAPS 10 and 12;
       lane and top netlists at TAPS 6 unchanged

   * - ``window_rate_3``
     - top, RTL bench
     - simulation
     - not run
     - not run
     - not run
     - n/a
     - n/a
     - every fall of c from 1 to -5 at one sample a cycle and within 20
       edges; falls from 7 keep the write bound at 70 cycles a ping
   * - ``top_place_3`` (release_14 script)
     - top
     - global routing, failed twice
     - -0.001 routed (first RTL); -0.39 and -1.12 at placement
     - -0.002
     - +0.095
     - 13,940 and 35,860 (GRT-0116), west and south strips
     - not run
     - regrid controller in the strips
   * - ``top_place_3`` (kept script)
     - top
     - final
     - +0.662
     - 0
     - +0.087
     - 5,207 at global routing, passed
     - 0
     - routability-driven placement, AHB-Lite slave and reset regions
   * - ``release_15``
     - lane, top, ECO
     - sign-off
     - lane +0.937, top +0.764, ECO +0.762
     - 0
     - lane +0.027, top +0.069, flat +0.027
     - 0
     - 0
     - 15,013 lane cells (51.74%), 51,459 top cells; lane PASS, top and
       ECO OPEN on the power goal (108.8 mW); flat timing open on the
       write bus's lane budgets
   * - ``top_place_4`` (release_15 script)
     - top
     - global routing, failed
     - +0.03 at placement
     - 0
     - not reached
     - 14,431 (GRT-0116), top of the east strip
     - not run
     - look-ahead RTL; regrid controller in the strips
   * - ``top_place_4`` (kept script)
     - top
     - final
     - +0.846
     - 0
     - +0.080
     - 4,199 at global routing, passed
     - 0
     - controller with the merge east of the keep-out, band regions for
       global placement only; five more trials failed (record)
   * - ``release_16``
     - lane, top, ECO
     - sign-off
     - lane +0.937, top +0.887, ECO +0.887
     - 0
     - lane +0.027, top +0.077, flat +0.027
     - 0
     - 0
     - 15,013 lane cells (51.74%), 56,846 top cells; lane PASS, top and
       ECO OPEN on the power goal (110.8 mW); flat timing open on the
       write bus's lane budgets

Records: ``lane_place_1.rst``, ``top_place_1.rst``, ``lane_route_1.rst``,
``top_route_1.rst``, ``flat_timing_1.rst``, ``check_floorplan.rst``,
``lane_route_2.rst``, ``top_route_2.rst``, ``eco_1.rst``,
``flat_timing_2.rst``, ``flat_timing_3.rst``, ``release_1.rst``,
``top_wire_cap_1.rst``, ``top_wire_cap_2.rst``, ``release_2.rst``,
``lane_route_3.rst``, ``release_3.rst``, ``check_views.rst``,
``release_4.rst``, ``release_5.rst``, ``release_6.rst``, ``release_7.rst``,
``release_8.rst``, ``release_9.rst``, ``release_10.rst``,
``lane_sizing_1.rst``, ``floorplan_fixed_1.rst``, ``release_11.rst``,
``window_rate_1.rst``, ``known_misses_1.rst``, ``release_12.rst``,
``short_stalls_1.rst``, ``framing_wait_1.rst``, ``window_rate_2.rst``,
``top_place_2.rst``, ``release_14.rst``, ``bank_wait_1.rst``,
``window_rate_3.rst``, ``top_place_3.rst``, ``release_15.rst``,
``window_rate_4.rst``, ``top_place_4.rst`` and ``release_16.rst``.

The IR maps ``ir_*_VDD.png`` and ``ir_*_VSS.png`` were drawn by
``make ir-maps IR_RUN=release_16`` in ``release_16``, from the voltage files
and DEFs of that run: the lane's run, the top's, the ECO's, and the lane and the ECO
under the sustained workload. Each shows the worst drop per 10 um tile on a
scale in mV and in % of the 1.2 V supply, red at the level's share of the
limit (1.0% at the top and the ECO, 0.6% in the lane), and circles the worst
instance with its drop and location. The top's and the ECO's maps outline the
four lanes and the keep-out. A lane enters the top's run as one instance at
its centre, and the rest of its area is grey. The lane's maps are dark blue
throughout, because its worst drop is about 3% of its share. Because the
title names the run, maps of two runs differ in the title even where the
drops are equal.

In ``top_route_1`` the top's sign-off report read SIGNOFF FAIL with 28 checks
passed and two failed: ``ir`` (VSS drop 1.075% against 1.0%) and ``levels``
(the lane's report predates the last RTL commits). ``signoff.csv`` holds the
figures that ``signoff run --record`` wrote, last in ``release_16``.

RTL freeze
----------

The RTL is frozen at commit ``d9b2361``. The last changes before it came from
failing runs: the lane start stagger from the read-to-output bound, and the
assertion guards from gate-level runs that start from random states. Any
later RTL change needs a reason from a report, a review or a failing test.

At freeze the lane's placed standard-cell area is 231,048 um2 with clock tree
and repair. At 52% lane utilization that asks for 444,300 um2 of placeable
area. The lane core is 1,579.2 um wide, set by two banks side by side, and
its die is 1,588.8 x 1,013.04 um (1.61 mm2). The top die at 4:3 that follows
is 3,575.04 x 2,683.80 um (9.59 mm2), set by the north band that the
keep-out and the corridor under it need.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``e2019ba``
     - each lane's input registers in a lane port of its own
     - ``flat_timing_1``: lane inputs over the top's 6 ns share
   * - ``3815e1c``
     - the lane's reset released from its port one edge after the datapath
       reset, and a define that sets TAPS for a bench build
     - ``top_route_2``: recovery miss into the south-east port; finding R1
       asks for a bench run at the largest TAPS
   * - ``5d87d76``
     - the input throttle keeps the lead of c = -5 below -5 bins, and its
       window check leaves out a ping's last bin
     - ``window_rate_1``: every ping at c = -8 took 67 cycles, not 64
   * - ``902eec3``
     - a second register on the lanes' ready at TAPS 10 and 12, so a held
       line start takes four edges like a sent one
     - ``make bench-taps``: every line took N + 1 cycles at TAPS 10 and 12
   * - ``f233607``
     - each lane issues a pair only while at most one earlier pair waits for
       its bin 2k credit
     - ``make bench-latency``, ``output_stall`` run: after a stall of 8
       cycles, every later bin left 16 or 20 edges after its last read
   * - ``72083ef``, ``26def50``
     - lost headers take no header entry, and lost pings and headers are
       made up only from headers that wait when the next ping starts
     - ``+test=framing_ordered`` and ``make bench-recovery``: a 27-beat
       header or a 2N-sample ping stalled a source that waits for the ports
   * - ``9450b26``, ``c0e19f1``, ``4cda297``, ``3666079``
     - the AHB slave sees the core reset through a two-flop synchronizer,
       takes the acknowledge's error flag once, and loads the bridge
       operands only once a request opens
     - ``make bench-recovery``, ``bridge_skew``: a core reset with
       placement skew left the bus in wait states or ended an access OKAY
       with zero data
   * - ``b350d0f``
     - the kernel write port's address, data and address select have no
       reset
     - ``make bench-recovery``, ``kernel_skew``: a kernel write cut by a core
       reset wrote word 0
   * - ``992dbd5``, ``60dedd1``, ``66a6fdc``
     - every lane bin has its own last tap read (the pair's last word is
       read again for bin 2k+1), timed on the merge's credits three bins
       back; the two-tap last word at TAPS 6 and 10 is read from its two
       banks only
     - ``make bench-latency``, ``short_stalls``: after stalls of one to six
       cycles, 19 bins left up to 18 edges after their last read
       (``short_stalls_1``)
   * - ``8fc5b7a``, ``3560e4d``
     - at TAPS 10 and 12 the first leading word of the next pair is read
       between the two last reads, and a leading read gives way to a
       waiting ring write
     - the virus run at TAPS 10 and 12 after the change above: ring writes
       21 and 22 edges after their last sample
   * - ``c631b3d``, ``4372690``
     - a lost header drops a ping without a header only when no header
       waits, or when two wait and a third is offered or the ping came
       before the second was complete; a dropped run shorter than N counts
       as a lost ping
     - ``make bench-recovery``, ``framing_liveness``: a source that waits
       for each frame stalled after three faults in a row
       (``framing_wait_1``)
   * - ``a1110a2``
     - the input is let in as far ahead as c = 1 needs, and the sample
       window holds 16 entries
     - ``make bench-latency``, ``delay_falls``: falls of c from 1 to -5
       took 66 and 67 cycles a 64-bin ping (``window_rate_3``)
   * - ``e3277ef``
     - the write bus leaves from the rotator's output register without
       the dealer's and the lane port's registers; the lane's output queue
       is replaced by its output register
     - ``delay_slope``, ``delay_curve``, ``delay_unit``: bins written 21
       edges after their sample on the 15-edge path; the lane's mutants
       could not reach the queue, which never held a bin
   * - ``ca8abdd``, ``1fa81d9``, ``bcf5098``
     - above c = 1 the lead follows the lowest c of the next three bins;
       the input limit is worked out for both entry counts
     - review R30: a cubic fall from 7 wrote bins 23 edges after their
       sample; trial layouts read -0.39 and +0.07 ns from
       ``s_axis_sample_tvalid`` (``top_place_3``)
   * - ``6fbd207``, ``cccd893``, ``ef5bd70``
     - at TAPS 10 and 12 every line start is held in the top and reads
       ``line_ready`` straight from the lane, and a late start spaces its
       leading reads
     - ``make bench-taps``, ``window_steps`` at TAPS 12: ring writes waited
       three cycles and bins were written 21 edges after their sample
       (``bank_wait_1``)
   * - ``9f8e025``, ``d4ce3f6``
     - the throttle takes its look-ahead from a second delay generator
       eleven bins ahead of issue, keeps the lead that bins have needed,
       and cuts it only for a bin from -5 to 1 or the window's depth
     - ``delay_above``: a steady c = 3 just above the integer took 123
       cycles a 64-bin ping; ``falls_above``: falls from 3 cost two input
       cycles a ping; review R36 and R37 (``delay_steep``) (``window_rate_4``)
