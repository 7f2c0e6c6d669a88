Bearing-MOCO specification
==========================

Bearing-MOCO is the motion-compensation and along-track regridder of a
synthetic aperture sonar processor. It takes pulse-compressed pings, corrects
every range bin for sway delay and carrier phase, and regrids the pings along
track onto a uniform grid. It is built in IHP SG13G2 for a 100 MHz core clock
as two levels: the top ``moco``, which holds the per-ping front end, the
regrid controller, the kernel memory and the output merge, and four copies of
the hardened lane ``moco_lane``, which hold the ping ring and the tap sums.

Ports and registers are listed in *Bearing-MOCO interface*. This document
gives the function, the number formats, the pipeline and the physical plan.

Sizing parameter
----------------

``TAPS`` is the kernel length. It is one parameter of the package
``moco_pkg``, used by both levels, and may be 6, 8, 10 or 12. Odd lengths are
not supported because every lane multiplier cycle serves two taps of one
complex sample. The first synthesis of the lane gave 12,520 cells at
TAPS = 6, 14,850 at 8, 18,671 at 10 and 21,589 at 12, and placement adds
about 13%. TAPS = 6 comes nearest the 15,000 placed cells planned for a lane,
so the design is built at 6. The routed lane holds about 20% more cells than
its netlist, once the clock tree and the hold buffers are in, and at that
growth TAPS = 6 still comes nearest.

Number formats
--------------

============================  ======================================================
quantity                      format
============================  ======================================================
sample                        16-bit I in ``tdata[15:0]``, 16-bit Q in ``tdata[31:16]``, two's complement
ping position                 unsigned Q16.16, in nominal ping spacings
grid start, grid step         Q16.16, in nominal ping spacings
delay terms (start, three     signed Q20.44 bins, 64 bits
forward differences)
phase terms (start, three     Q16.48 turns, 64 bits (integer bits wrap)
forward differences)
Farrow delay                  signed Q12.20 bins, 32 bits
kernel word                   signed Q1.15
lane weight                   signed Q2.14
============================  ======================================================

Every accumulation and subtraction of positions and phases is modulo the
width given. Distances between positions are taken as 32-bit two's
complement, so a track may wrap the position counter.

Ping header
-----------

A header is exactly nine 64-bit beats, in this order:

====  ===================================================  =========
beat  term                                                 format
====  ===================================================  =========
0     along-track position of the ping (bits 31:0;         Q16.16
      bits 63:32 are ignored)
1     delay start value D0                                 Q20.44
2     delay first forward difference D1                    Q20.44
3     delay second forward difference D2                   Q20.44
4     delay third forward difference D3                    Q20.44
5     phase start value P0                                 Q16.48
6     phase first forward difference P1                    Q16.48
7     phase second forward difference P2                   Q16.48
8     phase third forward difference P3                    Q16.48
====  ===================================================  =========

The header of ping k+1 may arrive at any time during ping k. It is double
buffered, so the header stream is stalled only when two headers wait.

Delay and phase generators
--------------------------

For bins n = 0 to N-1 the generators hold D and P for bin n, then step:
D += D1, D1 += D2, D2 += D3 (and alike for P), all modulo 2^64. With 44
fraction bits for delay and 48 for phase, a delay with 2 bins of quadratic
and 0.5 bin of cubic sway over 2,048 bins ends within 1/512 bin of the
exact value and a cubic phase within 2^-11 turn.

The Farrow delay of bin n is e[n] = D[n] >>> 24, a Q12.20 number within the
delay range. The resampler takes its integer part from the whole accumulator,
k[n] = D[n] >>> 44 (a signed 20-bit value, so a delay far out of range is
clamped below and never wraps), and its interpolation phase
mu[n] = D[n][43:36], eight bits.

Farrow resampler
----------------

The resampler keeps an integer window delay c[n]:

- c[0] = clamp(k[0], -8, 7)
- c[n+1] = clamp(c[n] + clamp(k[n+1] - c[n], -1, 1), -8, 7)

so the window advances by 0, 1 or 2 input samples from one bin to the next.
The window base is w[n] = n + c[n]. Whenever a clamp changes a value, the
sticky error bit ``DELAY_CLAMP`` is set. A header that keeps every delay in
[-8, 8) bins and every step of the delay under one bin never sets it, and the
result is then the ideal one.

Bin n interpolates between the input samples x[w-1], x[w], x[w+1] and x[w+2]
of its own ping, where x[m] = 0 for m < 0 and for m at or beyond the number
of samples that the ping delivered. The filter is the cubic convolution
kernel with a = -1/2 (Catmull-Rom) in Horner form. For each of I and Q, with
m = mu[n] as an integer from 0 to 255::

    a3 = -x[w-1] + 3 x[w] - 3 x[w+1] + x[w+2]
    a2 = 2 x[w-1] - 5 x[w] + 4 x[w+1] - x[w+2]
    a1 = x[w+1] - x[w-1]
    a0 = 2 x[w]
    t2 = a3 m + a2 2^8
    t1 = t2 m + a1 2^16
    t0 = t1 m + a0 2^24
    y  = sat16((t0 + 2^24) >>> 25)

