Bank wait 1
===========

This record keeps the fix of the ring write's wait for the banks at TAPS 10
and 12, where a local bin pair reads three words. The latency runs count the
wait from the write at the lane's pin to the bank's clock edge that writes
it, so 2 edges is no wait and 3 edges is one cycle.

Cause
-----

Inside a line the first leading word of the next pair is read between the
two last reads of the pair before, and the second one after them. At a line
change that needs the start before the odd read of the old line's last pair.
A start took four edges from ``line_ready``, which rises the cycle after the
even read, so it landed with the odd read or after it. The odd read and the
new line's two leading words then took the banks in three cycles in a row,
because the second leading word must come two cycles before the next last
read for the capture registers. A write that arrived with the odd read waited
three cycles, once a line in each lane. The same happened whenever the
regrid controller sent a line late because its pings were written late,
whatever the start path.

Fix
---

- At TAPS 10 and 12 the top takes ``line_ready`` straight from the lane into
  the start of a held line, and the regrid controller sends every line as a
  held start (``6fbd207``, ``ef5bd70``). A start that waits for its lane lands
  two edges after ``line_ready``, before the odd read, as inside a line.
- A line whose start still lands with or after the odd read spaces its
  leading reads as a pair from idle does, and skips the cycle after the odd
  read (``cccd893``). A waiting write never finds two reads in a row. The
  first last read of that line comes up to two cycles late, by a count that
  depends on the start alone, so the four lanes stay in merge order.
- An assertion in the write buffer fails when a write waits two cycles in a
  row (``e883345``). It fails on the old schedule at TAPS 12.

Neither change is enough alone. The spaced reads with the four-edge start
cost two cycles a line::

    line_rate: line 3 starts 66 cycles after line 2
    ERROR at  220065.0 ns: line_rate: 16 lines take more than 64 cycles at TAPS 10, at most 66

The two-edge start alone leaves ``window_steps`` at TAPS 12 at 21 edges,
since its lines wait for their pings and not for the lanes.

Results
-------

``make bench-taps`` on ``116d0bc`` (before) and on ``d2e9123`` (after). Before::

    latency: 124 ring writes 5 edges after the write at the lane port
    ERROR at  139125.0 ns: window_steps latency: 64 bins written more than 20 edges after their last input sample, at most 21

After::

    latency: 2488 ring writes 2 edges after the write at the lane port
    latency: 72 ring writes 3 edges after the write at the lane port
    latency: 2560 bins with window delays from -5 to 1 written at most 19 edges after their last input sample

=====================  ==========  ==================  ==================  ==============
latency run            TAPS        bank write edges,   write edges, most,  output edges,
                                   most, before /      before / after      most, before /
                                   after                                   after
=====================  ==========  ==================  ==================  ==============
output_stall           10          5 / 3               16 / 15             10 / 10
short_stalls           10          5 / 3               16 / 15             12 / 12
virus                  10          3 / 3               20 / 20             8 / 8
window_steps           10          3 / 3               20 / 20             8 / 8
output_stall           12          5 / 3               16 / 16             10 / 10
short_stalls           12          5 / 3               16 / 16             12 / 12
virus                  12          3 / 3               20 / 20             8 / 8
window_steps           12          5 / 3               21 / 19             8 / 8
=====================  ==========  ==================  ==================  ==============

The rate runs keep 64 and 256 cycles a line at TAPS 10 and 12, and the grid
runs match the model at every length. At TAPS 6 and 8 every bench log is the
same as before, cycle for cycle, and the synthesized lane (TAPS 6 and 8) and
top (TAPS 6) are the same netlists, byte for byte. The equivalence checker
proves the lane's netlist at TAPS 6 equal to the earlier RTL. It proves the
top's equal too, but without its checks for pulses on clocks and resets and
for clock crossings, which the top's two clocks would need. The lane at TAPS 12 synthesizes to 21,095 cells, 96
more than before, with one register more.

What failed or went unchecked
-----------------------------

- The path from the lane's ``line_ready`` through one gate to the lane
  port's ``line_valid`` register exists only at TAPS 10 and 12, which are not
  laid out, so it has not been timed.
- The top's equivalence ran with the lane as a black box from an earlier
  abstract, whose pins are unchanged.
- The starts that land with or after the odd read were found with a
  temporary probe in the virus, output_stall, short_stalls and window_steps
  runs at both lengths. No run aims at them.
