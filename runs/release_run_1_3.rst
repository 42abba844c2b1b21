Release 1.3 run
===============

Release 1.3 is release 1.2's RTL (frozen at commit ``5ab7173``) and
partition, with the top laid out again by a flow that holds the clock
trunks as fixed wiring. In release 1.2 the top's detailed route left 5
trunk shapes below M6 on 2 nets, against 2 in release 1.1, because the
router rips trunks up with the nets of its repair workers and routes them
again with jogs below the trunk layers, and the one repair pass, which left
7, was not kept.

The top's flow now has two more steps (commits ``dcffd33``, ``5799411`` and
``7c170cb``; implementation guide, Routing and views):

* a closing stage after the trunk stage (``top_trunk_close.tcl``,
  ``5_2_close.odb``): a closing pass routes every trunk together once more,
  so that no violation between two trunks, or between a trunk and a strap,
  is left, then later passes route again, a few at a time, the trunks that
  the closing pass left outside their pins' routing cells;
* the detailed route with the trunks' wires encoded as FIXED with the same
  geometry (``trunk_fixed.tcl``), so that the router checks every other net
  against them but never routes them again.

Both came from the fixed-wiring and closing-pass trials on release 1.1's
top (run record "Clock trunk stage and repair"), which left 0 trunk shapes.

Setup
-----

The run was made in a clean clone of commit ``7c170cb`` at 8 threads a
stage, in a build folder that holds the release 1.2 run's stage databases
up to the stages that the new commits change:

* the partition's whole build and views (release 1.2 run, commit
  ``539bfa5``), whose inputs are the same at ``7c170cb``;
* the top up to its trunk stage, ``5_2_trunk.odb`` and its guides (release
  1.2 run, commit ``03e48c1``), whose inputs are also the same.

Make then ran the top from the closing stage on. The partition's whole
sign-off run and its ``--release`` run were made again at this commit.

Closing stage
-------------

The trunk stage is release 1.2's. Its fourth pass ended with one violation
between a trunk and a strap in its own report; the logs do not say whether
a later pass routed that trunk again, and the closing pass below routed it
differently::

  violation type: Metal Spacing
          srcs: net:VDD net:clknet_0_u_ring_core.copy_clk
          bbox = (33.9090, 137.3120) - (34.0670, 137.3440) on Layer M6

The first version of the stage (commit ``dcffd33``) had the closing pass
alone and stopped when it left a trunk shape::

  closing pass: 110 trunks, 0 of them with 0 shapes on M2 M3 M4 M5 outside their pins' routing cells
  closing pass: 9 violations between a trunk and the closing obstructions only, not counted
  closing pass: 15 of 110 trunk nets routed differently: net2210 u_dealer.deal_clk clknet_3_0_0_core_clk_regs ...
  closing pass: 0 violations left, 4 trunks with 33 shapes on M2 M3 M4 M5 outside their pins' routing cells

Routed together, the trunks jogged through each other's pin windows on the
lower layers: ``net2210``, ``u_dealer.deal_clk``,
``clknet_0_u_dealer.column[0].data_clk`` and ``ring_clock_delay4_clk``. In
the trial on release 1.1's top the same pass had left none. Commit
``5799411`` added the later passes to the stage, in rounds; its first round
ran::

  closing pass: round 1 ends with 0 violations between nets, 4 trunks with 33 shapes on M2 M3 M4 M5 outside their pins' routing cells: net2210 u_dealer.deal_clk {clknet_0_u_dealer.column\[0\].data_clk} ring_clock_delay4_clk
  trunk route: 2 of them routed in this pass, none across another's pins
  trunk route: after pass 1.1, 2 trunk nets have 15 shapes on M2 M3 M4 M5 outside their pins' routing cells
  trunk route: 2 of them routed in this pass, none across another's pins
  trunk route: after pass 1.2, 0 trunk nets have 0 shapes on M2 M3 M4 M5 outside their pins' routing cells

That recipe then began a second closing pass, which would have routed every
trunk together again and could leave new jogs, and it was stopped after 6
minutes. Commit ``7c170cb`` ends the stage at the first round whose closing
pass leaves no violation between nets and whose later passes leave no trunk
shape and no violation between nets of their own, which is where round 1
stood. The reports of passes 1.1 and 1.2, read by the stage's own
``sorted_violations``, held 0 violations between nets (pass 1.2: one
between a trunk and its own obstructions, which go with the pass). The
database that pass 1.2 wrote was therefore kept as ``5_2_close.odb`` and
make ran on from it; its steps are those that the recipe of ``7c170cb``
runs, and only its stopping rule changed. The closing pass took 19.4
minutes and the two later passes about a minute each::

  trunk count: 0 trunk shapes below M6 away from the pins, 3933 on M6-M7, 7346 pin access near a pin's global-routing cell

Top stages
----------