All intermediate values are exact integers. The gain reaches 1.25 at
mu = 0.5 with alternating full-scale input, so the result saturates to
[-32768, 32767].

Rotator
-------

The phase angle of bin n is a[n] = P[n][47:38], ten bits, which stands for
2 pi (a + 0.5) / 1024. A quarter-wave table in logic holds
T[j] = round(32767 sin(2 pi (j + 0.5) / 1024)) for j = 0 to 255. With
q = a[9:8] and j = a[7:0]:

=====  ===============
q      sinv(a)
=====  ===============
0      T[j]
1      T[255-j]
2      -T[j]
3      -T[255-j]
=====  ===============

and cosv(a) = sinv((a + 256) mod 1024). The Farrow output (I, Q) is
multiplied by the conjugate phase::

    r_I = sat16((I cosv + Q sinv + 2^14) >>> 15)
    r_Q = sat16((Q cosv - I sinv + 2^14) >>> 15)

The gain reaches the square root of 2 at odd multiples of 45 degrees, hence
the saturation.

Ping ring
---------

Pings of a track are numbered q = 0, 1, 2, ... in the order in which they are
written. Ping q goes to slot s = q mod 16. Bin n of a ping goes to lane
n mod 4 at local bin b = n div 4. In the lane, slot s lives in bank s mod 4
at word address {s div 4, b div 2} (ten bits), in the low half word for even
b and the high half word for odd b. Any four consecutive slots, across the
wrap too, fall into four different banks. A ping is written once its last
bin is in its slot, which can be before the samples that no window takes
have arrived.

Regrid
------

Grid point i (i = 0 to GRID_COUNT-1) lies at G_i = GRID_START + i GRID_STEP.
The distance of ping q from it is delta(q, i) = pos[q] - G_i, a signed
Q16.16 number. Let f_i be the first written ping from f_{i-1} on (from ping
0 for line 0) with delta > 0, and j_i = f_i - 1. The window of line i is the pings
q_t = j_i - TAPS/2 + 1 + t for taps t = 0 to TAPS-1, that is, TAPS/2 pings
at or before G_i and TAPS/2 after it.

Line i is scheduled once ping j_i + TAPS/2 has been written, or, after an
end-of-track command, once every ping of the track has been written; f_i is
then taken as the ping after the last one written if no written ping lies
beyond G_i.

Tap t is valid when 0 <= q_t <= the last ping written in the track and
``|delta(q_t, i)| < TAPS/2`` spacings (``|delta| < TAPS x 32768`` as an integer).
Its raw weight is

- raw_t = K[idx_t] if valid, else 0
- ``idx_t = floor(|delta| x KMUL / 2^24)``, ``KMUL = floor(2^18 / TAPS)``

where K[i] is word i of the kernel memory read as signed Q1.15. For a valid
tap idx_t is at most 511. The kernel memory holds half of a symmetric
windowed sinc, K[0] at zero distance. At TAPS = 8 the index is ``|delta| >> 9``.

The weights are normalized to unit sum. With S = sum of raw_t:

- if S <= 0, every weight is 0 and the line is output as zeros;
- otherwise R = floor(2^32 / S) and
  W_t = clamp((raw_t R + 2^17) >>> 18, -32768, 32767), in Q2.14.

R is computed by a restoring division, one quotient bit a cycle, which is the
bulk of the 40 or so cycles that a line's weights take.

Output bin n of line i, for each of I and Q, is::

    acc = sum over t of W_t x r[q_t][n]
    out = sat16((acc + 2^13) >>> 14)

where r[q][n] is the stored sample of ping q. A tap whose weight is zero
contributes nothing, whatever its slot holds. Lines leave in order of i, each
as N beats with ``tuser`` on bin 0 and ``tlast`` on bin N-1.

A ping q is accepted only when its slot does not hold a ping that the window
of a line still to be completed can read. For a line not yet scheduled, the
window is bounded below by the pings written so far. This holds
``s_axis_sample_tready`` low at a ping boundary when the ring is full, and
can never deadlock, because a window moves forward with every ping written
at or before its grid point.

Track control
-------------

Setting ``CTRL.ENABLE`` starts a track: slot valid bits, the ping count and
the line count clear. Clearing it holds the datapath (front end, regrid
controller, merge and lanes) in reset. It is meant for the end of a track,
once ``STATUS.DONE`` is set. Cleared during a track, it aborts the track like
a core reset: an output beat may be withdrawn without a handshake and a line
cut short, so the consumer must be reset too, and the input sources must
restart at a ping and header boundary. Headers accepted but not used when a
track ends are discarded. Writing ENABLE as 1 while it is set changes
nothing. Pings that arrive after DONE are written and counted, and start no
line.

