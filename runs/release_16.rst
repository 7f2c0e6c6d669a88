Release run 16: the look-ahead throttle
=======================================

``release_16`` lays out both levels and the IR ECO again, from the RTL whose
input throttle takes its look-ahead from a second delay generator eleven
bins ahead of bin issue (``window_rate_4``), with the top placed by the
script of ``top_place_4``, and signs them off. It ran as ``make signoff
THREADS=8 IR_RUN=release_16 SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record`` in a
fresh clone of ``3cb16ba`` with an empty build folder, in one invocation
from start to end, in about 2 h 10 min beside a CI run. The release bars
stay off while ``signoff/pending`` has rows.

What changed since ``release_15``
---------------------------------

- The window control's throttle, with the new ``window_scout`` module, and
  the delay generator without its truncated look-ahead outputs
  (``9f8e025``, ``d4ce3f6``). The lane's RTL did not change, and the lane
  was built again from the same files.
- The top's placement script: the regrid controller joins the merge's
  region east of the keep-out, and the two band regions guide global
  placement only (``top_place_4``).

The run
-------

::

    SIGNOFF PASS moco_lane: 30 passed; not applicable: frozen, rebuilt, levels, record
    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 110.79 (at most 104) [open: ...]
    SIGNOFF OPEN moco (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
    SIGNOFF OPEN moco_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record
    FAIL  func  slow  budget_u_lane0_into_lane_registered      u_lane0/wr_bin[5] 6.104 of 6.000 ns
    FAIL  func  slow  budget_u_lane2_into_lane_registered      u_lane2/wr_data[8] 6.216 of 6.000 ns
    FAIL  func  slow  budget_u_lane3_into_lane_registered      u_lane3/wr_data[2] 7.263 of 6.000 ns
    OPEN flat-timing: the miss above stands in signoff/pending

The lane is signed off. The top and the ECO are open on the power goal
alone, and the project's own checks on the write bus's lane budgets and on
the ``delay_high`` run, all listed in ``signoff/pending``.

=================================  ===================  ===================
figure                             ``release_15``       ``release_16``
=================================  ===================  ===================
lane setup / hold (ns)             +0.937 / +0.027      +0.937 / +0.027
top setup / hold (ns)              +0.764 / +0.069      +0.887 / +0.077
ECO setup / hold (ns)              +0.762 / +0.069      +0.887 / +0.077
flat timing, setup / hold (ns)     +0.764 / +0.027      +0.910 / +0.027
lane IR, virus, VDD / VSS          0.0176% / 0.0183%    0.0176% / 0.0183%
top IR, virus, VDD / VSS           0.741% / 0.719%      0.705% / 0.703%
ECO IR, virus, VDD / VSS           0.655% / 0.639%      0.611% / 0.625%
lane IR, sustained, VDD / VSS      0.0168% / 0.0175%    0.0168% / 0.0175%
ECO IR, sustained, VDD / VSS       0.656% / 0.639%      0.611% / 0.625%
virus power, lane / top (mW)       13.48 / 108.8        13.52 / 110.8
sustained power, lane / ECO (mW)   13.18 / 108.6        13.18 / 110.4
placed cells, lane / top           15,013 / 51,459      15,013 / 56,846
synthesized cells, lane / top      12,198 / 41,811      12,198 / 44,668
latency, write / output, workload  16 / 8 edges         16 / 8 edges
latency, write / output, virus     20 / 8 edges         20 / 8 edges
latency, output after stalls       12 edges             12 edges
mutants caught, lane / top         26+15 / 27+18        26+15 / 26+18
coverage, top, lines / branches    99.8% / 99.1%        99.8% / 99.0%
=================================  ===================  ===================

The top grew by 2,857 synthesized and 5,387 placed cells, the look-ahead
generator's 64-bit terms and adders and the buffers of the longer nets from
the east band to the west lanes. Power at the top rose by 2.0 mW; the parts
were not analysed. The IR drop at the top fell, with the regrid controller
moved out of the west strip; the worst VDD point is a buffer in the east
strip and the worst VSS point ``u_lane3``. The ECO's sustained VSS drop is
again a hair above its virus drop (0.62500% against 0.62483%).

Sign-off's equivalence check passed with a note that 356 of 19,025 compare
points, among them the throttle's lead register, rest on 20,000 random
cycles rather than a proof.

The own checks passed: the four-state simulation, the scan shift of all
eleven chains, the views check (largest gap to the routed level 5.9 ps),
BIST over stuck bits, ``make bench-taps`` with the ``window_steps`` run at
TAPS 8, 10 and 12 (20, 20 and 19 edges), the latency runs on RTL and on the
routed netlists, the recovery runs, and the floorplan checks of the lane,
the top and the ECO. Two latency runs and flat timing end open as listed::

    OPEN bench-latency-delay_high: the miss above stands in signoff/pending
    OPEN bench-netlist-latency-delay_high: the miss above stands in signoff/pending
    OPEN flat-timing: the miss above stands in signoff/pending

On the routed netlists every track gives the same figures as on RTL
(``window_rate_4``). The ``headers_late`` run was added after ``3cb16ba``
and ran by its targets in the same folder, on RTL and on the routed
netlists (14 edges both).

The top's mutants
-----------------

The top catches 26 of its 30 drawn mutants and 18 of 20 control mutants.
Two of the survivors are in the new throttle. The look-ahead generator's
``loaded`` flag held high where it steps lets it run on past a ping's end
before the next header comes, and only a track whose header is late and
whose cut then binds would see it; ``headers_late`` does not. Bit 4 of the
throttle's lead register held low in its sum cannot change the limit: the
lead never rises above 11, so the bit is set only while the lead is
negative, and then the entry ahead of the head's need sets the limit
anyway. The other two are a lane's rounding valid without its reset and the
track end's inverted done term, and the kernel memory's read-done flag among
the control mutants.

What failed or went unchecked
-----------------------------

- The power goal: 110.8 mW against 104.
- The write bus's lane budgets in flat timing (listed), now at ``u_lane0``
  as well.
- The kit's extra DRC rules, the stricter antenna deck and the density deck
  were not run on these shapes.
