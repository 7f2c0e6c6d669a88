Flat timing 2: lane ports in the side strips
============================================

The first flat run (``flat_timing_1``) met slack everywhere but found four lane
inputs using more than the top's 6 ns share: the shared write bus and the lane
reset each left one register in the north band and reached lane 3 through up
to 49 buffers. We changed the RTL at the cause (commits ``e2019ba`` and
``3815e1c``):

- Each lane has a lane port (``u_port0`` to ``u_port3``) with its own copy of
  the write, line, weight and credit registers. The write payload loads only
  for the lane's own bins.
- The port's reset register takes the datapath reset as its asynchronous
  reset and releases the lane one edge later, so the long reset wire from the
  north band has a whole cycle instead of the lane's 6 ns share. An RTL
  assertion holds that nothing is sent to a lane in that first cycle.
- The top's placement holds each port in a 60 um wide region in the side strip
  beside its lane's pins.

We then ran ``make flat-timing`` on the sign-off netlists and parasitics of the
lane run on tree ``e2019ba`` (the lane's RTL has not changed since) and the top
run on tree ``dd81174``. The six sessions took 49 s.

Results
-------

Every check passed in every mode and corner. Annotation was complete (the five
drivers without parasitics drive nothing).

======  ==============  ==============  =========================================
mode    setup WNS slow  hold WNS fast   worst setup path, slow
======  ==============  ==============  =========================================
func    0.199 ns        0.053 ns        inside lane 2, weight to tap multiplier
shift   1.849 ns        0.053 ns        AHB bridge address to ``ping_len``
bist    0.199 ns        0.053 ns        inside lane 2, weight to tap multiplier
======  ==============  ==============  =========================================

The worst hold path at the fast corner is the kernel memory's data input
(``u_regrid/u_kernel/port_din[3]`` to ``A_DIN[3]``), inside the top.

Lane budgets at the slow corner, worst lane for each direction:

==================================  =================  =================
budget                              flat_timing_1      flat_timing_2
==================================  =================  =================
into lanes, top's share of 6 ns     7.182 ns (FAIL)    1.312 ns
out of lanes, lane's share of 4 ns  2.15 ns            2.282 ns
==================================  =================  =================

The port registers of ``clk`` (1,171 flops, 16 of them in the lanes) lie
within 0.139 ns at the slow corner, mean 2.829 ns, against 0.5 ns. Across each
lane boundary the lane's registers see the clock between 0.252 ns earlier and
0.018 ns later than the top's on average, and the widest pair is 0.317 ns
(lane 0, outputs).

Not checked
-----------

- The typical corner, crosstalk, and slew and capacitance across the boundary.
- The scan inputs of the lanes use up to 5.75 ns of the 6 ns share in
  ``func`` and ``bist`` (``u_lane0/scan_in[1]``). They are reported with the
  others, but the scan enable is low in those modes.