Writing ``CTRL.END_TRACK`` ends the track at the next ping boundary: the ping
being written completes, no ping or header is accepted after it, and the
remaining grid points up to GRID_COUNT-1 are scheduled with the missing pings
invalid. ``STATUS.DONE`` sets when GRID_COUNT lines have left. Without an
end-of-track command, the grid points whose windows reach beyond the last
ping are not output. Header beats are still taken until that ping boundary,
a header cut there included, and are discarded.

Framing
-------

Both streams are framed by count. A ping is N samples (``PING_LEN``) with
``tlast`` on sample N-1, and a header is nine beats with ``tlast`` on beat 8.
Pings and headers pair in order, each ping with the oldest header that
waits. The first sample of a ping is accepted only once the ping's header is
complete, so a ping never waits in the input buffers for its header.

Each framing error sets a sticky bit of ``ERROR``:

================  ==========================================================
bit               sets when
================  ==========================================================
``SAMPLE_EARLY``  a sample before sample N-1 is accepted with ``tlast``
``SAMPLE_LATE``   sample N-1 is accepted without ``tlast``
``PING_LOST``     N samples have been dropped after ``SAMPLE_LATE`` (a
                  whole ping lost), and again for every N more
``HEADER_SHORT``  a header beat before beat 8 is accepted with ``tlast``
``HEADER_LONG``   beat 8 is accepted without ``tlast``
================  ==========================================================

The block handles them as follows:

- Early ``tlast`` on a sample: the ping ends there with M < N samples.
  Samples at and beyond M read as zero in the Farrow, so the slot is filled
  with the filter's response to zeros.
- No ``tlast`` on sample N-1: the ping is complete, and later samples are
  dropped up to and including the next sample with ``tlast``. If D samples
  were dropped, floor(D / N) pings were lost.
- Early ``tlast`` on a header: the header is discarded, and so is the next
  ping, which is framed as usual and dropped.
- No ``tlast`` on beat 8: the header is discarded, beats are dropped up to
  and including the next ``tlast``, and the next ping is dropped. If B beats
  were dropped after beat 8, floor(B / 9) headers were lost, and a partial
  header was lost as well when B is not a multiple of nine. Each lost header
  counts when its ninth dropped beat is accepted, and a partial one when the
  ``tlast`` is.

Dropped beats and samples set no further bit, so a short header among the
beats dropped after a long one is not reported. A dropped ping writes no
slot, is not counted and sets no DELAY_CLAMP.

Recovery
~~~~~~~~

A lost ping leaves a header without a ping, and a lost header leaves a ping
without a header. The block makes up for them only with frames that have
already arrived, so that it never waits for a frame that the source may not
send:

- Every N samples dropped after ``SAMPLE_LATE`` count as a lost ping. A
  dropped run shorter than N counts as one as well, because it may be a
  short ping whose header already waits. It does not count if two headers
  wait and a third is being offered when its ``tlast`` is accepted. The rest
  of a longer run is not counted.
- A lost ping discards the oldest waiting header, but only while a newer
  complete header waits behind it. Lost pings still pending when the next
  ping's first sample is accepted are forgotten.
- Lost headers follow the ping that the long header drops. Each one drops a
  later ping without a header if none waits when that ping's first sample is
  offered, or if two wait and either a third is being offered or the sample
  was offered before the second was complete. A partial header drops a ping
  only when none waits. Otherwise the ping pairs with the oldest header, and
  lost headers still pending are forgotten.

While lost pings or headers are pending, the block judges a ping only once
its first sample is offered. A header whose last beat has been accepted by
then counts as waiting. If exactly one header waits and a further header is
being offered or received, the block first lets that header complete,
because a source that runs ahead may still be refilling an entry that a
discard has just freed.

Beats dropped after beat 8 take no header entry, so a lost or partial
header never counts as one of the two that wait, and the header stream is
not stalled for them. A short header, and a long one up to its beat 8, hold
an entry like a correct header until the ping that they drop starts.

The block cannot tell an over-long ping or header from a frame that lost its
``tlast`` between two correct ones, and it cannot see the source's order.
What it can see is how far the headers run ahead. A source that waits for
its frames to be taken never offers a third header, and never offers a
ping's first sample before the second of two waiting headers is complete.
With these orders the rule keeps both streams moving:

- In step: header k once ping k-1 has been taken, and ping k once header k
  has been taken.
- Overlapped: header k+1 once ping k has started, and ping k once header k
  has been taken.
- Ahead: headers as far ahead as the block takes them, and pings offered
  without waiting for their header to be taken.
- Ping first: ping k offered before header k, header k once ping k has been
  offered, and ping k+1 once header k has been taken.

A source that holds ping k until header k has been taken must not send
header k+1 before ping k has started. Such a source looks like one that runs
ahead, and after two over-long headers it can be left with two headers
waiting whose pings it has already sent.

The pairing that follows a single fault is given below. "Restored" means
that the next correct pair is paired and written as sent. "One behind"
means that ping j takes header j-1 and "one ahead" that ping j takes header
j+1, from then until the track ends or another fault shifts it back.

