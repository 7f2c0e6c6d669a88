Known misses 1
==============

Two latency runs miss their figures on the mended RTL of commit ``2f52c60``:
the ``output_stall`` run, where a pair read within eight edges of a short
output stall's first edge still waits for the rest of the stall, and the
``ping_rate`` run, where a drop of the window delay between pings stops the
input (specification, Lane operation and Throughput and latency). Both stay
in ``make bench-latency`` and ``make bench-latency-netlist``, so they run
and print in CI and in ``make signoff``. Their targets stand in
``signoff/pending``, and a listed run ends open rather than failed only when
the bench reached its own verdict and every ``ERROR at`` line is the listed
miss, with no other error line but the closing ``bench failed``.

We ran the three cases below in a checkout of ``21b7301``.

Listed, mended RTL:

::

    ERROR at  213065.0 ns: latency: 2 output bins in lines 4 to 4 on the port more than 12 edges after their last bank read, at most 20
    ERROR at  323485.0 ns: latency: 3 output bins in lines 4 to 4 on the port more than 12 edges after their last bank read, at most 14
    OPEN bench-latency-output_stall: the miss above stands in signoff/pending
    ERROR at  364045.0 ns: delay_drop: 2 pings take more than 2048 cycles, at most 2050
    OPEN bench-latency-ping_rate: the miss above stands in signoff/pending

The rows taken out of ``signoff/pending``:

::

    make: *** [flow/bench.mk:84: bench-latency-output_stall] Error 1

The miss's pattern given as another text on the command line
(``LATENCY_MISS_ping_rate='no such miss'``):

::

    make: *** [flow/bench.mk:84: bench-latency-ping_rate] Error 1

Release 1.0's RTL with the rows listed. The latency errors match the
pattern, but the merge's assertion fires 3,141 times, so the run fails:

::

    ERROR: rtl/merge.sv:147: lane 0 bin waits in the merge with the output running (2 queued, 0 cycles)
    make: *** [flow/bench.mk:84: bench-latency-output_stall] Error 1

A run without a listed pattern, such as ``workload``, fails on any error,
listed or not.
