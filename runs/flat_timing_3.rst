Flat timing 3: final top with the IR ECO
========================================

We ran ``make -k flat-timing FLAT_TOP_SIGNOFF=build/signoff/moco_eco`` on the
sign-off netlist and parasitics of the IR ECO's whole run (tree ``e275e36``,
see ``eco_1``) and the lane's run of ``lane_route_2``. The ECO changes no
signal wire, so this is the top of ``top_route_2`` as signed off, timed flat.

One path fails. It is the only miss of the project's own checks::

    FAIL  func  slow  setup_wns_ns       -0.043 u_lane0/u_ring/g_bank[0].u_bank/dout[23]$_DFF_P_/Q -> scan_out[4]
    FAIL  bist  slow  setup_wns_ns       -0.043 (same path)
    pass  shift slow  setup_wns_ns        2.132 u_ahb/bridge_addr[9]$_DFFE_PP_/Q -> u_regs/ping_len[9]$_DFFE_PP0P_/D

======  ==============  ==============  ==============  ==============
mode    setup WNS slow  hold WNS slow   setup WNS fast  hold WNS fast
======  ==============  ==============  ==============  ==============
func    -0.043 ns       0.205 ns        2.778 ns        0.087 ns
shift   2.132 ns        0.205 ns        7.171 ns        0.087 ns
bist    -0.043 ns       0.205 ns        2.778 ns        0.087 ns
======  ==============  ==============  ==============  ==============

The failing path leaves lane 0 on its second scan chain, whose last flop is a
bank capture flop, and crosses the west strip to ``scan_out[4]`` on the south
edge. In ``func`` and ``bist`` the port has the 5 ns output budget of the
specification's other pins. The top's own sign-off times the lane through its
Liberty view and reads that path as met. The wire from the lane pin to the
port ends on the port buffer, a ``sg13g2_buf_1`` that the flow now keeps
(``top_route_2``, item 5) and so can no longer upsize. The fix is a stronger
port buffer for the scan outputs, which needs another route of the top. It is
listed in ``signoff/pending``.

Every lane budget held. The top's share of the lane inputs is at most
1.295 ns of 6 ns (``u_lane2/rst_n``), and the lanes' outputs use at most
2.136 ns of 4 ns. The lanes' scan inputs use up to 7.22 ns in ``func``
(``u_lane0/scan_in[1]``), reported but not held, since the scan enable is low
there. The port registers of ``clk`` lie within 0.178 ns of their mean at the
slow corner, against 0.5 ns.
