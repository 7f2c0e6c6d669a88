Flat timing 1: top and four lanes
=================================

We timed the routed top with its four routed lanes as one design (``make flat-timing``), one session per
mode and corner. Each session links the top's sign-off netlist with the lane's, reads the top's parasitics
and the lane's four times with ``-path u_laneN``, and reads the committed SDC in that mode. The six sessions
took 63 s of wall time together (about 10 s each) and under 1 GB of memory.

We used the sign-off parasitics (``OUT/parasitics/CORNER.spef`` of each level's sign-off run) rather than the
flow's ``6_final.spef``. They are extracted with the kit's IHP rules at maximum RC for the slow corner and
minimum RC for the fast one, which is what each level is signed off on. The flow writes one nominal SPEF,
and the lane's uses a different rule file from the top's, so a flat run on it would not compare with either
level. The inputs were copies taken at tree ``5401c6e``, with the top routed at 07:03 and the lane at 07:05.
Note that the top was placed against the lane abstract of 06:58, whose LEF differs slightly from the one of
the routed lane. Connectivity is the same, but the top's wires end at the older pin shapes.

Results
-------

Every check of slack passed. Four lane budget checks failed at the slow corner in ``func`` and ``bist``, so
the run exits 1.

======  ==================  =================  ==================  =================
mode    setup WNS slow      setup TNS slow     hold WNS fast       hold TNS fast
======  ==================  =================  ==================  =================
func    0.199 ns            0                  0.059 ns            0
shift   2.371 ns            0                  0.059 ns            0
bist    0.199 ns            0                  0.059 ns            0
======  ==================  =================  ==================  =================

The worst setup path is inside lane 0 (``u_weights/weight[20]`` to a tap multiplier). The worst hold path is
inside the top, into the kernel SRAM data pins (``u_regrid/u_kernel/port_din[13]`` to ``A_DIN[13]``).
Annotation is complete. The five drivers left unannotated have no load, namely ``htrans[0]`` (unread) and a
tie-low cell ``_0767_`` in each lane whose net drives nothing. No endpoint is unconstrained in any mode.

Against each level's own sign-off timing, where the top sees the lanes through their Liberty views:

=================================  ============  ============  ============
figure                             own level     flat          difference
=================================  ============  ============  ============
top setup, func, slow              0.725 ns      0.692 ns      -0.033 ns
top setup, bist, slow              0.778 ns      0.746 ns      -0.032 ns
top setup, shift, slow             2.370 ns      2.371 ns      0.001 ns
top hold, every mode, fast         0.059 ns      0.059 ns      0
lane setup, func and bist, slow    0.199 ns      0.199 ns      0
lane hold, every mode, fast        0.087 ns      0.087 ns      0
=================================  ============  ============  ============

The top loses 33 ps on its stream input paths (``s_axis_sample_tvalid`` to ``u_front/u_framer/s_tready``)
because the port budgets count from the mean clock arrival, and the flat mean includes the lane flops.

Paths across the lane boundary, worst over the four lanes:

==============  ===================  ====================  ====================
direction       setup slow           hold fast             worst setup path
==============  ===================  ====================  ====================
into lanes      0.495 ns             0.215 ns              ``u_regs/dp_rst_q`` to ``u_lane3`` recovery
out of lanes    1.119 ns             0.262 ns              lane 2 ring output to ``scan_out[8]``
==============  ===================  ====================  ====================

Skew and insertion delay
------------------------

At the slow corner the top's registers next to the lane pins see the clock at 2.79 to 3.07 ns and the
lanes' pin registers at 2.80 to 3.01 ns. The mean of the lane side minus the top side is between -0.089 and
+0.076 ns, and the widest pair across the boundary is 0.264 ns (lane 2, outputs). At the fast corner the
means differ by at most 0.062 ns and the widest pair is 0.154 ns.

The port registers of ``clk`` (1,173 flops, 16 of them the lane flops at the scan ports) lie within
0.339 ns of their mean of 2.816 ns at the slow corner, against the 0.5 ns of the sign-off rule for a level
with macros. The outliers are the output skid and output registers in ``u_regrid/u_output`` at 3.155 ns.
Against the 0.3 ns rule for a level without macros this would fail. The ``hclk`` port registers lie within
6 ps.

Lane budgets
------------

Each lane was closed with 6 ns of the cycle outside it. In flat timing the top uses more than that on four
inputs at the slow corner, counted from the lane's own mean clock arrival::

    FAIL  func  slow  budget_u_lane0_into_lane_registered      u_lane0/wr_data[10] 6.010 of 6.000 ns
    FAIL  func  slow  budget_u_lane1_into_lane_registered      u_lane1/rst_n 6.852 of 6.000 ns
    FAIL  func  slow  budget_u_lane2_into_lane_registered      u_lane2/wr_data[10] 7.060 of 6.000 ns
    FAIL  func  slow  budget_u_lane3_into_lane_registered      u_lane3/rst_n 7.182 of 6.000 ns

The lane reset is launched by ``u_regs/dp_rst_q`` and reaches lane 3 through a chain of 49 buffers, 6.8 ns after its clock edge.
The write bus is launched by ``u_front/u_dealer`` in the north band with no pipeline register
in the lane strips. Slack stays positive only because the lanes' internal paths from these pins are short,
and the top's own sign-off passes because it times against the lanes' Liberty views, not against the
budget. A lane rebuilt within its own budget could therefore fail flat. The fix belongs to the top, either
pipeline registers for the write bus and the lane reset in the strips, or a top constraint that holds lane
inputs to the 6 ns share. The lane outputs use at most 2.15 ns of their 4 ns.

The scan inputs reach the lanes at up to 7.0 ns in ``func`` (5 ns of port budget and the top wiring). These
are reported but not held, since the scan enable is low in that mode.

Checks seen to fail
-------------------

We ran one session with a lane SPEF cut after half of its nets, which stands for an extraction that stopped
early. The check fails on the missing annotation, and the timing it then reports is wrong in both
directions::

    FAIL  func  slow  unannotated_drivers      44368 with loads, 5 without ...
    pass  func  slow  setup_wns_ns             0.495 u_regs/dp_rst_q$_DFF_PP0_/Q -> u_lane3/...
    FAIL  func  slow  hold_wns_ns              -0.654 u_lane0/u_ring/write_word[16]$_DFFE_PP_/Q -> ...A_DIN[16]
    FAIL  func  slow  verdict                  4 failed

A run pointed at a lane folder without sign-off results failed on its inputs before reading anything.
A lane SPEF holding only its header failed in ``read_lane_parasitics``. None of these inputs is kept.

Not checked
-----------

- The typical corner, and hold at the slow or setup at the fast corner beyond what the summary lines print.
- Slew, capacitance and fanout across the boundary, and crosstalk.
- Pulse width and clock gating checks are in the slack figures only as far as the worst slack includes them.
- The lane budget is held at both corners, although it was derived for setup at the slow corner.