====================  ============================  ==========================
source                fault                         pairing afterwards
====================  ============================  ==========================
in step, overlapped   any of the framing errors     restored
ahead                 short frame, lost ``tlast``,  restored
                      ping up to 2N-1 samples,
                      header up to 17 beats
ahead                 ping of 2N samples or more    one ahead for each whole
                                                    ping counted lost
ahead                 header of 18 beats or more    one behind for each lost
                                                    header
ping first            short frame, over-long ping,  restored
                      lost ``tlast`` on a header
ping first            lost ``tlast`` on a ping,     one behind
                      over-long header
====================  ============================  ==========================

In step and overlapped sources are also restored after faults in
consecutive frames, with two exceptions that leave the pairing one behind.
Two pings without ``tlast`` followed by a short ping end a dropped run
longer than N, whose rest is not counted. A ping without ``tlast`` and a
short ping followed by an over-long header can do the same for an
overlapped source, depending on when its next header completes. A source
between two of the orders gets the pairing of one or the other, depending
on which headers are complete and offered when each ping starts.

A spurious early ``tlast`` inside a ping or a header cannot be told from a
short frame: the samples or beats after it are framed as the next frame,
and the pairing stays shifted until the track ends. A frame that stops
without ``tlast`` before its length is joined to the next one, and header
beats that stop before a ninth look like a header that is still arriving.
The source must send none of these. A source that waits for each frame to
be taken can stall on them, and with the orders above no other framing
error can stall the streams.

Throughput and latency
----------------------

In steady state the block takes one sample and gives one output bin every
cycle, so a 2,048-bin ping takes 2,048 cycles plus latency when there is one
output line per ping. N of at least 64 and two weight sets per lane keep
this rate at the shortest ping. The bounds, in clock edges:

- from the acceptance of the last input sample that a bin needs to the write
  of that bin into its lane: at most 20;
- from the last tap read of a bin in its lane to that bin on
  ``m_axis_out_tdata``, with ``m_axis_out_tready`` high: at most 12.

An event counts at the clock edge that performs it: a sample at its
handshake, a ring write or a tap read at the bank's clock edge, and an
output bin at the edge that puts it on ``m_axis_out_tdata``. A bin whose
window reaches past the end of its ping needs the ping's last sample, and
one whose window lies wholly before the ping needs its first. The last tap
read of a bin is the last bank read whose word feeds one of its taps. Each
bin of a local pair has its own (Lane operation).

A sample reaches its ring write 13 edges after its handshake when its bin
waits neither in the window nor for a bank. The handshake loads the sample
into the input register, and then come the window 1 (a bin issues on the edge
that shifts in its last sample), Farrow 5, rotator 4, lane input register 1,
bank request register 1 and write 1. A bin leaves 8 edges after its last tap
read: read 0, capture 1, multiply 2 and 3, adder tree and accumulate 4, round
5, lane output register 6, transport 7, merge and output register 8, for bin
2k and bin 2k+1 alike. That leaves four edges for an output stall that the
lane cannot see yet. Both bounds are held by assertions in the RTL, stage by
stage, and measured end to end at the lanes' ports and the banks' pins by
the testbench's latency runs.

The first bound holds for window delays c[n] from -5 to 1 bins. A ring write
waits one cycle at most for its bank (Lane operation), so a bin in that range
may wait six cycles in the window, and 13 + 6 + 1 = 20 edges.

The window control sets a limit on the entries that the window and the input
register may hold, counted from the issuing ping's first, and the input is
let in below it. The limit is kept one entry ahead of the last sample that
the bin at the head needs, so that a steady c costs no cycle, and it keeps
any lead that earlier bins have needed. It is cut only for two reasons:

- A bin from -5 to 1 would wait more than six cycles. The cut is taken at the
  target bin, eight bins past the head. The limit may not reach the last
  sample of the target or of any covered bin after it, so every sample that
  is let in serves covered bins at most seven places behind the head. A
  target outside -5 to 1 is not covered. The next covered bin stands in for
  it, and where none is known yet, the target's distance from the range
  gives a floor, because c moves one bin a bin and the next covered bin lies
  at least that far on, or in the next ping.
- The window would lose the oldest tap of the bin at the head. The limit
  stays 14 entries past that bin's window position, so the sample window
  holds 16 entries.

The head's own last sample is let in whatever the cuts say, so the bin at the
head can always issue. It is taken at the lowest c that the head can have,
one below the issuing bin's, because on a fall a higher c would let in the
sample that the next bins share. A bin outside -5 to 1 is held only by the
window's depth, and is still resampled exactly.

The target's c comes from a second delay generator that runs eleven bins
ahead of bin issue. It takes the full 64-bit terms and the same step and
range clamps as the bin generator, so its c is exact, and it moves on to the
next ping's header as soon as it crosses the ping's end. After a datapath
reset, or when a header is lost or arrives after the ping's end has been
reached, the generator starts again behind. Until it is eleven bins ahead
the input is let in only as far as the head needs, so the bins issue at most
every other cycle and it catches up. The first ping of a track therefore
takes up to about 15 cycles more than N.