====================== ============================================================
Top stage              Result
====================== ============================================================
closing stage          round 1: closing pass and two later passes, 0 trunk shapes
detailed route         110 trunks held as FIXED (10,795 points, 3,535 vias, 1,158
                       patches); 3231, 302, 153 and 0 violations, 9.1 minutes;
                       0 of 110 trunks changed; 0 trunk shapes below M6
ECO                    2,221 new or resized cells; the first session stopped on
                       DRT-1231 at the same two scan enable pins in the ingest as
                       in release 1.2 (``u_ingest.frame_bx[5]``,
                       ``u_ingest.beat_phi[5]``); the second session routed their
                       nets again, clean (2023, 181, 185, 2 and 0 violations)
hold ECO               112 new or resized cells, 208 nets, clean in one session
trunk repair           no trunk leaves its pins' cells, so the pass routes nothing
leaf split             the same three leaf nets as in release 1.2, 3 buffers,
                       route clean
final, GDS             0 trunk shapes below M6
====================== ============================================================

The trunk count was 0 after every stage from the closing stage on. The top
was built from 17:43 to 18:28 after the closing stage, which ran from 17:14
to 17:36.

Sign-off
--------

``make -j3 -o signoff-part signoff`` then ran from 18:28 to 19:01. The
``-o`` does not reach the sub-make that runs the checks, so the partition's
whole sign-off run was made again as well, on the same databases::

  SIGNOFF PASS vtx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  clocks       13 of 13 items passed, 165 s
  PASS  drc          3 of 3 items passed, 1613 s
  SIGNOFF PASS vtx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================== ============================ ============================
Top                      release 1.2                  release 1.3
======================== ============================ ============================
trunk shapes below M6    5 on 2 nets                  0
rule check               FAIL (trunk shapes)          PASS
setup, SS                +88.9 ps                     +90.7 ps
hold, FF                 +18.5 ps (func), +18.6 ps    +18.5 ps (func), +18.6 ps
                         (shift)                      (shift)
clock slew, TT           55.4 ps                      54.2 ps
port skew                37.7 ps (``scan_clk``, SS)   36.9 ps (``scan_clk``, SS)
static drop VDD / VSS    1.86% / 1.57%                1.86% / 1.57%
power, workload          452.2 mW                     452.2 mW
judged DRC               0 (302 of 1,508 windows)     0 (302 of 1,508 windows)
placed cells             13,237                       13,225
wire length              185,868 um                   185,815 um
======================== ============================ ============================

The highest clock slew is on ``u_dealer.column[1].pmin_q[19]`` as in
release 1.2. The project's own checks on the final databases::

  flat timing: PASS
  rule_check: FAIL  12 trunk shapes below M4 away from the pins, 10093 on M4-M5, 8822 pin access near a pin's global-routing cell
  rule_check: ok    0 trunk shapes below M6 away from the pins, 3933 on M6-M7, 7346 pin access near a pin's global-routing cell
  rule_check: PASS build/vtx_top/results/asap7/vtx_top/base/6_final.odb
  reset four-state: PASS
  scan scramble: PASS
  check: ok    SLVT 5.0% of 13225 logic cells, limit 32%

Flat timing gives setup +42.4 ps at SS and hold +4.8 ps at FF, as in
release 1.2, from paths inside the partition. The scan flush passed 4 of 4
and 5 of 5 chains, the scan scramble 16 of 16 results, and both floorplan
checks passed. ``make signoff`` ends with an error because the partition's
rule check fails.

Hand-off and release bars
-------------------------

Beside the sign-off run: ``make handoff``, ``make check-views`` (layout and
timing pass at SS, TT and FF; view minus routed top: setup +0.0 to +1.4 ps,
hold -1.4 to +0.0 ps; clock tree paths within 0.5 ps), ``make
check-views-plant`` (all nine plants caught) and ``make port-slack``.
``signoff run --release`` on the partition, with its own output folder, from
17:48 to 17:56::

  SIGNOFF PASS vtx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and on the top, from 19:02 to 19:22::

  PASS  drc          3 of 3 items passed, 1171 s
  SIGNOFF PASS vtx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Fixed-trunk checks
------------------

``scripts/fixed_trunks_plant.tcl`` holds the trunks of ``5_2_close.odb``
fixed as the detailed route does and plants two faults that the route's
check must stop on::

  plant: segment on port_buffer_clk_out caught: fixed trunks: the route changed 1 trunk nets (port_buffer_clk_out), wire types FIXED
  plant: ROUTED wire on clk caught: fixed trunks: the route changed 0 trunk nets (), wire types FIXED ROUTED
  plant: 0 plants missed

The closing stage's sorter of router reports counted 1 of 2 violations as
between nets on a planted report with one short between two nets and one
between a net and an obstruction. The stage's failure when no round ends
clean was not seen on a bad input.

Not run
-------

No gate-level simulation with delays was run on the routed top, and no
second DRC draw was made on these databases. The partition was not laid out
again, so its trunk shapes are release 1.2's.
