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

Hand-off SDC
------------

The lane's hand-off SDCs (``6_final.sdc`` and ``abstract/moco_lane.sdc``)
were copies of ``constraints/moco_lane.sdc``. That file sources the sign-off
command's SDC procedures by their installed path and switches on
``SIGNOFF_MODE``, so no timer outside this machine could read it. The timer now writes every
hand-off SDC from the routed level with ``write_sdc`` (``flow/sdc.tcl``), as
it already did for the top's ``func`` SDC. The lane's timing views are still
written from the driverless copy of the constraints, now named
``abstract/moco_lane_nodriver.sdc``.

``make views-check`` reads each hand-off SDC in a session of its own that
loads only the views it goes with: a level's netlist with the slow Liberty of
the kit and of the macros below it, or the lane's slow Liberty view in a
wrapper. The check fails on any of these:

- a command outside the SDC commands, such as ``source``, ``set`` or ``if``,
  or a variable, found by a Tcl interpreter that has only those commands and
  reads the file before the timer does;
- an object name in ``get_ports``, ``get_pins``, ``get_cells``,
  ``get_nets``, ``get_clocks`` or a driving cell that the views don't have;
- an error of the timer's ``read_sdc``;
- any line in the session's log that is not one of the router's
  clean-session notices (``tools/layout_notices.tcl``), any line between the
  marks around the read other than the notice that the SDC was read, and a
  read of a file outside the views;
- a session that ends before it writes its result.

The abstract's SDC names no ``current_design``, because a Liberty view is
timed inside a netlist whose top has another name, and the timer warns on
that line there.

Results
~~~~~~~

We ran ``make views-check`` at commit ``01bb63b`` on the signed-off build,
after ``make lane-abstract`` and ``make top-views`` had rebuilt the views.

======================  ====================================  ========  =======
check                   SDC                                   commands  objects
======================  ====================================  ========  =======
``moco_lane_func``      ``moco_lane/6_final.sdc``             298       793
``moco_lane_shift``     ``moco_lane/6_final_shift.sdc``       297       792
``moco_lane_bist``      ``moco_lane/6_final_bist.sdc``        298       793
``moco_lane_abstract``  ``moco_lane/abstract/moco_lane.sdc``  297       543
``moco_func``           ``moco/views/moco.sdc``               611       7,465
``moco_shift``          ``moco/views/moco_shift.sdc``         611       1,620
``moco_bist``           ``moco/views/moco_bist.sdc``          611       7,465
======================  ====================================  ========  =======

Every SDC passed, and the six Liberty and LEF checks gave the figures of
``release_3`` above::

    SDC PASS moco_lane_func: build/moco_lane/6_final.sdc, 298 commands, 793 object names found, read on build/moco_lane/6_final.v with no message
    SDC PASS moco_lane_abstract: build/moco_lane/abstract/moco_lane.sdc, 297 commands, 543 object names found, read on build/moco_lane/abstract/moco_lane_slow.lib with no message
    SDC PASS moco_func: build/moco/views/moco.sdc, 611 commands, 7465 object names found, read on build/moco/views/moco.v and build/moco_lane/abstract/moco_lane_slow.lib with no message

The timing views were rebuilt from the renamed input, and each came out
byte for byte as before (first 16 hex digits of SHA-256):

========================  ================  ================
file                      before            after
========================  ================  ================
``moco_lane_slow.lib``    e262ac7962ee9c07  e262ac7962ee9c07
``moco_lane_typ.lib``     459b05821ea9bf3a  459b05821ea9bf3a
``moco_lane_fast.lib``    478f8b04fed32870  478f8b04fed32870
``moco_lane.lef``         0cdea87b3ee6597b  0cdea87b3ee6597b
``moco_slow.lib``         99ad1ae69355d0d0  99ad1ae69355d0d0
``moco_typ.lib``          f7138a2e99956e6c  f7138a2e99956e6c
``moco_fast.lib``         1509c06530648b98  1509c06530648b98
``moco.lef``              3b05b876f0bb6c4e  3b05b876f0bb6c4e
========================  ================  ================

The top's ``func`` SDC, which the slow view's session writes, was also
unchanged.

Bad SDC inputs
~~~~~~~~~~~~~~

=============================================================  ======  ======
input                                                          result  faults
=============================================================  ======  ======
the old copy of ``constraints/moco_lane.sdc`` as 6_final.sdc   fail    15
6_final.sdc with one reference pin renamed from A_CLK to CLK   fail    5
6_final.sdc in place of the abstract's SDC                     fail    255
=============================================================  ======  ======

