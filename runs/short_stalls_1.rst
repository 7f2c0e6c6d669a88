Short stalls 1
==============

This record decides the mend of the output bound after short output stalls.
The run ``short_stalls`` (``make bench-latency-short_stalls``) holds
``m_axis_out_tready`` low for 2, 1, 3, 4, 5 and 6 cycles in the middle of
lines 4, 6, 8, 10, 12 and 14 of a track of 64-bin pings one spacing apart,
one line a ping, at TAPS 6, with every other stream at full rate. It judges
every bin whose interval from its last tap read to the port has
``m_axis_out_tready`` high against 12 edges, and checks the data against the
model's ``output_stall`` case.

Cause
-----

A lane read a pair's words once and held them for bin 2k and then bin 2k+1.
Bin 2k left 8 edges after that read and bin 2k+1, four beats later in the
output order, at exactly 12, so bin 2k+1 had no slack at all. The lane paced
its reads on the merge's credits and learnt of a stall only when the credits
stopped, up to eight edges late. A pair read in that time, after a stall
that had already ended, waited in the merge for the beats that the stall
cost. No pacing can mend that while both bins share one read.

Fix
---

Every bin now has a last tap read of its own (commits ``992dbd5``,
``60dedd1``). The lane reads a pair's leading words, then the last word for
bin 2k, and the last word again for bin 2k+1, whose second half of taps
comes from it. At TAPS 6 and 10 the last word holds two taps and is read
from their two banks only, so the bank reads a pair stay 8 and 12 there. A
bin's last read waits until at most two of the lane's bins are read and not
yet credited, which puts it 8 edges before its turn while the output runs.
The lane is then blind only to the stall cycles of the four edges before a
read, so a bin leaves at most 12 edges after it. A second register holds
the old line's second-half weights for bin 2k+1 of a line's last pair,
because the next line's start can now land before that read. At TAPS 10 and
12 the first leading word of the next pair is read between the two last
reads, and a leading read gives way to a waiting ring write (``8fc5b7a``,
``3560e4d``), so that the write bound holds there too.

The testbench times every bin from its own last read and checks the read
schedule of every pair (``76db10f``), and a bin with ``m_axis_out_tready``
high from four edges before its last read must leave 8 edges after it
(``fb3e5d4``). The planted extra lane output register is now caught by that
check, because the lane paces on the later credits and keeps the 12-edge
bound.

Results
-------

Before, on the RTL of release_12 with the new run::

    ERROR at  213185.0 ns: latency: 19 output bins in lines 4 to 14 on the port more than 12 edges after their last bank read, at most 18

After, on commit ``2073e58``::

    short_stalls: 6-cycle stall in line 14, 0 bins of the line over 12 edges, at most 8
    latency: 950 output bins on the port at most 12 edges after their last bank read
    latency: 940 of them with m_axis_out_tready high from 4 edges before the read, at most 8 edges

=====================  ================  ===============
stall, cycles (line)   before, most      after, most
=====================  ================  ===============
2 (4)                  14                10
1 (6)                  13                9
3 (8)                  15                11
4 (10)                 16                12
5 (12)                 17                8
6 (14)                 18                8
=====================  ================  ===============

The older ``output_stall`` run gave 16 and 20 edges after an 8-cycle stall
and 14 after a 2-cycle one; it now gives at most 10. Without a stall every
bin leaves at 8 edges, where bin 2k+1 left at 12 before. The write bound is
unchanged at TAPS 6 (19 edges in the workload run, 20 in the virus run).

What failed or went unchecked
-----------------------------

- At TAPS 10 and 12 a ring write that arrives in the cycle of a line's last
  read for bin 2k+1, or the one after, when the next line starts back to
  back, can still wait three cycles (specification, Lane operation). The
  ``delay_falls`` track at TAPS 10 showed 24 bins written at 21 edges in a
  scratch run; the shipped TAPS 6 is not affected.
- Bank reads grow by a half at TAPS 8 and a third at TAPS 12; at TAPS 6 and
  10 they are unchanged.
