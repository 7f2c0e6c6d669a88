Window rate 2
=============

This record keeps the cases in which a fall of the window delay c costs input
cycles, with the figures of the run ``delay_falls`` (``make
bench-latency-delay_falls``) and of the older ``ping_rate`` run. Every case has
one line a ping, every stream at full rate and delays inside [-8, 8) bins, so
no clamp acts. The testbench builds the tracks itself:

- ``delay_drop`` (in ``ping_rate``): 2,048-bin pings whose delay start
  alternates between 0.5 and -4.5 bins (c = 0 and -5).
- ``delay_steps``: 64-bin pings with delay starts 1.5, -0.5, -2.5 and -4.5
  bins in turn (c = 1, -1, -3, -5), constant inside each ping, 32 pings.
- ``delay_ramp``: 64-bin pings, each with a delay start of 1.5 bins and a
  first difference of -6/64 bin a bin, so that c falls from 1 to -5 inside
  every ping, 30 pings.

Each case expects one sample a cycle (every ping after the first takes 64 or
2,048 cycles at the input) and at most 20 edges from the handshake of the last
sample that a bin needs to its write at the bank's clock edge.

Cause
-----

While both streams run at one a cycle, the samples taken less the bins issued
(D) stay fixed. A bin at window delay c needs D of at least c + 3, and the
write bound, with the 17 edges of the path from sample to ring write, allows D
of at most max(c, -5) + 6. A rise of c raises D while bins wait for samples. A
fall leaves D where it was, so a fall of more than three bins below the c that
set D must either stop the input or make bins wait longer than three cycles.
The throttle in the window control stops the input, inside a ping as well as
at a ping boundary, and keeps the write bound. The total stop is the fall
less three, so ``delay_steps`` loses three cycles a round of four pings
(1 + 2) and ``delay_ramp`` three a ping.

Holding both figures through a fall of six bins needs a path from sample to
ring write of 14 edges. The planned path is skid buffer 1, window 1, Farrow 5,
rotator 4, transport to the lane 3, lane write buffer 2 and write 1. Each
stage that could go is timed against the 10 ns clock with the top's setup
slack at +0.61 ns, and three of them would have to go, so this was not
attempted. The item stays open, and the specification's Throughput and
latency now states the rule above and this table in place of the earlier
stop formula, which held only for a single drop from a ping with D at its
least.

Results
-------

From ``make bench-latency-delay_falls`` and ``make bench-latency-ping_rate``,
first on commit ``d9178ba`` (the RTL of release_12 with the new runs) and
then on commit ``6fc49e9``, whose lane writes wait less but whose window
control is unchanged. The input cycles are the same on both::

    delay_steps: pings 1 to 31 take at most 66 cycles at the input, 16 of them more than 64
    ERROR at  131445.0 ns: delay_steps: 16 pings take more than 64 cycles, at most 66
    ERROR at  159685.0 ns: delay_ramp: 29 pings take more than 64 cycles, at most 67
    ERROR at  364045.0 ns: delay_drop: 2 pings take more than 2048 cycles, at most 2050

======================  ==========================  ==========================
case                    input cycles                write edges, most
                                                    (d9178ba / 6fc49e9)
======================  ==========================  ==========================
delay_drop              2,050 before each drop      19 / 18
delay_steps             64, 65, 66, 64 (259)        19 / 19
delay_ramp              67 every ping               20 / 19
======================  ==========================  ==========================

What failed or went unchecked
-----------------------------

- All three cases miss one sample a cycle. They stand in ``signoff/pending``
  as ``bench-latency-ping_rate`` and ``bench-latency-delay_falls``, with
  their netlist runs, and end as open in the bench targets.
- A report of the ramp case gave one sample a cycle with bins written 21
  edges after their sample, taken at the window's issue. With this run's
  stimulus the input stops instead and no write exceeds 20 edges; a first
  difference of -6/63 bin gave the same. The testbench's figures are taken
  at the ports and the banks' pins, as the specification counts them.
- The output data of ``delay_steps`` and ``delay_ramp`` are checked for
  framing, counts and status, not against the model, because the model's
  case set has no such track.
