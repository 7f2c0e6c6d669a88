Framing wait 1
==============

This record decides the framing recovery rule for sources that wait for each
frame to be taken. The liveness run (``make bench-recovery``, and the
sign-off bench's framing run) drives six tracks of 64-bin pings at TAPS 6
from a source that sends header k whole, waits until it has been taken, then
sends ping k and waits until it has been taken, with two or three framing
faults in a row. A track passes when every correct frame after the faults is
taken without a beat waiting 1,000 cycles, the sticky ``ERROR`` bits are
those of its faults, and ``CTRL.END_TRACK`` brings every line and ``DONE``.

Cause
-----

After ping 1 without ``tlast`` and a 16-sample ping 2, the block took ping 2
as the end of ping 1, so header 2 waited without a ping and the source ran
one header ahead. The dropped beats of the 18-beat header 5 then left one
lost header pending. When ping 7 started, headers 6 and 7 waited, and the
rule dropped ping 7 without a header, because with two headers waiting it
took the lost frames as whole frames whose partners had been sent. Both
headers still waited, ``s_axis_header_tready`` stayed low, and the source
waited for header 8 to be taken before sending ping 8. The rule alone, run
in a cycle model, stopped at the same point.

Fix
---

Commits ``c631b3d`` and ``4372690`` change the framer, ``4bf8431`` the
specification (Framing, Recovery) and the interface's outcome row, and
``a3ec8e7`` the model. A lost header now drops a ping without a header only
if no header waits, or if two wait and either a third is being offered or
the ping was offered before the second was complete. A source that waits for
each frame never shows either sign, so its ping pairs with the oldest header
and its next header always has room. A dropped run shorter than N now counts
as a lost ping, because it may be a short ping whose header already waits,
unless two headers wait and a third is offered when its ``tlast`` arrives.
Before the RTL, the rule was checked in a cycle model of the block and of
sources in step, overlapped, ahead and ping first, with every set of up to
four faults in frames 1 to 3 (24,336 sets) and up to three in frames 1 to 4
(16,574): no source stalled. That model was a design aid and is not kept.

Results
-------

Before, on the RTL of release_12::

    ERROR at 208485.0 ns: a source that waits for each frame, with ping 1 without tlast, a 16-sample ping 2 and an 18-beat header 5, every frame: a header beat waits for 1000 cycles, after 81 header beats and 464 samples were taken

After, on commit ``2073e58``::

    a source that waits for each frame, with ping 1 without tlast, a 16-sample ping 2 and an 18-beat header 5: completed, longest wait for a beat 2 cycles, 10 pings written, ERROR 0a

====================================================  ===============  ===========================
faults in a row                                       before           after
====================================================  ===============  ===========================
ping 1 without tlast, 16-sample ping 2, 18-beat       stalls           completes, 2-cycle wait
header 5
ping 1 without tlast, 16-sample ping 2, 27-beat       stalls           completes, 1-cycle wait
header 3
27-beat header 1, 2N-sample ping 2, 5-beat header 3   completes        completes
16-sample ping 1, header 2 and ping 3 without tlast   completes        completes, 39-cycle wait
5-beat header 1, ping 1 and header 3 without tlast    completes        completes
pings 1 and 2 without tlast, 27-beat header 4         completes        completes
====================================================  ===============  ===========================

The locked framing cases and the ordered framing tests (handshake, overlap
and ahead) pass unchanged, and every locked case regenerates byte-identical
from the updated model.

What failed or went unchecked
-----------------------------

- Pairing after the faults in a row is not judged by the liveness tracks,
  only liveness, error bits and the end of the track.
- A source that holds ping k until header k has been taken and still sends
  header k+1 before ping k has started can stall after two over-long
  headers. The block cannot tell it from a source that runs ahead without
  changing the pairing that the locked cases check, so the interface now
  excludes that order and the case stays open.
- A frame that stops without ``tlast`` before its length, repeated, is
  joined to the next and can stall a waiting source, as header beats that
  stop before a ninth already could; the interface excludes both.
- The model judges a ping when its first sample is offered, so it never sees
  a ping offered before the second header is complete, and it reads "a
  third header is being offered" as the source having sent beats of one.