So the input runs at one sample a cycle whatever c does, inside a ping and
from one ping to the next, unless a bin from -5 to 1 would otherwise wait
more than six cycles. A rise of c costs the bins a cycle for each bin of rise
while they wait for their samples, and costs the input nothing. A fall costs
the input only what the bound needs. Two kinds of track cannot hold both
figures in any design:

- A fall of c from high above 1 to -5 over few bins. While both streams run
  at one a cycle, the samples taken less the bins issued stay fixed, so a bin
  waits in the window as many cycles longer than an earlier bin as c has
  fallen between them. After a bin at c = 7, which waits at least none, a bin
  at -5 would wait twelve cycles. The block keeps the write bound and stops
  the input.
- Bins that share their last sample. Where c falls at f bins in a row, f + 1
  bins need the same last sample, and every bin whose window reaches past
  the end of its ping needs the ping's last sample. Such bins issue one a
  cycle, so each waits at least one cycle for every bin before it that
  shares the sample, whatever the input does. The write bound needs at most
  six before it. A track that stays from -5 to 1 has at most six, a fall
  from 1 to -5 at every bin, but a fall at every bin from above 1 can have
  more, and those bins miss the bound by the excess. The last bins of a
  ping above 1 share its last sample too, but they are not covered.

=============================================  ======================  ==============
track, 64-bin pings unless stated              input                   write bound
=============================================  ======================  ==============
c = 0 and -5 in turn, 2,048-bin pings          one sample a cycle      held
c = 1, -1, -3, -5 in turn                      one sample a cycle      held
c falling from 1 to -5 inside each ping, at    one sample a cycle      held
any slope or along a curve
c = 2 or 3 throughout, just above the          one sample a cycle      not covered
integer, 64-bin and 2,048-bin pings
c = 2 and -7 in turn                           one sample a cycle      not covered
c = 3 and 1, or 3 and -2, in turn, or falling  one sample a cycle      held
from 3 to 1 inside each ping
c = 6 and 1 in turn                            66 and 64 cycles        held
c falling from 5 at 0.9 bin a bin, and from 4  68 and 67 cycles a      held
at 0.85                                        ping
c falling from 7 to -5 inside each ping, at    70 cycles a ping        held
0.65 or 0.85 bin a bin or along a cubic
=============================================  ======================  ==============

A reference schedule that lets each sample in as early as the write bound allows gives the same input figures on every track in the table (design review, R36).

In the c = 6 and 1 track the last four bins of the c = 1 ping share its last
sample. At the lead that c = 6 needs the last of them would wait eight
cycles, so the input stops two cycles in that ping.

The second bound needs the lanes staggered. Lane l starts every line at least
one cycle after lane l-1, so that its bins reach the merge in their turn. The
top holds each lane's line start until that lane is ready, and the regrid
controller sends the next line's weights only once every lane has taken the
current start. The bound also needs every bin read just in time for its merge
slot, which the lanes keep by timing each bin's last read on the merge's
credits, as described under Lane operation. While the output runs, every bin
then passes straight through the merge and leaves 8 edges after its last
read. At a bin's last read the lane cannot yet see the stall cycles of the
four edges before it. The bin waits in the merge for the beats that those
cycles cost, so it leaves at most 12 edges after the read. Every earlier stall
cycle has already held the read back.

Lane operation
--------------

A lane receives one write every four cycles at most, since bins are dealt
round-robin. A write waits in a two-entry buffer for a cycle in which the
bank of its slot is not read. For each local bin pair the lane reads
ceil(TAPS/4) words of the four banks, each read giving eight samples (four
slots, two bins) on a 256-bit bus, and captures them in flops beside the
macros. At TAPS 6 and 10 the last word holds only two taps and is read from
the two banks that hold them. The TAPS real multipliers (TAPS/2 complex taps
a cycle) take two cycles a bin, the first half of the taps and then the
second, so a pair uses four of the eight cycles that a lane has for it.
Weights are rotated per bank, because the tap index of a bank depends on the
window start slot.

Only the second half of the taps uses the last word. The lane reads the
leading words of a pair, then the last word for bin 2k, which runs both halves
and the first half of bin 2k+1, and then the last word again for bin 2k+1,
which runs its second half. Where that half also takes taps from the word
before the last, the word is held in a second register meanwhile. Every bin
therefore has a last tap read of its own, and the two last reads of a pair are
at least four cycles apart. A pair takes ceil(TAPS/4) + 1 read cycles. The
bank reads of a pair are 8 at TAPS 6 and 12 at TAPS 10, the same as when both
bins shared one read of every word from all four banks, and 12 at TAPS 8 and
16 at TAPS 12, a half and a third more.

At TAPS 6 and 8 the one leading word of the next pair follows the read for
bin 2k+1 after a free cycle, so the banks never read in two cycles in a row
and a ring write waits one cycle at most.

