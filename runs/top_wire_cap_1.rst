Top wire capacitance by corner (not kept)
=========================================

After ``release_1`` the top's worst setup path at sign-off had 0.080 ns,
where the flow's own final timing read +0.96 ns on the same path and +0.429
as its worst. Sign-off extracts the slow corner with 12% more wire
capacitance than nominal and the fast corner with 12% less (the capacitance
unit of its SPEF is 1.12 and 0.88 pF). The flow extracts and estimates at
nominal for both corners. Timing sign-off's own slow SPEF with the unit set
back to 1 pF gave that path +0.833 ns, so the corner's capacitance accounts
for 0.75 ns of the gap. The path is a 2 mm string of ``sg13g2_buf_1``
repeaters, and weak drivers turn a small change in load into a large one in
delay.

The trial
---------

We scaled the platform's layer and wire capacitances per scene (1.12 for the
slow scenes, 0.88 for the fast ones) in the top's placement, clock tree,
routing and hold stages, and read each extracted SPEF through a copy with
that corner's capacitance unit. The top was run again from placement on the
tree of ``release_1``.

==============================  =======================  =======================
flow figure, slow corner        ``release_1`` flow       scaled capacitance
==============================  =======================  =======================
setup at global route, before   not kept                 -0.625 ns
setup at global route, after    not kept                 -0.789 ns
setup after routing             +0.429 ns                -0.090 ns (TNS -0.123)
hold after routing, fast        +0.099 ns                +0.084 ns
clock reference arrival, slow   2.76 ns (3.00 sign-off)  3.58 ns
==============================  =======================  =======================

The repair at global route ended worse than it began and was taken back.
The new worst path is ``rst_n`` into the core reset synchronizer. Its input
delay of 5 ns counts from the clock's mean arrival, so the tree that was
built on the larger capacitance, 0.58 ns slower than the released tree under
sign-off's own slow extraction, took that much from the 10 ns bound on the
reset input. The run would have missed sign-off, so the
change was dropped and the flow stays as in ``release_1``.

A second trial
--------------

We then kept the tree at nominal capacitance and scaled it only in the
stages after the tree: the repair on global routes, the hold repair and the
final timing. The tree and its arrivals then stayed as released. The top was
run again from the tree, and sign-off's timing and electrical checks were run
on it alone (``--only slack,electrical,corners``).

===============================  ==============  ==============  ==============
figure, slow corner              ``release_1``   trial 2         trial 2 with a
                                                                 second design
                                                                 rule repair
===============================  ==============  ==============  ==============
flow setup after routing         +0.429 ns       +0.252 ns       +0.174 ns
sign-off setup                   +0.080 ns       +0.303 ns       +0.054 ns
sign-off hold, fast              +0.088 ns       +0.083 ns       +0.081 ns
sign-off slew                    met             4 pins 10 ps    met
                                                 over the limit
===============================  ==============  ==============  ==============

With the corner's capacitance in the repair, the flow's final slack came
within 0.05 ns of sign-off's and sign-off's setup rose to +0.303 ns. Four
inputs of small inverters that the setup repair had strung along one long net
then broke the slew limit by 10 ps. A second design rule repair on global
routes, with 10% of margin, cleared them but moved the dealer's write-data
paths into lane 2's port, which cross 2 mm through ``sg13g2_buf_1``
repeaters from placement's wire-length repair, down to +0.054 ns. Neither
run was better than the released one on every check, so both were dropped.

What it shows
-------------

- The flow's slow-corner timing is optimistic by the corner's wire
  capacitance. Sign-off's figures, not the flow's, are the ones to read.
- Scaling the capacitance alone also moves the clock tree, and with it every
  port budget. Carried only into the steps after the tree, it brings the
  flow's slack near sign-off's.
- The weak repeaters that placement's wire-length repair puts on the long
  dealer-to-port nets set the top's margin. The next step is stronger
  repeaters for that repair, with the corner's capacitance in the later
  stages, and the four slew misses mended by resizing on the routed
  database.
- The lane's flow times at nominal capacitance as well. Its sign-off margin
  (+0.199 ns) is on sign-off's extraction.
