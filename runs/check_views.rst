Hand-off views check
====================

``make views-check`` reads the hand-off views back against the routed levels
that they were written from. It runs ``scripts/check_views.tcl`` twice for
each level and corner:

- On the routed level, with the kit's Liberty for the corner, the parasitics
  at the corner's wire capacitance and the view's own SDC, it records the die,
  the signal ports and the worst setup and hold slack of the paths from every
  input and to every output.
- On the views, it checks that the LEF macro has the die's size, a shape on
  every pin and both supply kinds, and that the LEF and the Liberty cell have
  exactly the design's signal ports with the same directions. It then builds a
  wrapper with the Liberty cell as its only instance, reads the same SDC with
  propagated clocks and compares each port's slacks with the design's.

Port budgets count from the clock edge at the port in both sessions, since
the wrapper has no register to take the mean clock arrival from. The slacks
are therefore not sign-off figures. Only their agreement is checked. A gap
over 10 ps fails. A view from another corner, or one without the level's
clock tree delays, is off by hundreds of ps, and the view's table lookups move
a slack by a few ps.

The top's ``rst_n`` setup slack is not compared. The top's SDC bounds
``rst_n`` by a ``set_max_delay`` to the reset pins, which a Liberty view can
only hold as a recovery check against ``clk``. The script lists every such
port in its result.

Results on the build of ``release_3``
-------------------------------------

We ran ``make views-check`` on the build of ``release_3`` (commit
``78e535d``), whose views it reads unchanged. The top's LEF is the IR ECO's.

=========  ======  =====  ==============  ===================================
level      corner  pins   port slacks     largest gap
=========  ======  =====  ==============  ===================================
moco_lane  slow    126    250 compared    1.6 ps, setup at ``line_ready``
moco_lane  typ     126    250 compared    1.5 ps, setup at ``bist_done``
moco_lane  fast    126    250 compared    0.4 ps, setup at ``out_data[12]``
moco       slow    255    496 compared    5.8 ps, setup at ``scan_out[3]``
moco       typ     255    496 compared    2.7 ps, hold at ``scan_out[5]``
moco       fast    255    496 compared    1.7 ps, hold at ``scan_out[3]``
=========  ======  =====  ==============  ===================================

Every run passed, and the clean runs ``release_4`` and ``release_5`` gave the same six
results. The sizes read back as 1,588.800 x 1,013.040 um for the
lane and 3,575.040 x 2,683.800 um for the top. The largest gaps are on the top's
scan outputs, whose paths cross a lane view inside the top.

A first version compared the slacks with ideal clocks in the wrapper. Every
lane port was then off by 0.51 to 0.56 ns, the lane's clock tree delay, which
the view holds as clock tree arcs that count only on a propagated clock. The
wrapper now propagates its clocks, as the top's timing does.

Bad inputs
----------

================================================  ======  ================================================
input                                             result  first failing lines
================================================  ======  ================================================
lane fast, slow Liberty and a LEF without         fail    ``LEF lacks port out_data[5]`` and
``out_data[5]``                                           ``min slack at bist_en: -0.9848 in the view,
                                                          -0.4357 in the design`` (251 faults)
top fast, slow Liberty                            fail    ``min slack at haddr[0]: 0.5012 in the view,
                                                          0.1141 in the design`` (491 faults)
lane fast, written in one session with the slow   pass    largest gap 0.4 ps
and fast corners loaded
================================================  ======  ================================================

The last input tried the known hazard of a view written with several corners
loaded, which gives the fast view the slow clock-to-output times. With the
router's timer on this machine, and ``write_timing_model -corner fast``, the
view came out right. The flow still writes each corner in a session of its
own.

Not covered
-----------

- The check does not time the SDC view (``moco.sdc``), the netlist view or
  the SPEF view. Those are written by the routed database's own commands and
  read by sign-off.
- Each level's views are written from one set of constraints, the top's
  ``func`` mode and the lane's flow constraints, which leave the test pins
  free. Only those are compared.