At TAPS 10 and 12 the first leading word of the next pair is read between the
two reads of the last word, and the second one after them. A leading read
gives its cycle to a waiting ring write as long as the next last read can
still go on time, so within a line a write waits only for a last read, one
cycle at most. The hold registers take the first word of the next pair before
the read for bin 2k+1 lands, and the odd samples of the middle word that the
second half of bin 2k+1 takes are kept in a register of their own (64 flops at
TAPS 12, 96 at TAPS 10). A pair that starts from idle reads its two leading
words two cycles apart and does not give way to writes, so that its last read
follows the line start by a fixed count and the lanes' bins reach the merge in
turn. A write waits one cycle at most there too.

At a line change the first leading word of the new line must also come
before the read for bin 2k+1 of the old line's last pair. At TAPS 10 and 12
the top therefore takes ``line_ready`` straight from the lane for a held
start, and the regrid controller sends every line as a held start, so a start
that waits for its lane lands two edges after ``line_ready`` (*Bearing-MOCO
interface*, Lane ports). A line whose start still lands with that read or
after it, because its pings were written late, spaces its leading reads as a
pair from idle does and leaves the cycle after the read free. A write then
waits one cycle at most, and the line's first last read comes up to two
cycles late, by a count that depends on the start alone, so the lanes stay
in merge order.

The lane times the last read of each bin on the merge's credits. The merge
returns a credit for every bin that it takes, in bin order, and a lane's
bins are four merge beats apart, so the credit of bin m-3 comes back twelve
beats before bin m is due. A bin's last read waits until at most two of the
lane's bins are read and not yet credited, which puts it four edges after
the take of bin m-3 and eight before bin m's turn while the output runs.
During an output stall the credits stop and the reads wait. The same count
keeps at most three bins of a lane between its banks and the merge, within
the four entries that the merge keeps for each lane, so a rounded bin always
leaves the lane on the next edge.

When the next line is waiting, its first pair follows the last pair of the
line before on the same schedule, so a line takes N cycles at every TAPS. A
line start makes the next weight set current and gives the new window start
slot to the reads. It must land after bin 2k of the line's last pair has run
its second half, and it may land before bin 2k+1 of that pair is read. That
bin then takes the second half of the old weights from a tail register that
the start loads. At TAPS 10 and 12 a start that lands after the second read
of the old line's last word costs the new line's first pair up to two cycles.

Each lane holds two weight sets. The top writes the next line's weights while
the current line runs, and a line start makes them current. A rounded bin
goes straight to the lane's output register, and the merge keeps four
entries for each lane.

Reset and modes
---------------

``rst_n`` and ``hresetn`` are active low, asserted asynchronously and released
through a two-flop synchronizer in their own domain. In ``test_mode`` both
synchronizers are bypassed. ``test_mode`` is low in ``func`` and ``bist``,
and with it high only scan test is defined. ``rst_n`` and ``hresetn`` stay
high while the chains shift.

- While the core is in reset, both streams are not ready, ``m_axis_out_tvalid``
  is low, and an AHB access to any register but ``ID`` gets an ERROR
  response. The configuration registers return to their reset values.
  The AHB slave sees the core reset through a two-flop synchronizer on
  ``hclk``, so both its assertion and its release reach the slave two or
  three ``hclk`` edges late. ``rst_n`` must stay low for at least four
  ``hclk`` periods, so that the AHB side sees every core reset. A core
  register access that the core has not completed when its reset asserts,
  or that starts before the slave sees the reset, is answered with ERROR.
  One that the core completed just before the reset can still end OKAY,
  with its read data, if the slave takes the acknowledge before it sees the
  reset. After the release the core ignores a bridge request until it has
  fallen.
- While ``hresetn`` is low, the core keeps running on its last configuration.
  The AHB address-phase registers are reset directly by ``hresetn``, whose
  release must be synchronous to ``hclk`` as the AHB protocol requires. A
  transfer captured in the first cycle after release is held with wait states
  until the rest of the slave is out of reset, then completed normally.
- An AHB access to a core register crosses in a four-phase request and
  acknowledge bridge. Address, data and direction are held in registers with
  no reset, loaded only when a request starts. An access cut by ``hresetn``
  takes effect completely or not at all.

Modes are ``func``, ``shift`` (scan shift, both clocks at 40 ns) and
``bist``. ``bist_en`` may change only while ``rst_n`` is low. The
datapath reset is held while the core is in reset, or while ENABLE is clear
and ``bist_en`` is low, so that the lanes' engines run in BIST mode. It
asserts in the lanes at once and releases there one cycle after the front end
and the regrid controller, which send nothing to a lane in that cycle. After a reset
with ``bist_en`` high, every March C- engine (one in each lane for its four
banks in parallel, one at the top for the kernel memory) runs with solid
backgrounds, and ``bist_done`` and ``bist_fail`` report the outcome until the
next reset. They are also readable in ``STATUS``. While ``bist_en`` is high
both streams are not ready, ``CTRL.ENABLE`` has no effect and a kernel access
gets an ERROR response.

