Window rate 1
=============

This run measures the input cycles of every ping where the window delay c
drops between pings or lies below -5 bins, on release 1.0's RTL and on the
mended throttle of commit ``5d87d76``. Every stream ran at full rate with one
output line a ping, and no clamp acted. The cases were written with the model's
case functions into the build folder and are not committed: a track of
eight 2,048-bin pings whose delay start alternates between 0.5 and -4.5 bins
(c = 0 and -5), tracks of 64-bin pings at a steady c from -8 to 7, tracks
that alternate between two values of c, and tracks of 64-bin pings with a
random c each. Each ran in the simulator with the latency probes bound, and
every output was compared with the model.

Cause
-----

The throttle held the input at most three samples ahead of the last sample
that the next bin needs, at every c. Below -5 that kept the input behind the
bin index, so the next ping's first sample was let in only once the current
ping owed no bin, and the registered ``s_axis_sample_tready`` then left a gap
of three cycles at every boundary at c = -8. The check that keeps a finished
ping's oldest tap in the window also counted that ping's last bin, which
issues before the asked-for sample can shift in.

Below -5 the input now keeps the lead of c = -5 over the bin index, and the
window check leaves out a ping's last bin. At c = -8 the oldest tap is then
the tenth entry, which the ten-entry window holds, so no flop was added. With
the window cut to nine entries for a trial, the RTL's window assertion fired
at c = -8 and not at a steady c of -7, -6, -5 or 0.

A drop of c between pings is not mended. At one sample and one bin a cycle a
bin of the next ping waits c_A - c_B - 3 cycles more than the three that the
write bound allows, so the input stops for that many instead (specification,
Throughput and latency). A trial with a lead of five and a 14-entry window
kept the alternating case at 2,048 cycles a ping and broke the write bound::

    latency: 16384 bins with window delays from -5 to 1 written at most 21 edges after their last input sample
    ERROR at  445945.0 ns: latency: 2048 bins written more than 20 edges after their last input sample, at most 21

Results
-------

Cycles are the most that one ping took from the end of the previous one,
first ping left out. Write latency is the most for bins with c from -5 to 1,
or for all bins where none lies in that range (marked out of range).

==============================  ==============  ==============  =================  =================
case                            cycles, 1.0     cycles, mended  write edges, 1.0   write edges, mended
==============================  ==============  ==============  =================  =================
c = 0 and -5, N = 2,048         2,050           2,050           19                 19
c = -8, N = 64                  67              64              21 out of range    22 out of range
c = -7, N = 64                  66              64
c = -6, N = 64                  65              64
c = -5, -3, 0, 1, 2, 4 or 7      64              64
c = 0 and -3, N = 64            64              64              19                 19
c = 0 and -4, N = 64            65              65              18                 18
c = 1 and -5, N = 64            67              67              18                 18
c = 0 and -8, N = 64            70              66
c = 7 and -8, N = 64            77              73
random c each ping, N = 64      77              73              22                 22
workload                        2,048           2,048           19                 19
virus                           2,068           2,066           20                 20
==============================  ==============  ==============  =================  =================

Over pings 1 to 19 of the virus the input took 39,042 cycles, 29 fewer than
on release 1.0, and its bins outside -5 to 1 still reach their write at most
25 edges after their last sample. Every sign-off bench test passed on the
mended RTL in the simulator, and so did both ``make bench-latency`` runs.

Open and unchecked
------------------

- A drop of c between pings by more than three bins within -5 to 1, and any
  drop to below -5 from above -2, still stops the input by the formula of the
  specification. The alternating case of 0.5 and -4.5 bins takes 4,098
  cycles a pair of pings.
- The random track breaks the write bound on release 1.0 and on the mended
  RTL alike, with three bins at 21 and 22 edges, the last bins of pings at
  c = 1. Tracks with a steep sweep of c inside each 64-bin ping do
  the same at up to 24 edges, 106 bins over nine tracks on release 1.0 and
  105 after the mend. The bins after a fall of c, and the last bins of a
  ping, wait on a sample that came in more than three cycles before. That
  has a cause of its own and is not mended here.
- No layout was run. A synthesis of the front end alone at 10 ns, with 4.0 ns
  of input delay on the streams, estimated the clock met with 0.14 ns to spare,
  against 0.23 ns on release 1.0's RTL, and the latest path now runs from
  ``s_axis_sample_tvalid`` to the registered ``s_axis_sample_tready``.
