Release run 5
=============

``release_5`` is a clean ``make signoff`` of commit ``baa7314``, which
changes the power virus and nothing in the design or its flow. It is also the
first whole run with the lane's sustained-workload IR step and the relabelled
flat timing figures.

The lane's virus was not its worst load
---------------------------------------

In ``release_4`` the lane drew 14.30 mW under the virus and 14.38 mW under
the sustained workload. The lane's activity showed where the difference came
from. Over the four banks of ``u_lane0`` the duty of the read enable, summed,
was 0.937 in the virus window against 1.000 in the workload's, while the
write enable was 0.249 and 0.250. The banks therefore stood idle for about
one line in seventeen during the virus.

The virus placed each ping up to 5% of a spacing on either side of its grid
point. A ping that falls just after its grid point moves that line's window
one ping back, so two lines wait for the same ping and the following ping
completes no line. The model's line windows showed it directly: the last
ping of lines 0 to 19 was 2, 3, 5, 6, 7, 7, 8, ..., so pings 4, 12, 17 and
19 started no line. The saturation of full-scale samples, which the open
list had named as a likely cause, does not explain it: in the model the
lane's write data toggle 15.97 bits a word in both cases.

Commit ``baa7314`` places every ping 64 to 3,277 steps (up to 5% of a
spacing) before its grid point. The case generator now refuses a virus in
which a ping completes other than one line or a line away from the track's
ends has a tap without weight, and it refused the old jitter on both
counts. A lane-only ``--only bench,power,ir`` run on the ``release_4``
database read 15.04 mW before the whole run was started.

The run
-------

We cloned ``baa7314`` into an empty folder with an empty build folder and
ran ``make signoff SIGNOFF_FLAGS=--record`` on 8 threads. It took 89
minutes and every step passed::

    SIGNOFF PASS moco_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS moco: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS moco_eco: 31 passed; not applicable: rebuilt, faults, record
    pass  func  slow  setup_wns_ns    0.798 s_axis_sample_tvalid -> u_front/u_framer/s_tready$_DFF_PP0_/D
    pass  func  fast  hold_wns_ns     0.054 s_axis_header_tdata[6] -> u_front/u_header/phase_second[102]$_DFFE_PP_/D
    FOUR-STATE PASS: no control output unknown in 200 cycles after reset
    SCAN SHIFT PASS: 11 chains, 256 bits each after their length

The netlists, layouts, timing, coverage and mutant results are those of
``release_4``. Only the virus window and the figures that follow from its
activity changed.

=============================  ======================  ======================
figure                         release_4               release_5
=============================  ======================  ======================
lane read enable duty, virus   0.937                   0.996
lane power, virus              14.30 mW                15.04 mW
lane power, sustained          14.38 mW                14.38 mW
lane IR drop, virus            0.012% VDD, 0.012% VSS  0.0135% VDD, 0.0122% VSS
top power, virus               108.6 mW                111.7 mW
top IR drop, virus             0.793% VDD, 0.793% VSS  0.821% VDD, 0.826% VSS
ECO IR drop, virus             0.676% VDD, 0.699% VSS  0.700% VDD, 0.727% VSS
ECO IR drop, sustained         0.679% VDD, 0.703% VSS  0.702% VDD, 0.730% VSS
virus window                   156,425 to 504,995 ns   177,035 to 504,955 ns
=============================  ======================  ======================

The top's runs count each lane at the power of the lane's virus report, so
the top's figures rose with the lane's. The sustained run of the ECO does
the same, which now makes its lanes the heavier of the two loads.

The top's sustained workload still gives a drop 0.002 to 0.003 points above
the virus's at the ECO, although it draws 0.17 mW less in all. By
hierarchy the workload draws 0.41 mW more in the regrid controller (slot
table 0.14 mW, weight scaling 0.12 mW, weight sum 0.08 mW) and 0.013 mW
more in each lane port, and the virus 0.51 mW more in the front end. The
worst VDD points of both loads lie within 3 um of each other in the west
strip, and the worst VSS points at the same point of ``u_lane2``. The
difference is a small fraction of the 0.27-point margin to the top's share
and was not pursued.

Not checked
-----------

- Metal density is not met, as before.
- The kit's extra DRC rules and the stricter antenna and density decks were
  not run again. The GDS of every level has exactly the shapes of
  ``release_4``'s, by a KLayout layout comparison, and differs only in the
  dates in its records.
- The top's sustained workload was run on the ECO only, as before.
