Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it. Each row gives the failing case, its severity, the
fix as it now stands in *Bearing-MOCO specification* and the run or check that
covers it. Rows S1 to S5 come from a second pass over the plan. Rows from R12
on are faults found in the first draft of the specification itself, and
rows from R22 on come from a review of the later changes to the lane's read
schedule, the account of the write bound and the framing recovery rule.
Rows from R30 on come from a review of the input throttle on c = 1, the
13-edge write path and the lane's output register, and rows from R34 on
from the look-ahead throttle that replaced it. The
bench runs named below are the testbench's own and run in every sign-off
of the top and the lane. ``make bench-faults`` and ``make bench-taps`` run
the same testbench outside sign-off, in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - TAPS 8 with G exactly on ping p. Taking four pings after G puts p+4
       at 4.0 spacings, so the kernel index is 512 and wraps to the peak.
       At TAPS 12 and at track start the window reads stale or unwritten
       slots.
     - high
     - TAPS/2 pings at or before G and TAPS/2 after it. A tap at TAPS/2
       spacings or more, or on an invalid slot, gets weight zero. Valid bits
       clear at reset and track start, and the index scale keeps it at 511
       or below for every TAPS.
     - ``+test=grid`` with G on pings and 2% spacing jitter at the built
       TAPS 6, and at TAPS 6, 8, 10 and 12 in ``make bench-taps``. Also
       ``+test=core_reset`` and RTL assertions on the kernel address and on
       slot validity.
   * - R2
     - A 2,048-bin ping with 2 bins of quadratic sway. The second difference
       (9.5e-7 bin) rounds to zero in Q16.16 and the last bin is 2 bins off.
     - high
     - Delay terms in Q20.44 and phase terms in Q16.48, one 64-bit header
       beat each, Farrow delay in Q12.20. Error at the last bin stays under
       1/512 bin and 2^-11 turn.
     - ``+test=precision`` checked bin by bin against the model,
       ``model/selfcheck.py``
   * - R3
     - Short pings with one line each. About 40 cycles of weight work per
       line against one weight set per lane cut the input to 0.2 sample per
       cycle at 8 bins.
     - high
     - PING_LEN limited to 64 to 2,048 (ERROR outside the range) and two
       weight sets per lane.
     - ``+test=short`` at N = 64 (64 cycles a ping), ``+test=registers``,
       RTL assertion that no line starts without its weights
   * - R4
     - Sixteen 16x16 multipliers per lane whatever the tap count come to
       18,000 to 28,000 cells against the 15,000 estimate.
     - high
     - TAPS real multipliers per lane, two multiplier cycles a bin, the
       captured read held for both bins of a pair. The 12-edge bound is
       unchanged.
     - lane cells by module at TAPS 6, 8, 10 and 12 recorded in runs/
       (``make lane-sizing``), RTL assertion on the 12-edge bound for both
       bins
   * - R5
     - Lane utilization of 52% read as the sign-off figure, which counts
       macros, gives 82%, and with halos counted as placeable the strip
       really runs at 61%.
     - high
     - Utilization is placed cell area over the core less macros and halos,
       computed from the placed DEF. The lane is sized on that basis.
     - ``scripts/check_floorplan`` on the placed lane, seen to fail on a
       shrunk core
   * - R6
     - The block's TopMetal2 straps crossed the keep-out and would short to
       the chip's own straps there.
     - high
     - The keep-out is blocked on every layer up to TopMetal2 and placed
       against the north edge. Straps stop at a ring around it and are
       denser beside it.
     - ``scripts/check_floorplan`` on the routed top, top IR sign-off run
   * - R7
     - Leaving BIST through reset, the first kernel write and the first ring
       writes fall on the edge right after A_BIST_EN changes, which the
       macro forbids. The behavioural model does not show it.
     - medium
     - SRAM clock gate open in reset and for two cycles after. A_BIST_EN
       changes from a wrapper register with both memory enables low on
       both sides, and no functional access is issued then.
     - RTL assertion in the SRAM wrappers on every macro clock edge,
       ``+test=bist``
   * - R8
     - An early ``tlast`` at sample 1,023 of a 2,048-bin ping. Framing by
       count splits every later ping, and framing by ``tlast`` leaves half a
       slot of an old ping that lines read as valid.
     - medium
     - Both streams framed by count with ``tlast`` checked, short pings
       padded with zeros, sticky error bits in ERROR.
     - ``+test=framing``
   * - R9
     - A full-scale sample rotated by 45 degrees reaches 46,341, and a weight
       of exactly 1.0 wraps to -1.0 in Q1.15.
     - medium
     - Farrow and rotator saturate to 16 bits, weights are Q2.14 and
       clamped, and the model does the same.
     - ``+test=precision`` at mu = 0.5 and 45 and 135 degrees,
       ``+test=grid`` with G on a ping, ``model/selfcheck.py``
   * - R10
     - SRAM hold was taken as 0.85 ns on every pin, but data and mask pins
       need 1.05 ns at the slow corner.
     - low
     - Hold figures corrected per pin group.
     - lane sign-off timing, hold at both corners
   * - R11
     - The 78,000 placed cells already include clock tree and repair, so a
       further 20% overstated the lane area.
     - low
     - Lane area derived from 15,000 placed cells and derived again from
       the first synthesis.
     - placed cell count per level in runs/
   * - S1
     - Header 5 arrives short and is discarded. Ping 5 then takes header 6
       and every later ping takes the wrong header, or both streams wait on
       each other. A ping without ``tlast`` leaves its successor's header
       for the ping after.
     - high
     - Fixed in the specification (Framing). A discarded header drops its
       ping, and pings and headers lost in a run of dropped samples or beats
       are made up from the frames that wait (R12, R21).
     - ``+test=framing``, ``model/selfcheck.py``
   * - S2
     - TAPS 8, pings and grid points at 0 to 99. Lines 96 to 99 wait for
       ping 100, which never comes, so they are never output.
     - high
     - Fixed in the specification (Track control). CTRL.END_TRACK schedules
       the remaining lines with the missing pings invalid. Without it those
       lines are not output, which is now stated.
     - ``+test=grid`` ending a track with END_TRACK
   * - S3
     - TAPS 8, grid starting six spacings before the first ping, or a grid
       point inside a dropout. Every tap is out of range, the weight sum is
       zero and the reciprocal is undefined.
     - medium
     - Fixed in the specification (Regrid). A weight sum of zero or less
       gives zero weights and a line of zeros, in the model too.
     - ``+test=grid`` with an early grid start and a dropout
   * - S4
     - An AHB write in the first hclk cycle after ``hresetn`` rises is
       missed by address-phase registers still held by the synchronized
       reset, yet completes OKAY.
     - medium
     - Fixed in the specification (Reset and modes). Address-phase
       registers are reset by ``hresetn`` directly, and a transfer captured
       then waits until the rest of the slave leaves reset.
     - ``+test=ahb_reset``, recovery and removal checks in sign-off
   * - S5
     - ``hresetn`` asserted one clk edge after a bridge request rises. The
       request still reaches the core while address and data have cleared,
       so zero is written to address 0.
     - medium
     - Fixed in the specification (Reset and modes). Bridge address, data
       and direction have no reset and load only when a request starts, so
       a cut access takes effect completely or not at all.
     - ``+test=ahb_reset``, clock-domain crossing sign-off
   * - R12
     - Header 5 lacks ``tlast`` on beat 8 and header 6 is correct. Header
       6 is dropped as the tail of header 5, only ping 5 is dropped, and
       from then on ping k takes header k+1 with only HEADER_LONG set.
     - medium
     - Fixed in the specification (Framing). The beats dropped after beat 8
       are counted, and every nine stand for a lost header that drops a
       later ping (R21).
     - ``+test=framing``
   * - R13
     - ``bist_en`` high after reset. CTRL.ENABLE has no effect, so the
       datapath reset, which is also the lane's only reset, stays asserted
       and the lane engines never run or raise ``bist_done``.
     - high
     - Fixed in the specification (Reset and modes). The datapath reset is
       released while ``bist_en`` is high, so the lane engines run.
     - ``+test=bist``
   * - R14
     - ``m_axis_out_tready`` low with a beat pending, then ENABLE cleared.
       The merge resets, so ``tvalid`` falls without a handshake and the
       line ends without ``tlast``. A ping cut the same way leaves its tail
       to be framed as the first ping of the next track.
     - medium
     - Fixed in the specification (Track control) by a usage rule. ENABLE is
       cleared once DONE is set. An abort acts like a core reset, so the
       consumer is reset too and the sources restart at a ping boundary.
     - ``+test=backpressure`` clearing ENABLE during a stall
   * - R15
     - ``rst_n`` pulsed low for a few ns while a CTRL write waits in the
       bridge. The hclk side can miss a core reset this short, and the core
       then takes the still-high request and answers OKAY with the value
       written, not ERROR with the reset value as the interface states. If
       the core ignores that request instead, the bus hangs.
     - medium
     - Fixed in the specification (Reset and modes). ``rst_n`` is held low
       for at least four ``hclk`` periods, an access in flight then gets
       ERROR, and after the release the core ignores a request until it
       has fallen.
     - ``+test=core_reset`` with a short pulse during a bridge access
   * - R16
     - Samples of ping 6 are offered 100 cycles before header 6. If the
       skid buffer and window FIFO take them, bin 0 is written about 117
       cycles after its last sample, against the bound of 20.
     - low
     - Fixed in the specification (Framing). The first sample of a ping is
       accepted only once its header is complete.
     - RTL latency assertion in ``+test=framing`` with late headers
   * - R17
     - END_TRACK during ping k after header k+1 has been accepted. The
       header is lost when the datapath resets, so a source that carries on
       pairs every ping of the next track with the following header.
     - low
     - Fixed in the specification (Track control). Headers accepted but not
       used when a track ends are discarded.
     - ``+test=grid`` with END_TRACK and a restart
   * - R18
     - A header delay of 4,099 bins wraps to 3 bins in Q12.20, so the
       Farrow works at 3 bins and DELAY_CLAMP stays clear.
     - low
     - Fixed in the specification (Delay and phase generators). The integer
       delay comes from the whole accumulator, so it clamps and sets
       DELAY_CLAMP instead of wrapping.
     - ``+test=precision`` with an out-of-range delay
   * - R19
     - An ERROR bit written 1 to clear in the same cycle as a new error of
       the same kind. The interface gives no outcome for this case.
     - low
     - Fixed in the interface (Access rules). The new error wins.
     - ``+test=registers``
   * - R20
     - A stray ``tlast`` at sample 1,023 of a complete 2,048-sample ping.
       The tail is framed as the next ping with the next header, so the
       pairing shifts by one, although the specification says it holds.
     - low
     - Open. The limit is stated in the specification (Framing) and the
       source must not send a spurious ``tlast``. A ping number in header
       beat 0 bits 63:32 would detect it and is not built.
     - ``+test=framing``
   * - R21
     - A source that sends header k, waits until it is taken, then ping k.
       Header 1 has 27 beats: its two lost headers each take an entry, the
       buffer fills and header 1 is never taken. Ping 1 has 2N samples: the
       lost ping discards header 2, and ping 2 waits for header 3, which
       this source sends only after ping 2.
     - high
     - Fixed in the specification (Framing, Recovery). Lost headers take no
       entry, and lost pings and headers are made up only from headers that
       wait when the next ping starts. Which pairing follows each source is
       stated, with the two faults that can still stall such a source.
     - ``+test=framing_ordered``, ``model/selfcheck.py``
   * - R22
     - TAPS 10, a steady c = -5 and a grid step of two spacings, so that
       every line starts from idle while writes arrive. The idle pair reads
       its two leading words in two cycles in a row and does not give way,
       so a write that arrives with the first waits two cycles: 21 edges.
     - medium
     - Fixed in the RTL: an idle pair reads its leading words two cycles
       apart, so a write waits one cycle at most there. TAPS 6, the built
       length, is not affected.
     - ``make bench-taps`` latency runs at TAPS 10 and 12 (they do not
       build this track)
   * - R23
     - A legal 64-bin header whose delay falls by one bin at each of bins
       0 to 5 (c = 0 to -5, no clamp). Six bins need x[2] and issue one a
       cycle, so bin 5 waits five cycles: 22 edges, whatever the input does.
     - high
     - Fixed by the 13-edge path: bin 5 waits five cycles and is written
       within 19 edges. The specification (Throughput and latency) states
       that bins sharing a last sample wait one cycle for each bin before
       them, which holds the bound for up to six.
     - ``+test=delay_falls`` (``delay_unit``, a fall at every bin from 1 to
       -5: 20 edges)
   * - R24
     - The input rule as written looked only at the next bin, which at a
       drop from c = 0 to -5 would let x'[0] in one cycle after x[N-1] and
       give bin 3' 22 edges.
     - medium
     - Fixed in the specification: the next ping's samples also wait for
       the bins that the current ping still owes. The RTL had this rule.
     - ``+test=ping_rate`` (19 edges on that drop)
   * - R25
     - Latency outside -5 to 1: the stated 22 edges at a steady c = -8
       against 23 by the formula, and nothing stated above 1, where at
       c = 7 the last bins of a ping share x[N-1].
     - low
     - Left as measured: up to 23 edges outside the range in the virus
       run since the throttle follows c = 1. The requirement sets no bound
       there.
     - ``make bench-latency`` (virus)
   * - R26
     - An in-step source sends header L and then header L+1 without
       ``tlast``. If lost headers were counted only at the run's ``tlast``,
       ping L+1 would wait for a header that the source sends after it.
     - medium
     - Fixed in the specification (Framing): each lost header counts when
       its ninth dropped beat is accepted, as the RTL does.
     - not run as such; ``make bench-recovery`` runs 27-beat headers
   * - R27
     - The ping-first order offered header k only once ping k had been
       taken, which can never happen, because ping k waits for header k.
     - low
     - Fixed in the specification (Framing, Recovery): header k once ping
       k has been offered.
     - ``+test=framing_ordered`` does not run this order
   * - R28
     - An idle start whose first read is timed by a fixed count rather than
       a credit, just after an 8-cycle output stall: the bin would leave 16
       edges after its read. Also, the bound's wording does not say that
       stall edges after the read are not counted.
     - low
     - The bound counts only bins whose interval has
       ``m_axis_out_tready`` high (Throughput and latency). Whether a
       credit also gates that first read was not worked out.
     - ``+test=short_stalls``, ``+test=output_stall`` (stalls in mid-line
       only)
   * - R29
     - Lane starts more than one cycle apart: a lane whose start lands six
       cycles after the one before reads its first bins without waiting for
       credits, and they leave 13 edges after their reads.
     - low
     - Open. No case was found in which the top sends starts that far
       apart, and none was shown.
     - ``make bench-latency`` finds none over 12 edges
   * - R30
     - A clamp-free 64-bin header with d(n) = 7.5 - n + 0.017 n^2 -
       0.00002 n^3 bins, so c runs 7, 6, 5, 4, 3, 2, 2, 1, 0, -1, ... Above
       c = 1 the throttle took the lead from the bin at the head, so x[10]
       and x[11] came in while c was 7 and waited for bins 9 to 12: 21 to
       23 edges at c = -1 to -3, where a schedule within 20 exists.
     - high
     - Fixed in the RTL: above 1 the lead follows the lowest c of the head
       bin and the next two, from k estimated with the delay's first two
       differences. The track now writes within 19 edges.
     - ``+test=delay_high`` (``delay_cubic``)
   * - R31
     - A header with d(n) = 7.5 - n, a fall at every bin from c = 7. Bins
       0 to 15 share x[9], so bin 12 (c = -5) waits twelve cycles: 25
       edges, whatever the input does. The rule for bins that share a last sample
       had been dropped from the specification, and the last bins of a ping
       whose c falls from above 1 share the ping's last sample the same way.
     - medium
     - The specification (Throughput and latency) states the rule again, and
       that the bound holds for up to six bins before a bin, which any track
       from -5 to 1 keeps. Falls from above 1 can exceed it and are left as
       they are.
     - not in a committed run; measured in the review at 25 edges
   * - R32
     - The 13-edge path was listed with an input register edge of its own,
       which summed to 14. The handshake itself loads the input register.
     - low
     - Fixed in the specification.
     - ``make bench-latency``: a steady c = 1 gives 16 edges at most, 13
       and the ping's three last bins
   * - R33
     - A steady c = -5 writes within 17 edges, not 19 or 20: a bin at c
       waits 1 - c cycles only once the input's lead is at its limit.
     - low
     - The specification says at most 1 - c.
     - ``+test=window_steps`` reaches 20 after a fall from 1 to -5
   * - R34
     - A steady c = 3 with d(n) = 3.0035 - 0.00005 n bins. Above c = 1 the
       throttle estimated k of the next two bins from the delay terms cut to
       8 fraction bits, which put the sum one below the integer, so the lead
       fell to the head bin's own need and every bin took two cycles: 123
       cycles a 64-bin ping, 124 at c = 2, 68 along a curve at c = 3 and
       4,091 a 2,048-bin ping.
     - high
     - A second delay generator with the full 64-bit terms runs eleven bins
       ahead of issue, and the head's need comes from its exact c. No
       estimate is left in the throttle.
     - ``+test=rate`` and ``make bench-latency-delay_above``: 64, 64, 64
       and 2,048 cycles a ping
   * - R35
     - Pings at c = 3 and 1 in turn. The lead taken above 1 was given back
       at once at or below 1, so the input stopped for each bin of fall:
       66 cycles every other ping, likewise at 3 and -2 and on a fall from
       3 to 1 inside each ping, and 69 and 64 at 6 and 1, where the bound
       needs two cycles a pair.
     - high
     - The limit keeps any lead that the bins have needed and is cut only
       where a covered bin eight bins on would wait more than six cycles, or
       where the window would lose the head's oldest tap.
     - ``+test=rate`` and ``make bench-latency-falls_above``: 64, 64, 64,
       and 66 and 64, every bin from -5 to 1 within 20 edges
   * - R36
     - d(n) = 5.5 - 0.9 n bins, where bins 0 to 4 share x[7] and bins 5 to
       14 share x[8]. The head's own need, which is let in past the cuts,
       took the issuing bin's c, so x[8] came in about five cycles early and
       bins 10 and 11 (c = -4 and -5) were written 21 and 22 edges after it.
       4.5 - 0.85 n and 7.5 - 0.85 n did the same. A reference schedule
       that lets each sample in as early as the bound allows needs 68, 67
       and 70 cycles a ping there, and gives the specification's input
       figure on every other track of its table.
     - high
     - The head's need is taken at the issuing bin's c less one. The wait
       check in the window control, which had excused every sample let in
       for the head, now excuses only that lower need.
     - ``make bench-latency-delay_steep``: 19, 20 and 19 edges at 68, 67
       and 70 cycles a ping
   * - R37
     - Pings at c = 2 and -7 in turn, with no bin in the bound's range. Bins
       below -5 were cut as if at -5, so the input stopped a cycle every
       other ping (65), and 70 cycles at 7 and -8.
     - medium
     - The look-ahead covers c from -5 to 1 only. A bin outside the range
       gives a floor on the needs of the covered bins after it, from how far
       c must still move to reach the range.
     - ``make bench-latency-delay_steep`` (``below_range``): 64
   * - R38
     - c = -8 throughout. The look-ahead starts behind at every track start,
       so the first ping takes 79 cycles.
     - low
     - The specification gives the cost of catching up, about 15 cycles on
       the first ping.
     - every rate track times pings from the second on
   * - R39
     - Late headers together with a ping that loses its ``tlast``, under
       stalls on both streams, gave line 2 data that differ from the
       model's in a review run. The same case on the RTL of release_15 put
       an unknown value on a stream control output at the same point. The
       source's order of headers and samples, which the model does not
       represent, can change the pairing there (Framing).
     - medium
     - Open. Not diagnosed, and not shown to come from the throttle.
     - not in a committed run
