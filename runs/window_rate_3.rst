Window rate 3
=============

This record keeps the fix of the input throttle and the write path, which
let falls of the window delay c inside the write bound's range keep both one
sample a cycle and the 20-edge write bound. Every track has one line a ping,
64-bin pings unless stated, every stream at full rate and
``m_axis_out_tready`` high. The testbench builds the tracks itself, and its
latency runs count from the handshake of the last sample that a bin needs to
the bank's clock edge that writes the bin:

- ``delay_drop``: 2,048-bin pings at c = 0 and -5 in turn.
- ``delay_steps`` and ``window_steps``: delay starts 1.5, -0.5, -2.5 and -4.5
  bins in turn (c = 1, -1, -3, -5), 32 and 40 pings.
- ``delay_ramp``: delay start 1.5 bins, first difference -6/64 bin a bin.
- ``delay_slope``: delay start 1.5 bins, first difference -0.4 bin a bin.
- ``delay_curve``: d(n) = 1.5 - 0.4 n + 0.00625 n^2 bins, inside -5 to 1.
- ``delay_unit``: delay start 1.5 bins, first difference -1 bin a bin.
- ``delay_high``: delay start 7.5 bins, first difference -0.65 bin a bin, so
  c falls from 7 to -5 inside every ping.
- ``delay_cubic`` (in the ``delay_high`` run): d(n) = 7.5 - n + 0.017 n^2 -
  0.00002 n^3 bins, a clamp-free curved fall from 7 to -5.

Cause
-----

The throttle in the window control bounded the input by the next bin's index
plus the c of the bin issued last plus a lead of three. While c fell that
bound stood still, so the input stopped for every bin of fall beyond three,
and the lead already taken stayed as extra wait. The path from a sample's
handshake to its ring write was also 15 edges, not the planned 17, with no
wait in the window or at the banks: the dealer's output register and the lane
port's payload register only repeated the bus. With both streams at one a
cycle, a bin waits in the window as many cycles longer than an earlier bin as
c has fallen between them, so a fall from 1 to -5 costs six cycles of wait,
and 15 + 6 + one bank cycle is 22.

Fix
---

- The throttle lets the input run as far ahead as the next bin needs at
  c = 1, or at its own c where that is higher (``a1110a2``). At or below 1
  the bound moves with the bin index alone, so no fall there stops the input,
  and a bin at c waits 1 - c cycles. The sample window grows from 10 to 16
  entries for the lead at c = -8.
- The write bus leaves from the rotator's output register and is registered
  once, in each lane beside its pins (``e3277ef``), so the path is 13 edges.
  A bin at -5 is then written within 13 + 6 + 1 = 20 edges.

A fall from above c = 1 to -5 cannot keep both figures in any design: after
a bin at c = 7, which waits at least none, a bin at -5 would wait twelve
cycles at one sample a cycle. There the block keeps the write bound and the
input stops, once for each bin of fall above 1.

A review of the fix found that above c = 1 the throttle still took the lead
from the bin at the head alone. A sample let in at the head's c reaches the
window two bins later, so on a steep fall from 7 (``delay_cubic``) samples
came in early and bins at c = -1 to -3 waited up to ten cycles, 23 edges.
The window control now estimates k of the next two bins from the delay and
its first two differences, and above 1 takes the lowest c of the three
(``ca8abdd``). Falls at every bin from above 1 still miss the bound, because
all the bins of such a run share one last sample whatever the input does: a
unit fall from 7 writes the bin at -5 25 edges after its sample. The
specification states that limit.

Results
-------

``make bench-latency-delay_falls``, ``bench-latency-window_steps``,
``bench-latency-ping_rate`` and ``bench-latency-delay_high`` on commit
``9d71b36`` with the new tests (before) and on ``9a85832`` (after), at
TAPS 6. Output latency was at most 8 edges in all of them::

    before: ERROR at  127545.0 ns: delay_high: 23 pings take more than 64 cycles, at most 73
    after:  delay_slope: pings 1 to 23 take at most 64 cycles at the input, 0 of them more than 64
    after:  FIGURE delay_slope_write_latency_cycles 20
    after:  ERROR at  127545.0 ns: delay_high: 23 pings take more than 64 cycles, at most 70

============  =====================  =====================  ===================
track         input cycles a ping,   write edges, most,     bank wait, most
              before / after         c from -5 to 1,        (edges after the
                                     before / after         lane pin), after
============  =====================  =====================  ===================
delay_drop    2,050 / 2,048          18 / 18                2
delay_steps   66 / 64                19 / 20                3
window_steps  66 / 64                19 / 20                3
delay_ramp    67 / 64                19 / 19                3
delay_slope   67 / 64                21 / 20                3
delay_curve   67 / 64                21 / 19                3
delay_unit    67 / 64                21 / 20                3
delay_high    73 / 70                27 / 19                2
delay_cubic   70 / 70                23 / 19                2
============  =====================  =====================  ===================

The ``delay_cubic`` figures before are from commit ``e8ce16e``, which has the
throttle on c = 1 without the look-ahead, and after from ``bcf5098``. The
other tracks keep the figures above on ``bcf5098``.

The virus run gives 20 edges in the range and at most 23 outside it, the
workload run 16. The bins of ``delay_high`` at c from -6 to -8 are written
within 22 edges, outside the bound's range.

What failed or went unchecked
-----------------------------

- ``delay_high`` and ``delay_cubic`` miss one sample a cycle, as no design
  can avoid. They stand in ``signoff/pending`` as
  ``bench-latency-delay_high``, with its netlist run.
- No committed run builds a fall at every bin from above 1, whose bins miss
  the bound whatever the input does.
- The tracks are checked for framing, counts, error bits and both figures,
  not against the model, because the model has no case for them.
- The tracks run at full rate only, and the rate figure leaves out the first
  ping of each track.