The timer read the old copy without a message, because the file that it
sources is installed on this machine, so only the first reading caught it::

    SDC FAIL moco_lane_func: build/moco_lane/6_final.sdc, 15 faults
      line 3: if {[info exists ::env(SIGNOFF_MODE)]} {: invalid command name "if"
      line 15: create_clock -name clk -period $period [get_ports clk]: can't read "period": no such variable
      line 58: source /opt/signoff/sdc.tcl: invalid command name "source"
      line 59: set outside [at_mean_arrival clk]: invalid command name "at_mean_arrival"
    make: *** [flow/views.mk:79: build/views_check/sdc_moco_lane_func.txt] Error 1

With the renamed pin the timer stopped at the line, and its messages were
caught in the log as well::

    SDC FAIL moco_lane_func: build/moco_lane/6_final.sdc, 5 faults
      the timer stopped reading: Error: 6_final.sdc, 41 STA-0130
      line 41: get_pins u_ring/g_bank[0].u_bank/u_macro/CLK is not in the views
      log, while reading the SDC: [WARNING STA-0363] pin 'u_ring/g_bank[0].u_bank/u_macro/CLK' not found. ...
      log, while reading the SDC: [ERROR STA-0130] set_input_delay: -reference_pin names nothing.
      log: 0 notices of a completed SDC read, not one

The netlist's SDC read on the Liberty view failed on every reference pin,
and the timer's warning on ``current_design`` was caught in the log::

    SDC FAIL moco_lane_abstract: build/moco_lane/abstract/moco_lane.sdc, 255 faults
      the timer stopped reading: Error: moco_lane.sdc, 14 STA-0130
      line 14: get_pins u_ring/g_bank[0].u_bank/u_macro/A_CLK is not in the views

Each bad file was put in place of the built one and removed afterwards, and
make wrote the SDC again.

Notes
~~~~~

- In the run above the router's timer wrote the netlist SDCs, and the lane's
  counted its port budgets from ``u_ring/g_bank[0].u_bank/u_macro/A_CLK``, an
  SRAM clock pin, where sign-off's timer takes a register at each corner
  (in ``release_10``
  ``u_tap_sum/g_tap[1].u_multiplier_i/high_product[4]$_DFF_P_/CLK`` at the
  slow corner and ``u_ring/g_bank[3].u_bank/dout[45]$_DFF_P_/CLK`` at the
  fast one). The router's timer did not leave the macros out when it looked
  for the pin nearest the mean arrival. On the routed lane at the slow corner
  the SRAM pin is clocked at 1.22 to 1.34 ns and the fast corner's register at
  1.26 to 1.40 ns, so the lane's budgets were counted about 50 ps early. The netlist SDCs of both
  levels are now written by the static timer, from the netlist with the slow
  parasitics, which leaves the macros out as sign-off does. We then ran
  ``make views-check`` again on the same build: every check passed with the
  figures above, and the SDCs count from these registers:

  ====================  ======================================================
  SDC                   reference pins
  ====================  ======================================================
  lane, every mode      ``u_tap_sum/g_tap[2].u_multiplier_i/high_product[20]$_DFF_P_/CLK``
  top, every mode       ``u_ahb/bridge_wdata[7]$_DFFE_PP_/CLK`` (``hclk``),
                        ``u_front/u_rotator/q_sin_low[23]$_DFF_P_/CLK`` (``clk``)
  ====================  ======================================================

  The top's ``func`` SDC is now written by the same step as its other modes,
  not by the slow view's session, and the IR ECO no longer writes a copy of
  it, since the ECO leaves the netlist as it was. The timing views are
  written from the source constraints as before and came out byte for byte
  the same again.
- ``make top-views`` also rebuilt both levels' GDS, because the GDS rules
  follow file dates and ``flow/gds.py`` was newer in this clone than the
  built GDS. The DEF files were not rebuilt. The lane cell in the new top
  GDS is identical to the one in the ECO's GDS, which was built earlier
  (KLayout ``LayoutDiff``). The top cell has the same shape count as the
  ECO's on every layer but TopMetal1, TopVia2 and TopMetal2, where the ECO
  adds its straps and 3,864 via instances. The shapes were counted, not
  compared one by one.

Not covered
-----------

- The check reads each SDC view on its views but does not time the netlist
  with it, and it does not read the netlist or SPEF views on their own.
  Those are written by the routed database's own commands and read by
  sign-off.
- Each level's Liberty views are written from one set of constraints, the
  top's ``func`` mode and the lane's flow constraints, which leave the test
  pins free. Only those are compared.
