Release run 7
=============

``release_7`` is a clean ``make signoff`` of commit ``f9e5add``, which adds a
planted fault for the scan shift simulation and changes nothing in the
design or its layout scripts.

The scan shift fault
--------------------

The fault ``scan_enable_cut`` ties the scan enable of one scan flop of the
placed lane (``bist_done``) low, so that the flop captures its functional
input during shift while the chain still traces through its scan input. On
the placed lane netlist the simulation then reads 111 of 512 checked bits
wrong on chain 1 and prints ``scan shift check failed``::

    ERROR: tests/scan_shift_tb.sv:121: chain 1: bit 1 out as 1, shifted in as 0
    SCAN SHIFT FAIL: 111 of 512 bits wrong
    scan shift check failed (exit 1), see .../sim.log

The first clean run of the fault (commit ``83e929d``) stopped at the lane's
sign-off, because the fault's command also simulated the top's chains, and
the top is built after the lane is signed off. The command now simulates
the lane's chains alone (``make scan-shift-lane``). The lane's placed
netlist, which make signoff wrote only for the own checks at the end, is
now written with the lane's views, so that the fault's clean copy has it.

The run
-------

We cloned ``f9e5add`` into an empty folder with an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads. It took 105
minutes and every step passed::

    PASS  faults       3 of 3 items passed, 14 s
    SIGNOFF PASS moco_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
    PASS  faults       1 of 1 items passed, 5 s
    SIGNOFF PASS moco: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record
    SCAN SHIFT PASS: 2 chains, 256 bits each after their length
    SCAN SHIFT PASS: 11 chains, 256 bits each after their length

======================  ==============================  ======================================
fault                   own check                       message on the faulty copy
======================  ==============================  ======================================
bist_read_enable_stuck  ``make bench-faults``           ``BENCH FAIL``
lane_bank_flipped       ``make lane-place-check``       ``FAIL  upper banks R0, lower banks MX``
scan_enable_cut         ``make scan-shift-lane``        ``scan shift check failed``
skid_valid_no_reset     ``make check-four-state``       ``m_axis_out_tvalid unknown``
======================  ==============================  ======================================

``--record`` left ``runs/signoff.csv`` exactly as ``release_5`` wrote it.
The ten IR maps came out byte for byte the same as the committed ones, the
flat timing summaries of every mode and corner equal ``release_6``'s, and
the GDS of the lane, the top and the ECO have the shapes of ``release_6``'s
by a KLayout layout comparison. The four-state simulation, the views check,
BIST over stuck bits and the bench at TAPS 8 and 12 passed as before.

A bench for the BIST survivor
-----------------------------

The lane's control draw keeps a survivor in the BIST engine's read enable
(``'!write_phase' stuck at 0``), which only a faulty memory shows. We tried
the stuck-bit run of ``make bench-faults`` as an extra bench of the lane's
sign-off, with a wrapper module that holds the bench and writes the stuck
bits into the memory models. Its runs passed on the RTL, but the mutants
check could not build it::

    error run: the bench does not build: %Error: tests/bist_fault.sv:12:28: Can't find
    definition of 'u_ring' in dotted scope/variable: 'bench.dut.u_lane0.u_ring'

The mutated RTL does not keep the lane's hierarchy, so a bench that reaches
the memory models by name cannot serve there. The attempt was not
committed, and the survivor stays listed.

Not checked
-----------

- Metal density is not met, as before.
- Flat timing and the views check have no planted fault. They were seen to
  fail by hand, as ``flat_timing_1`` and ``check_views`` record.
- The scan shift fault damages the lane's netlist only. No planted fault
  breaks a chain of the top's own.