SRAM mode changes
-----------------

The macros forbid an access on the edge before and after A_BIST_EN changes.
Both A_CLK and A_BIST_CLK take the same gated clock, whose gate is held open
while reset is asserted and for two cycles after it ends. A_BIST_EN changes
only from a wrapper register, on an edge with A_MEN and A_BIST_MEN low on
both sides, and no functional access is issued in those two cycles. A_DLY
is tied high. Every read data bit is captured in a flop beside the macro
pins, because read data arrives 7.3 ns after the clock at the slow corner.

Test
----

Every flop is a scan flop. The top has two chains on ``clk`` and one on
``hclk``; each lane has two chains stitched inside it, and all eleven go
straight to top ports. Chains are stitched by placed location, so that
neighbours on a chain stand a few tens of microns apart, because each scan
input hangs on a functional output. The floorplan check holds the mean step
along every chain to 60 um. Clock gates sit behind the wrapper ``clock_gate``,
built on sg13g2_slgcp_1 with its test enable from ``test_mode``. Gated groups
are the lane capture and tap registers between pairs, the weight shadow
registers, and the Farrow and rotator while no ping is active.

Clocks and timing budgets
-------------------------

=================  ==================================================
item               value
=================  ==================================================
``clk``            10 ns in ``func`` and ``bist``, 40 ns in ``shift``
``hclk``           20 ns, asynchronous to ``clk``; 40 ns in ``shift``
setup uncertainty  0.3 ns
hold uncertainty   0.05 ns
derate             5% early and late on cells and nets
corners            slow 1.08 V 125 C for setup, fast 1.32 V -40 C for hold
=================  ==================================================

===================  ==============================================
interface            budget
===================  ==============================================
``s_axis_*``         4.0 ns input and output delay on ``clk``
``m_axis_out_*``     5.5 ns input and output delay on ``clk``
AHB-Lite             9.0 ns input and output delay on ``hclk``
other pins           5.0 ns on their clock in ``func`` and ``bist``
every port, shift    10.0 ns on the 40 ns test clock
lane boundary        registered on both sides (the write bus in the
                     lane only); lane 4 ns, top 6 ns
crossings            ``set_max_delay`` of at most 10 ns, no hold check
===================  ==============================================

The lane's own constraints therefore put 6 ns of input and output delay on
every lane signal pin, which leaves the lane 4 ns from pin to flop.

Floorplan
---------

The lane has its four banks in two rows with their pin edges facing a central
standard-cell strip (upper row R0, lower row MX), 20 um halos on the strip
side, and its signal pins on the west edge at the height of the strip. Lane
utilization is placed standard-cell area (with clock tree and repair, without
fill) over the core less the macros and their halos, planned at 52%. With
15,000 placed cells (1,500 scan flops at 69 um2 and 13,500 other cells at
11 um2) that is 0.25 mm2 of cells in 0.49 mm2 of placeable area, so the lane
core is about 1.06 + 0.49 + 0.07 mm2 = 1.62 mm2, about 1,650 x 1,000 um. The
figures were derived again from the first synthesis, and the outline was
frozen at RTL freeze (Frozen outline).

The top die is a rectangle at 4:3. The lanes stand 2 x 2 in the south with
40 um channels (about 3,340 x 2,040 um), the east pair mirrored about the
vertical axis so that their pins face east. West and east strips of about
100 um hold the lane interfaces and their pipeline registers, a 60 um south
strip holds the AHB-Lite slave and the test pins, and a north band of about
555 um holds the front end, the regrid controller, the kernel memory and the
merge. The die is then about 3,540 x 2,655 um (9.4 mm2).

The side strips and the south strip are also the only routing corridors
between the lanes' pins and the band, because the lanes take Metal1 to
Metal5 over their whole area. Global placement therefore weighs routing
demand, which keeps the regrid controller in the band. The AHB-Lite slave
has a region in the south strip within 700 um of ``hclk``, amid most of its
pins, and the core reset synchronizer stands beside the ``rst_n`` pin, since
the release of ``rst_n`` must reach it within the cycle.

A 400 x 400 um keep-out at x 2,300 to 2,700 um against the north edge is
reserved for the chip's process and temperature monitor. It carries a
placement blockage and a routing blockage on every layer from Metal1 to
TopMetal2, so the chip's TopMetal2 can cross it from the north edge without
meeting any shape of the block. The Farrow and rotator are placed west of it,
the merge and the output pins east of it, and the bus to the east strip runs
in the corridor of about 155 um south of it.

Pins: ``s_axis_*``, ``clk`` and ``rst_n`` on the west edge inside the north
band; ``m_axis_out_*`` on the east edge inside the band; AHB-Lite, ``hclk``,
``hresetn``, test and BIST pins on the south edge. The scan inputs and
outputs of the lanes' chains stand on the south edge within 150 um of their
lane column's pin edge, because a lane's scan output is timed to its port
against the 5 ns budget in every mode.

