Window rate 4
=============

This record keeps the look-ahead throttle, which replaced the throttle of
window rate 3 after two defects above window delay c = 1. Every track has one
line a ping, 64-bin pings unless stated, every stream at full rate and
``m_axis_out_tready`` high, at TAPS 6. The testbench builds the tracks itself
(``delay_above``, ``falls_above`` and ``delay_steep`` are new), times each
ping at the input from the end of one ping to the end of the next, and counts
each bin's write latency from the handshake of its last sample to the bank's
clock edge that writes it.

Cause
-----

Above c = 1 the throttle took its lead from the lowest c of the head bin and
the next two, with k of the next two estimated from the delay and its first two
differences cut to 8 fraction bits. Each cut floors its term, so where the
true delay lay a few 1/256 bin above an integer and the slope was negative,
the estimate was one low. The lead then dropped to the head's own need, and
since ``s_axis_sample_tready`` is registered, every bin took two cycles. At or
below 1 the limit was pinned to the lead that c = 1 needs, so a lead taken above
1 was given back at once, whether or not a later bin needed it.

Fix
---

``9f8e025`` adds ``window_scout``, a second delay generator with the full
64-bit terms and the same step and range clamps as the bin generator. It runs
eleven bins ahead of bin issue, crosses into the next ping's header as soon as
it reaches a ping's end, and keeps in registers the needs of the bins eight and
nine past the head. The window control's limit keeps one entry ahead of the
head's exact need and keeps any lead that the bins have needed so far. It is
cut only where a bin from -5 to 1, eight bins past the head or later, would
wait more than six cycles, or where the window would lose the head's oldest
tap. Until the look-ahead has caught up after a datapath reset or a lost
header, the input is let in just in time, so the bins slow down and it
catches up.

A review of that change (design review, R36 to R39) found two faults, each
with a failing track, and ``d4ce3f6`` mends both. The head's own need, which is
let in past the cuts, had taken the issuing bin's c, and on a steep fall that
let in the sample that the next bins share (``delay_steep``: 21 and 22 edges).
It is now taken at the issuing bin's c less one. Bins below -5 had been cut
as if at -5, which cost the input a cycle at c = 2 and -7 in turn, with no bin
in the bound's range. The look-ahead now covers -5 to 1 only, and a bin outside
gives a floor on the needs of the covered bins after it.

Results
-------

Cycles a ping at the input, and the most edges from a bin's last sample to its
ring write over the bins from -5 to 1, on RTL. Before is the RTL of
``225d422``, which release_15 laid out.

==============================================  ===================  ===================
track                                           before               after
==============================================  ===================  ===================
``above_three``: d(n) = 3.0035 - 0.00005 n      123                  64
``above_two``: d(n) = 2.0035 - 0.00005 n        124                  64
``above_curve``: 3.514 - 0.032 n + 0.0005 n^2   68                   64
``above_long``: 3.0039 - 0.0000019 n, N 2,048   4,091                2,048
``falls_steps``: c = 3 and 1 in turn            66 and 64, 17 edges  64, 18 edges
``falls_deep``: c = 3 and -2 in turn            66 and 64, 17 edges  64, 19 edges
``falls_ramp``: c from 3 to 1 in each ping      66, 16 edges         64, 18 edges
``falls_high``: c = 6 and 1 in turn             69 and 64, 16 edges  66 and 64, 20 edges
``steep_five``: 5.5 - 0.9 n                     68, 22 edges         68, 19 edges
``steep_four``: 4.5 - 0.85 n                    67, 21 edges         67, 20 edges
``steep_seven``: 7.5 - 0.85 n                   70, 21 edges         70, 19 edges
``below_range``: c = 2 and -7 in turn           65 and 64            64
``delay_high``: 7.5 - 0.65 n                    70, 19 edges         70, 19 edges
``delay_cubic``                                 70, 19 edges         70, 19 edges
==============================================  ===================  ===================

The ``steep`` and ``below_range`` figures before the fix are those of the
RTL of ``9f8e025``, the first look-ahead, on which the review found them;
``225d422`` was not run on those tracks. The earlier fall tracks keep their
figures: ``delay_steps``, ``delay_slope`` and ``delay_unit`` 64 cycles and
20 edges, ``delay_ramp`` and ``delay_curve`` 64 and 19, ``window_steps`` 64
and 20, ``delay_drop`` 2,048, the workload 16 edges and 2,048 cycles a
2,048-bin ping, and the virus 20 edges.

On the routed netlists of ``release_16`` (``make bench-latency-netlist``)
every track above gives the same cycles and edges as on RTL, and so do the
workload (16 edges), the virus (20) and ``short_stalls`` (16 and 12). The
``headers_late`` run, added after the release commit, holds every header back
at c = 6 and -2 in turn and writes every bin at -2 within 14 edges on RTL and
on the same netlists.

What failed or went unchecked
-----------------------------

- ``delay_high`` and ``delay_cubic`` still take 70 cycles a ping, which the
  write bound needs on a fall from 7 to -5, and stay listed.
- The first ping of a track takes up to about 15 cycles more than N while
  the look-ahead catches up. No rate track times the first ping.
- The review's reference schedule, which checked that the figures above are
  the least that the bound allows, is not part of the project.
