Lane routing 1
==============

This is the first routed lane, from ``make lane``: clock tree, timing repair,
global route, antenna repair, detailed route, fill, GDS and the hand-off
views, on the lane RTL with TAPS = 6. The whole sign-off command ran four
times on it. The last full run is the one recorded, with the power and IR
figures renewed from the power virus.

.. image:: lane_route_1.png

Clock tree
----------

The lane has 1,578 scan flops and 17 clock gates on ``clk``, which the tree
builder sees as 1,586 sinks. The library's fanout limit of 8 binds clock
nets, so leaf clusters hold eight sinks. We first built the tree for timing, on the TAPS = 8 netlist that was
current then. It hung two or three sinks on most leaf buffers, which cost
buffers for setup slack that the lane does not need. Built without timing the
tree came out at under half the buffers, with a register slew well inside
sign-off's 150 ps at typical.

===============================  =======  =========  ==============  ==========
tree (TAPS = 8, same repair)     buffers  skew (ps)  reg. slew (ps)  setup (ns)
===============================  =======  =========  ==============  ==========
for timing                       755      122        77              +1.21
for timing, 80 um clusters       1,024    141        77              +0.70
for timing, 0.25 ns slew aim     280      102        251             +0.59
without timing (kept)            311      109        102             +0.72
===============================  =======  =========  ==============  ==========

On the TAPS = 6 netlist the kept setting gives 299 buffers, a latency of
1.17 to 1.23 ns and 62 ps of skew. Hold repair, with its 0.1 ns margin for the
banks' pins, then added 154 buffers after the tree and 70 more on global
routes.

Routing
-------

- Global route used the layer adjustments 0.65, 0.5, 0.15 and 0.15 on Metal2
  to Metal5. It reported 9,241 gcell edges over the adjusted capacity, all
  with free tracks, so there is no overflow.
- Every lane input got an antenna diode beside its port buffer before global
  routing (86 diodes). The top sees the lane through an abstract without
  antenna areas, so these nets can't be protected from the top.
- Detailed routing reached zero violations in 11 s on 8 threads. Its antenna
  repair bridged 56 nets and added 2 diodes, after which ``check_antennas``
  found nothing.

What failed first
-----------------

The first full sign-off run failed ``electrical`` in every mode at the slow
corner::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_ring/g_bank[2].u_bank/u_macro_gate/u_gate/GATE 3.208 ns (at most 2.507)

The tree builder moves each bank's clock gate beside the bank's clock pin. For
bank 2 that put the gate 700 um east of the nand3b that forms its enable, on
an 851 um net with no buffer. The flow's estimates read it under the 20% slew
margin, so repair left it. With a 40% margin the net got buffered, and the
next timing run failed on capacitance instead::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tap_sum/acc_i[0][27]$_DFFE_PP_/Q 300.4 fF (at most 300)

Sign-off reads the slow corner with 12% more wire capacitance than the
extraction rules give, which our 20% capacitance margin did not cover. With a
30% margin ``electrical`` passed.

==========================  ==============  ==============  ==============
figure                      margins 20, 20  margins 40, 20  margins 40, 30
==========================  ==============  ==============  ==============
slew misses (pins)          2               0               0
capacitance misses (pins)   0               1               0
setup slack, sign-off (ns)  +0.199          +0.446          +0.199
hold slack, sign-off (ns)   +0.055          +0.087          +0.087
lane utilization            52.3%           51.8%           52.3%
router violations           0               0               0
==========================  ==============  ==============  ==============

(margins are slew, capacitance in percent of the limits)

Result
------

The third full run ended ``SIGNOFF OPEN`` with only bench items pending.
The lane's sign-off then took every run of the top's bench in place of the
workload alone, so the fourth run reached 99% of lines and branches and
caught 27 of 30 mutants and 16 of 20 in control logic, and those rows left
``signoff/pending``. The fourth run failed only gate simulation, which a
partial run then showed open against its rows. All 11 runs fail from random
starts at 5 ns, before reset, on an assertion in the top's kernel memory
wrapper (``a_bist_select_idle``), and all 11 pass from zeros on both
netlists. None of this comes from the layout.

Timing is from sign-off's own extraction with 5% derates, the locked
uncertainties, and max RC at the slow corner and min RC at the fast one. TNS
is zero at every corner in every mode.

=====  ===================  ==================  ==================
mode   setup, slow (ns)     hold, fast (ns)     hold, slow (ns)
=====  ===================  ==================  ==================
func   +0.199               +0.087              +0.204
shift  +27.286              +0.087              +0.204
bist   +0.199               +0.087              +0.204
=====  ===================  ==================  ==================

The hold figures include the bank pins, which need 0.85 to 1.05 ns at the slow
corner.

==================================  ================
figure                              value
==================================  ================
synthesized cells                   12,287
placed cells (no fill)              15,146
cell area                           231,048 um2
lane utilization (floorplan check)  52.3%
router violations, DRC, antennas    0, 0, 0
clock latency, skew                 1.37 ns, 177 ps
clock slew at typical               69 ps
port skew                           51 ps
power, virus test                   15.99 mW
static IR drop, virus test          0.018% (0.22 mV)
wire length, vias                   1.68 m, 148,600
==================================  ================

``make lane`` takes about 90 s on 8 threads from the placed database to the
views, of which detailed routing is 11 s. The whole sign-off run took 27
minutes, 20 of them in DRC.

Not checked
-----------

- The IR drop figure rests on ideal supplies at the lane's TopMetal1 pins.
  The drop in the top's grid above them is the top's own share.
- The hand-off timing views are written from the nominal extraction. Sign-off
  times the lane with max and min RC.
- DRC and LVS take the banks as the kit's black boxes, and density was not
  checked.
- Flat timing of the top with the routed lanes has not run.