Lanes route signals on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with supply pins on TopMetal1. The top routes signals to Metal5
and carries power on TopMetal1 and TopMetal2.

Each lane's input registers form its lane port (``lane_port``), which also
holds the register that gives the lane its reset. The four ports stand in the
side strips beside their lanes' pins, so that the top's share of those lane
input paths is a short wire and the lane keeps its 4 ns. The shared buses and
the datapath reset reach the ports a full cycle earlier, from the north band.
The write bus has no port register. It runs from the rotator's output register
in the north band to the lanes' pins, and each lane registers it beside its
pins. The top's flow times it against the lane's view only, so at three of
the lanes it takes more than the top's 6 ns (7.26 ns at ``u_lane3`` in
``release_16``) while the whole path still meets the period.

Frozen outline
--------------

The outline was fixed at RTL freeze from the routed lane of that RTL and is
part of the hand-off: the supply taps and every top coordinate given to chip
integration follow from it. The floorplan scripts (``flow/lane/floorplan.tcl``
and ``flow/top/floorplan.tcl``) hold the figures of the table below as numbers
and no longer derive them, so a new synthesis doesn't move them. The
derivation is kept here. At RTL freeze the lane's placed standard-cell area,
with clock tree and repair and without fill, is 231,048 um2 (15,146 cells).
The lane core is 1,579.2 um wide, two banks of 784.48 um and a 10 um gap,
rounded up to the 0.48 um site. Its height is two bank rows of 336.46 um, two
20 um halos and the strip, rounded to the 3.78 um row. At 52% the cells need
444,323 um2 of placeable area. The core with 997.92 um of height gives
441,734 um2 (52.30%), and one row more would give 447,703 um2 (51.61%), so the
lower one is nearest and is kept.

=========================  ==========================  =======================
item                       size (um)                   note
=========================  ==========================  =======================
lane core                  1,579.20 x 997.92           at (4.80, 7.56)
lane die                   1,588.80 x 1,013.04         1.610 mm2
lane placeable area        441,734 um2                 core less banks, halos
top die                    3,575.04 x 2,683.80         9.595 mm2, 4:3
side strips                178.56                      west and east
north band                 557.72                      above the lanes
=========================  ==========================  =======================

The top die was derived from the lanes. Side by side with 40 um channels and
100 um strips, they need 3,417.6 um of width. The height, from the 60 um
south strip, two lanes, the channel and the 555 um that the keep-out and the
corridor under it need in the north band, is 2,681.1 um, and 4:3 of that is
3,574.8 um. The height therefore sets the die. Its width is rounded to the
site and its height to the row, and the spare width goes to the side strips.

The floorplans stop with an error, giving the figures, when the design no
longer fits the frozen outline. The lane's stops when its synthesized cells,
each flop as its scan twin and with 13% for clock tree and repair, plan a
utilization outside 52% +- 3 points, the floorplan check's bound, of the
placeable area that the script reckons in the frozen core (the core less the
banks, the 10 um gap between the banks of each row and two 20 um halos across
the full core width, 450,234 um2). The top's stops when the lane's LEF is not
the frozen lane die, or when the north band and side strips that the lanes
leave in the frozen die are not the frozen ones. A larger design then needs a
new outline, agreed with chip integration, before the figures are changed.

Power grid and IR drop
----------------------

In the lane, Metal5 straps cross the macros (whose supply pins run on Metal4)
and the strip, and TopMetal1 straps cover the whole lane. At the top,
TopMetal2 straps cross the die and the lanes and TopMetal1 straps cover the
top's own area, both stopped at a ring around the keep-out, with denser straps
beside it where the Farrow and rotator multipliers sit. Via arrays join the
top's TopMetal2 to the lanes' TopMetal1 pins. Supply enters at six TopMetal2
taps per rail, three on the north edge and three on the south, at about W/6,
W/2 and 5W/6.

The lanes' TopMetal1 pins run north to south over each lane but stop short
of the south strip and the north band, and the top's TopMetal2 runs east to
west. Current from the taps therefore reaches the lanes and the middle of the
die only through the top's TopMetal1 in the side strips and in the channel
between the lane columns. Each side strip carries three 16 um straps between
the regular 6 um ones, and the channel a 14 um pair over the middle taps.

The limit is 2% (24 mV) per rail at 1.25 times power-virus power, which is
1.6% at virus power. The drops of the two levels add, so the top is given
1.0% and the lane 0.6%.

The power virus (bench run ``virus``) drives full-scale random samples every
cycle, steps delay and phase every bin and alternates the sign of the
weights. Its pings lie up to 5% of a spacing before their grid points and
never after them, so every ping completes exactly one line and the banks
read at the full tap rate throughout.

The IR ECO adds a second set of TopMetal2 pairs halfway between the routed
ones, with their vias to the top's TopMetal1 and the lanes' pins. It changes
no cell and no layer below TopMetal2, so timing is that of the routed top.
Its own target is 0.8% per rail at virus power.
