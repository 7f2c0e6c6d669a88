Top route 2: lane ports, side-strip straps and the hold stage
=============================================================

This run closes the two misses of ``top_route_1``: the lane budget overrun in
flat timing and the VSS drop of 1.075%. It took eight routed tops to get there,
each from a cause read in the reports, and the whole sign-off ran on the last
one, on tree ``683dc54``.

.. image:: top_route_2.png

Changes and what each run showed
--------------------------------

1. Lane ports (RTL, see ``flat_timing_2``). Each lane's input registers moved
   into a lane port held in a 60 um region beside the lane's pins. The first
   route failed global routing (GRT-0116) at the mouth of the channel between
   lanes 0 and 1, where repair had legalized buffers and regrid flops into the
   channel under its soft blockage. The channels became hard blockages.
2. The next route met everything but recovery into the south-east lane port,
   by 0.28 ns: the core reset reached it through a chain of 75 buffers. The
   port's reset register now takes the datapath reset and releases the lane
   one edge later. The same run showed the scan bypass muxes in the strips as
   endpoints of the ``rst_n`` bound, so the bound now ends at reset pins.
3. The first whole sign-off of this layout read 1.05% on VDD and 1.15% on
   VSS. The IR map showed both side strips at the limit over their whole
   height. The lanes' TopMetal1 pins stop short of the south strip and the
   north band, so all current from the taps into the lanes and the middle of
   the die ran through seven 6 um straps in the strips and the channel (28 mA
   of VSS at y = 80 um). Each strip got three 16 um straps and the channel a
   14 um pair, and the drop read about 0.85% with the sign-off's own IR script
   on the new layout.
4. Sign-off then failed slew on ``test_mode``, which crosses from the west
   strip to the east one along the channel between the lane rows: 2.69 ns
   against 2.51 ns, on a 3.2 mm wire driven by a ``buf_1``. The flow times no
   slew on a net held by case analysis, and the hard blockage left no place
   for repeaters. A 20% slew margin in design repair was tried first and
   changed nothing, since the flow never sees that slew. That channel is a
   soft blockage again, and the vertical channel stays hard.
5. Sign-off then found ``hwdata[9]`` and ``hwdata[12]`` meeting logic with no
   port buffer: timing repair after the tree had removed them. Every port
   buffer is now kept.
6. That layout missed hold by 2 ps at the fast corner into the kernel
   memory's ``A_DIN[11]``, where detailed routing shortened a path repaired on
   global routes. A new stage (``flow/top/hold.tcl``, ``5_1_hold.odb``)
   repairs hold on the routed database with extracted parasitics, locks every
   other cell, and routes the new buffers. It added 38 buffers and read
   +0.105 ns of hold afterwards.

Results
-------

The whole sign-off on tree ``e275e36`` took 30 minutes on 8 threads::

    PASS  ir           2 of 2 items passed, 1399 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS moco: 30 passed; not applicable: frozen, rebuilt, faults, record

=========================  ============  ============
figure                     top_route_1   top_route_2
=========================  ============  ============
setup WNS, func slow       +0.582 ns     +0.246 ns
setup WNS, shift slow      met           +2.132 ns
hold WNS, fast             +0.079 ns     +0.097 ns
IR drop VDD, virus         0.91%         0.861%
IR drop VSS, virus         1.075%        0.857%
power, virus               92.3 mW       113.2 mW
placed cells               47,316        48,156
cell area                  0.737 mm2     0.756 mm2
synthesized cells          38,331        39,136
DRC, LVS, antennas         clean         clean
mutants                    28/30, 18/20  28/30, 18/20
=========================  ============  ============

The flow's own final timing read +0.413 ns of setup and +0.108 ns of hold.
Power rose by a fifth and the cell area by 0.02 mm2. The rise was not broken
down by module. The lanes count with their own run's 15.78 mW each. The worst VDD drop is at a clock buffer in the east strip and
the worst VSS drop at lane 2's supply node. The run was made with
``--record`` after the figures had moved, so its record check reads not
applicable.

Not checked
-----------

- Metal density, which the sign-off DRC leaves out.
- The stricter antenna deck of the kit's notes, which was not run.
- The hand-off views were not read back by a second tool.
