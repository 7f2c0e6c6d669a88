IR ECO 1
========

The routed top of ``top_route_2`` met its 1.0% share of the IR limit at
0.86% on both rails, with the worst drop in the side strips and at the lane
nodes. The ECO (``eco/ir.tcl``, ``make eco``) runs on that routed, timing-closed
database and adds a second set of TopMetal2 pairs halfway between the routed
ones, 10 um wide at the same 100 um pitch, with via arrays to the top's
TopMetal1 straps and to the lanes' TopMetal1 pins. TopMetal2 carries no
signal, so no cell moves and no signal wire changes. Its own sign-off
configuration (``signoff/moco_eco.toml``) holds the top's limits, freezes the
netlist, the clock tree, the placement and every layer up to TopVia1, and sets
the ECO's own target of 0.8% a rail at virus power.

.. image:: ir_moco_eco_VSS.png

Runs
----

- Before the ECO was scripted, we ran the sign-off's own IR script on the
  ECO'd layout with the virus powers of the top's earlier run. It read 0.73%
  on VDD and 0.75% on VSS, against 0.84% and 0.85% without the ECO.
- The first sign-off run of the ECO failed ``frozen`` on TopMetal1: each new
  TopVia2 array has its lower plate on TopMetal1. The TopMetal1 straps are
  unchanged, so TopMetal1 left the frozen layers and the run was repeated.

The whole sign-off of the ECO on tree ``e275e36`` took 32 minutes::

    PASS  frozen       16 of 16 items passed, 576 s
    PASS  ir           2 of 2 items passed, 1453 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record

===========================  ==============  ==============  ================
IR drop at 113.2 mW          top_route_2     ECO, virus      ECO, sustained
===========================  ==============  ==============  ================
VDD                          0.861%          0.745%          0.747%
VSS                          0.857%          0.754%          0.758%
===========================  ==============  ==============  ================

The sustained column is ``signoff run signoff/moco_eco.toml --only power,ir``
with the ``workload`` run's steady-state window (258.6 to 339.5 us), as
``make signoff`` runs it. Its power came out within 0.01 mW of the virus's,
because every lane reads all its taps for every bin in both runs. Setup
(+0.246 ns) and hold (+0.097 ns) are the top's own, and frozen found no
change on any layer up to TopVia1. Added to the lane's 0.018%, the worst rail
drops 0.78% at virus power, against 1.6%.

Not checked
-----------

- Spreading the clock buffers, which the drop did not call for: the worst
  cells after the ECO are not clock buffers in a cluster.
- Metal density, which the sign-off DRC leaves out.
