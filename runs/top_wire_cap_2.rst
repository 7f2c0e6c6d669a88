Top repeaters and wire capacitance by corner (kept)
===================================================

In ``release_1`` the top's worst setup path had 0.080 ns at sign-off. It ran
from the dealer's write data in the north band to lane 2's port in the west
strip, about 2 mm through ``sg13g2_buf_1`` repeaters with slews up to
1.17 ns::

    3   60.0212    0.3873    0.6006    3.8989 ^ u_front/u_dealer/data_1[14]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    1  185.6075    1.1710    0.9593    5.1931 ^ max_length9103/X (sg13g2_buf_1)
    2  160.0931    1.0131    1.0849    9.5484 ^ rebuffer6705/X (sg13g2_buf_1)
    1  116.3161    0.7359    0.6941   11.8098 ^ max_length10837/X (sg13g2_buf_1)
                                        0.0804   slack (MET)

The repeaters came from placement's wire-length repair and the setup
repair after it. Both pick the smallest cell that meets the limits on the
flow's own timing, which is at nominal wire capacitance, and sign-off adds
12% at the slow corner (``top_wire_cap_1``). Behind a weak driver that 12%
became 0.75 ns.

Changes
-------

- ``sg13g2_buf_1`` and ``sg13g2_inv_1`` are barred from design and setup
  repair at placement, after the tree and on global routes. Hold repair may
  still use them, since its buffers drive short wires.
- The stages after the tree (repair on global routes, hold repair, final
  timing) time each corner at sign-off's wire capacitance: estimates with
  the platform's layer values scaled by 1.12 and 0.88, and extracted SPEF
  read through a copy whose capacitance unit carries the scale. The tree is
  still built at nominal, which ``top_wire_cap_1`` showed to be needed for
  the port budgets.
- The lane's and the top's Liberty views are written from the same scaled
  SPEF, one corner a session. Before, both came from the nominal SPEF.

The lane's layout did not change. Its views did:

==================================  ==========  ==========  ==========  ==========
lane view arc                       slow, old   slow, new   fast, old   fast, new
==================================  ==========  ==========  ==========  ==========
``scan_out[1]`` clock-to-output     2.858 ns    3.015 ns    1.195 ns    1.130 ns
``bist_fail`` clock-to-output       2.392 ns    2.532 ns    0.998 ns    0.940 ns
``scan_in[0]`` hold, rise           -0.243 ns   -0.325 ns   -0.075 ns   -0.040 ns
==================================  ==========  ==========  ==========  ==========

The old fast view overstated the lanes' clock-to-output times by up to
66 ps, which hides hold misses on the top's side. Flat timing, which reads
sign-off's own extraction of both levels, was never affected.

Results
-------

Step A is the first two changes on ``release_1``'s lane views. Sign-off ran
``--only slack,electrical,corners`` on it. The third change brings new lane
views and with them a new synthesis of the top. A first stage-by-stage build
of that step timed the top with the lane's new slow view but its old fast
one, because the tree stage did not ask make for the fast view, and its
figures are not used. The make rules were mended, and the kept flow is
``release_2``, a clean run whose routed top the mended stage-by-stage build
repeats exactly.

=================================  ==============  ==============  ==============
figure                             ``release_1``   step A          ``release_2``
=================================  ==============  ==============  ==============
flow setup at placement, slow      +0.16 ns        +0.49 ns        +0.48 ns
flow setup after routing, slow     +0.429 ns       +0.439 ns       +0.328 ns
flow hold after routing, fast      +0.099 ns       +0.084 ns       +0.078 ns
sign-off setup, slow               +0.080 ns       +0.532 ns       +0.342 ns
sign-off hold, fast                +0.088 ns       +0.059 ns       +0.076 ns
sign-off slew, load, fanout        met             met             met
flat setup, slow                   +0.080 ns       not run         +0.120 ns
flat hold, fast                    +0.087 ns       not run         +0.076 ns
top cell area                      758,642 um2     not read        777,104 um2
=================================  ==============  ==============  ==============

The flow's slow-corner slack after routing now lies within 0.02 ns of
sign-off's, against 0.35 ns before. The dealer's paths left the five worst
of their group. In ``release_2`` the worst setup paths at the top are all at
ports: lane 0's scan output to ``scan_out[4]`` (+0.342 ns), ``rst_n`` into
the core reset synchronizer (+0.352 ns under its 10 ns bound) and
``s_axis_sample_tvalid`` into the framer (+0.489 ns). The worst hold path is
the kernel memory's BIST write enable into the macro (+0.076 ns).

Flat timing reads the ``scan_out[4]`` path at +0.120 ns, 0.22 ns less than
the top's sign-off through the lane's view. Both reach the port at about
7.5 ns (7.559 and 7.502 ns). Most of the difference is the reference edge of
the 5 ns output budget, the register nearest the mean clock arrival. The
flat design counts the lanes' registers among the sinks, and its reference
register is clocked 0.32 ns earlier, less 0.15 ns of reconvergence
pessimism that flat timing removes. In ``release_1`` the same path read
+0.420 ns flat. Its route changed with the new placement and now runs
through two ``sg13g2_buf_2`` repeaters, one with 1.16 ns of delay.

The top's cell area rose by 18,462 um2 (2.4%), and the count of
``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells in the routed netlist fell from
12,699 to 8,263. Virus power rose from 114.1 to 114.4 mW.

The lane's flow (not kept)
--------------------------

We also gave the lane's repair on global routes and its final timing each
corner's wire capacitance, on the released lane. The repair on global
routes ended at +0.644 ns on its estimates, after resizing 1,443 cells (323
of them down, for area on paths that met). After detailed routing the
flow's own extraction read -0.13 ns, and sign-off's ``--only
slack,electrical,corners,clocks`` failed:

=================================  ==============  ==============
figure, lane                       ``release_2``   trial
=================================  ==============  ==============
flow setup after routing, slow     +0.37 ns        -0.13 ns
sign-off setup, slow               +0.199 ns       -0.052 ns
sign-off hold, fast                +0.087 ns       +0.094 ns
sign-off slew, slow                met             4 pins, 2.628 ns over 2.507
sign-off capacitance, slow         met             1 pin, 301.9 fF over 300
=================================  ==============  ==============

The worst path starts at bank 0's capture flop ``dout[8]``, whose buffer
``max_cap2836`` had been resized from ``sg13g2_buf_2`` to ``sg13g2_buf_1``
and then drove 0.29 pF with a 1.85 ns slew. We did not trace why the
estimates on global routes allowed that, and dropped the change. The lane
stays as released, and its rebuild after the revert gave the same routed DEF.
