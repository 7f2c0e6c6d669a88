Lane routing 2: sign-off passed
===============================

The lane's layout is that of ``lane_route_1``: its RTL has not changed since
the freeze except for the ``MOCO_TAPS`` bench hook in the package, and the
flow rebuilt the same netlist, placement and routes. What changed is the
testbench that the lane's sign-off runs (the top's bench with the lane as
``dut.u_lane0``). The run recorded here is the whole sign-off on tree
``8ec86b9`` with ``--record``, which took 18 minutes on 8 threads::

    PASS  mutants      2 of 2 items passed, 635 s
    PASS  drc          3 of 3 items passed, 1075 s
    SIGNOFF PASS moco_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Before and after
----------------

The first whole run of this session, on tree ``e2019ba``, failed on mutants
alone: 25 of 30 drawn mutants were caught against a bar of 85%. Two of the
survivors became observable once the bench resets the core inside a ping and
checks the next track, and one of them was then caught (a write buffer that
keeps its entries across the datapath reset). The next run failed only the
record check, because the bench now prints the sustained workload's window,
so the run was repeated with ``--record``.

=====================  ==============  ==============
figure                 first run       recorded run
=====================  ==============  ==============
mutants, all           25/30 (83.3%)   26/30 (86.7%)
mutants, control       16/20           16/20
setup WNS, slow        +0.199 ns       +0.199 ns
hold WNS, fast         +0.087 ns       +0.087 ns
lines, branches        99.3%, 99.2%    99.3%, 99.2%
power, virus           15.78 mW        15.78 mW
IR drop VDD, VSS       0.018%, 0.015%  0.018%, 0.015%
placed cells           15,146          15,146
lane utilization       52.30%          52.30%
DRC, LVS, antennas     clean           clean
=====================  ==============  ==============

The figures by mode and corner are the same in ``func`` and ``bist``: setup
+0.199 ns at the slow corner and +2.783 ns at the fast one, hold +0.087 ns at
the fast corner and +0.204 ns at the slow one. In ``shift`` hold is
+0.087 ns at the fast corner. Hold into the banks' data pins at the fast
corner (finding R10) is inside that figure.

Survivors
---------

The four mutants that survive were each worked through against the
specification. ``read_done`` stuck at 1 and ``ren`` left out of reset change
nothing at the ports, because the kit's SRAM model keeps its read data until
the next read and the lane's reset always spans clock edges. The clock gate's
test enable stuck at 0 shows only with ``test_mode`` high, where the
specification defines no output. The write buffer's input valid stuck at 1
repeats the lane's last write to the same word, since the lane's write
payload now changes only for its own bins. The BIST engine's read enable
stuck at 0 is caught by ``make bench-faults``, which sign-off does not count.

Not checked
-----------

- Metal density, which the sign-off DRC leaves out.
- The banks' insides, which sign-off takes as black boxes from the kit.
- The sustained workload's IR drop, which ``make signoff`` runs on the top
  only. A separate ``--only power,ir`` run of the lane on that workload read
  15.94 mW, with 0.018% of drop on VDD and 0.015% on VSS.
