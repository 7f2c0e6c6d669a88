Lane routing 3: scan order and wire capacitance by corner (kept)
================================================================

We tried once more to give the lane's repair on global routes each corner's
wire capacitance, this time with ``sg13g2_buf_1`` and ``sg13g2_inv_1`` kept
out of design and setup repair as at the top. The flow's own timing after
routing still failed, at -0.17 ns. The worst path started at a weight
register whose output drove 0.23 pF::

    2    0.23    1.43    1.36    2.74 ^ u_weights/weight[68]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    3    0.13    1.35    1.68    4.42 v u_tap_sum/_2913_/Y (sg13g2_a22oi_1)
    ...
                                 -0.17   slack (VIOLATED)

The net has two loads. One is the multiplier's gate 55 um away, the other
is the scan input of ``u_tap_sum/acc_q[0][5]``, 870 um east of the driver.
The released lane has the same kind of net at the path that failed the
first trial in ``top_wire_cap_2``: bank 0's ``dout[8]`` drives
``max_cap2836`` at x = 571 um, which feeds the multipliers at x = 978 um and
a scan input at x = 1,333 um.

Cause
-----

The lane's chains are stitched after global placement. The script meant to
take the flops in 40 um columns, up one column and down the next, but it
sorted by column and then, in a second sort, by height. The second sort
decides, so the flops were taken by height alone and most steps ran
hundreds of microns along the strip. Since a flop's scan input hangs on the previous flop's
functional output, every such step added a long wire to a functional net.

=============================================  ==============  ==============
scan chains of the lane                        ``release_2``   restitched
=============================================  ==============  ==============
mean step between neighbours, chain 0          470.5 um        23.2 um
mean step between neighbours, chain 1          404.7 um        22.2 um
scan inputs over 400 um from their driver      720 of 1,578    1 of 1,578
scan wire, driver to scan input, all flops     674.0 mm        36.5 mm
=============================================  ==============  ==============

The top's chains, stitched by a different script, read 37.2, 43.5 and
44.3 um.

The long steps also crowded the strip. Before repair, global routing found
9,227 gcell edges over their adjusted capacity by 20,800 tracks, and after
restitching 60 edges by 61 tracks. Every edge had free tracks in both
cases, so the router never reported overflow, and the strip's congestion did
not show in any figure that the runs table keeps.

Changes
-------

- The chain order is sorted by height first and by column second, which
  the stable sort turns into columns taken up and down in turn.
- The floorplan check measures the mean step along every chain and fails
  above 60 um. It fails both chains of ``release_2``'s lane and passes the
  restitched lane and the top.
- The lane's route stage estimates each corner with its wire capacitance
  (12% over nominal at the slow corner, 12% under at the fast one), reads
  its extracted parasitics the same way for its reports, and keeps
  ``sg13g2_buf_1`` and ``sg13g2_inv_1`` out of design and setup repair.
  The tree and the repair after it stay at nominal, as at the top.

Results
-------

The first two columns after ``release_2`` are stage builds, with sign-off
run as ``--only slack,electrical,corners,clocks``.

=================================  ==============  ==============  ==============
figure, lane                       ``release_2``   scan order      scan order and
                                                   alone           wire capacitance
=================================  ==============  ==============  ==============
flow setup after routing, slow     +0.37 ns (nom)  +1.11 ns (nom)  +1.15 ns
flow hold after routing, fast      +0.10 ns (nom)  +0.07 ns (nom)  +0.05 ns
sign-off setup, slow               +0.199 ns       +1.032 ns       +1.202 ns
sign-off hold, fast                +0.087 ns       +0.049 ns       +0.074 ns
sign-off slew, load, fanout        met             met             met
lane utilization                   52.30%          51.81%          52.38%
=================================  ==============  ==============  ==============

With the scan order alone the worst hold path at sign-off was bank 0's
data pin ``A_DIN[36]`` at the fast corner, which the flow's repair at
nominal capacitance had left at +0.07 ns. With the fast corner's
capacitance in the repair, sign-off reads +0.074 ns.

The top built on the new lane views, stage by stage, gave +0.654 ns of
setup and +0.078 ns of hold in the flow after routing (``release_2``:
+0.328 and +0.078 ns), and sign-off's ``--only
slack,electrical,corners,clocks`` read +0.737 and +0.087 ns (``release_2``:
+0.342 and +0.076 ns).

The kept result is ``release_3``, a clean run of the three commits, in
which the lane's wire length fell from 1.684 to 0.956 m and its virus power
from 15.78 to 14.30 mW.
