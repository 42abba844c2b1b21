Clock trunk stage and repair
============================

The clock trunk rule (Manufacturability rules in the implementation guide)
failed in release 1.0 with 407 trunk shapes below M4 in the partition and
372 below M6 at the top. The run record "Clock trunks below their layers"
found a route that keeps most trunks on their layers: trunk passes with the
lower layers closed away from the pins, then the trunks released as
ordinary routed nets with their global-route guides. This record covers
that route in the flow, why the router still moves a few trunks, the fix,
and the repair stage.

Flow
----

Both levels now route in these stages:

====================== =========================================================
Stage                  What it does
====================== =========================================================
global route           as before, with the trunk nets on the trunk layers
trunk stage            trunk passes: the trunks alone, the lower layers closed
                       except in a window around each trunk pin (0.1 um in the
                       partition, 0.5 um at the top, short of the midline to the
                       net's other pins); each later pass routes again, a few
                       at a time, the trunks that still leave their pins'
                       routing cells; saves ``5_2_trunk.odb``
detailed route         the trunks released as ordinary routed nets with their
                       global-route guides, the access points of the passes
                       cleared, then the usual detailed route
trunk repair           the trunks still below their layers routed alone in their
                       windows with the routed neighbours held as obstacles; two
                       router iterations name the violations they leave; the
                       nets named there routed again; a pass is kept only if it
                       leaves fewer trunk shapes and no routing violation
                       (partition: before the ECO; top: after the last ECO)
ECO                    unchanged (partition: flavour swaps, no routing; top:
                       slew and hold ECOs with incremental routes)
final                  fill, extraction and views as before
====================== =========================================================

Every routing stage prints the trunk count of ``scripts/rule_check.sh`` in
its log (``trunk count:`` lines), so that the stage that moves a trunk is
known. Only the final database is judged.

Why the router moves trunks
---------------------------

The released-trunk routes of the earlier trials were run again with a
violation report after every iteration (``-drc_report_iter_step 1``). They
reproduced the trials exactly: 25 trunk shapes on 7 nets in the partition
(violations 9882, 1085, 697, 19, 4, 4, 0) and 10 on 3 nets at the top
(3363, 451, 172, 3, 0). For each moved shape the reports were searched for
violations within 1 um that name the trunk net, and the trunk's wires in the
trunk stage's database were compared with those in the routed one.

========================================== ====== ================================== ==============================
Trunk net (partition)                      Shapes Moved piece                        Evidence in the reports
========================================== ====== ================================== ==============================
``clknet_0_u_store.entry[0]...gated_clk``  6      two M3 jogs, 2.6 and 5.4 um from   iteration 1: short on M2 with
                                                  the nearest pin                    the leaf net of ``entry[9]``
``clknet_0_u_store.entry[4]...gated_clk``  3      M3 jog, 4.5 um from a pin          iterations 1 and 2: shorts with
                                                                                     ``u_issue.read_a1[5]`` (M3) and
                                                                                     ``_17530_`` (M2); its former M5
                                                                                     track is held by ``net1377``
``clknet_0_u_store.entry[7]...gated_clk``  3      M3 jog, 6.3 um from a pin          no report; its former M5 track
                                                                                     is held by ``net827``
``clknet_0_u_store.entry[9]...gated_clk``  3      M3 jog, 2.9 um from a pin          no report
``clknet_0_u_store.entry[14]...gated_clk`` 3      M3 jog, 3.1 um from a pin          no report
``clknet_0_u_result.data_clk``             4      M3 jog, 0.9 um from a pin          no report
``clknet_2_2_0_clk_regs``                  3      M3 jog, 3.3 um from a pin          no report
========================================== ====== ================================== ==============================

============================== ====== ===================================== ====================================
Trunk net (top)                Shapes Moved piece                           Evidence in the reports
============================== ====== ===================================== ====================================
``ring_clk``                   5      M4 and M5 from 4.0 to 8.1 um east of  no report names it; iterations 1
                                      the port, instead of its M6 and M7    and 2 hold shorts and end-of-line
                                      hop to the first buffer               violations of signal nets with
                                                                            ``VDD`` and ``VSS`` 3 to 6 um away
``scan_clk``                   4      M4 from 0.2 to 6.4 um east of the     as ``ring_clk``
                                      port, with an M3 drop
``clknet_0_u_dealer.deal_clk`` 1      M3, 1.8 um                            iteration 1: short on M6 with
                                                                            ``net1897``; iteration 2: short on
                                                                            M5 with ``net1917``
============================== ====== ===================================== ====================================

Three causes were tested against this evidence:

* Cells too close to the trunk buffers' pins: no. Every moved piece in the
  partition is a mid-trunk jog from M4 through M3 to another M4 track, 0.9
  to 6.3 um from the nearest pin, and no violation was reported at a trunk
  pin.
* The trunk's own via stack at a pin window: no, for the same reason, and
  the top's moved pieces run between the port and its first buffer outside
  any pin window.
* Signal wires packed against the trunks: yes. The only violations that
  name a trunk are shorts with signal wires, and where a trunk left its
  track, a signal net holds that track in the routed database. A repair
  worker rips up every net in its violations, and the trunk is routed
  again with the same costs as any net, so it jogs through M3 where its
  track is taken. For five partition nets and two top nets no report names
  the trunk, so they were moved in iteration 0, whose violations the
  router does not report, or ripped up with all nets of a repair worker.

The fix follows the third cause. The top's trunk nets already have single
width and double spacing on M6 and M7 (Clocks in the implementation guide).
The partition's trunk nets now get the same rule on M4 and M5 before the
first trunk pass, so that signal wires keep a track away from them in the
detailed route. The rule applies to the trunk wires only, so the pins of the
partition keep their access. With it, the partition's detailed route (same
trunk passes, 8 threads) converged in fewer iterations and moved fewer
trunks:

============================== =========================== ===========================
Partition route                without the rule            with the rule
============================== =========================== ===========================
violations per iteration       9882, 1085, 697, 19, 4,     9962, 971, 587, 13, 0
                               4, 0
trunk shapes below M4          25 on 7 nets                16 on 4 nets
============================== =========================== ===========================

The rule does not stop a repair worker from ripping a trunk up, which is
what the repair stage after the last ECO is for.

Repair stage
------------

The repair took several trials, all on one pass of the partition unless
said otherwise.

============================================ =================================================
Trial                                        Result
============================================ =================================================
access points cleared before each session,   the alone route ended clean, but the route of the
on the released-trunk route without the      neighbourhood stayed at 74 violations (metal
spacing rule (25 shapes)                     spacing on M2 at trunk pins all over the die);
                                             the top's stayed at 13
access points left as they were              the router crashed writing its own
                                             (``drt::io::Writer::updateDbAccessPoints``)
access points kept (``-no_pin_access``), on  alone route clean; two iterations left 12
the route with the spacing rule (16 shapes)  violations (shorts of the repaired trunk and of
                                             signal nets with neighbours' lower-layer wires);
                                             with the 9 nets they name routed again, 0
                                             violations and 12 trunk shapes on 3 nets
the same on the ECO database                 the alone route stopped on DRT-0218 (guides not
                                             connected to pins of 5 nets), since the ECO's
                                             swapped cells have no stored access points
access points computed again with            no crash and 0 violations after the nets named
``pin_access`` before the obstructions, on   in 40 violations were routed again, but 52 trunk
the ECO database                             shapes on 4 nets, because the new access points
                                             moved the pin wires of other trunks
============================================ =================================================

A trial that keeps the access points of the routed database is the only one
that lowered the count, so the stage keeps them in every session, and runs
before the ECO in the partition, where the ECO only swaps flavours. At the
top the ECOs route their new cells, which gives them access points, so the
repair follows the last ECO there; that has not been run. A route that stops
on an error ends the pass, and the database before it goes on.

The stage as it is now in the flow then ran through ``make`` on the
stage-by-stage partition (below). Its first pass routed one trunk alone (no
violation left), found 12 violations, routed the 9 nets they name again and
ended with no violation and 12 trunk shapes on 3 nets, so the pass was kept::

  trunk repair: before pass 1, 4 trunk nets have 16 shapes on M2 M3 outside their pins' routing cells
  trunk repair: 9 nets named in the violations routed again
  trunk repair: after pass 1, 3 trunk nets have 12 shapes on M2 M3 outside their pins' routing cells, 0 routing violations

Its second pass was still running when the session's runs ended, so the
stage's result and the ECO, final and sign-off after it are not known.

Each pass repairs only trunks that have no pin on another's guides. In the
partition that was one of the four nets in each pass, and a pass took about
half an hour with other runs on the machine, about 10 minutes for each of
its three routes.

Fixed-wiring trial
------------------

The detailed router reads a net whose wire begins with a FIXED path as a
fixed net: it checks the other nets' rules against that net's shapes as for
any routed net, but never routes it again. The trial tests that on the
installed build with ``trials/fixed_trunks.tcl`` of commit ``86be6e4``,
which was not part of the flow (its code is now in
``flow/scripts/trunk_fixed.tcl``, see Fixed trunks in the top's flow
below). It reads a level's trunk-stage database, releases the trunks as the
flow's detailed route does (special wires off, global-route guides back from
``5_2_trunk.guides``, access points cleared, non-default rules kept), and
encodes each trunk's wire again as FIXED with the same paths, points, vias
and patches. It stops if the decoded wire or its shapes differ in any item
from the trunk stage's, and after the route it compares every trunk's shapes
with the trunk stage's again. Each level's route ran in a build folder of
its own at 6 threads, beside the release run at 8.

The script's own lines on the partition's trunk-stage database (the
stage-by-stage build, whose guides equal those that the flow's route read,
and whose stage figures equal the release run's)::

  trunk route: 134 trunk nets released with their guides
  fixed trunks: 134 trunk nets encoded as FIXED, same geometry (17614 points, 6132 vias, 1846 patches)
  fixed trunks: detailed route took 2659 s at 6 threads
  fixed trunks: after the route, 0 of 134 trunk nets differ from the trunk stage; wire types FIXED
  rule_check: ok    0 trunk shapes below M4 away from the pins, 10122 on M4-M5, 8806 pin access near a pin's global-routing cell

The router kept every trunk as it was, and the rule check passes on the
routed partition. The trunks are still in the router's reports: 5, 4 and 1
of the violations after iterations 1 to 3 are shorts that name a trunk, and
the router cleared them by moving the other net. The flow's later stages
then ran on the trial's route in the same folder (``make`` from the repair
stage, whose first pass found no trunk to route), and ``signoff run
signoff/vtx_part.toml --only routing,drc`` judged the final database and
its GDS::

  PASS  routing      6 of 6 items passed, 620 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  drc          3 of 3 items passed, 1584 s
          note: the deck ran on 36 of the die's 156 windows; --seed draws others

The corner spacing that the special-wire hold of the run record "Clock
trunks below their layers" missed is judged by these two checks, and both
pass. The trial's partition was then carried through ``make part-handoff
part-gds`` in its folder, and the whole rule check and a whole sign-off run
passed on it::

  rule_check: ok    0 trunk shapes below M4 away from the pins, 10122 on M4-M5, 8806 pin access near a pin's global-routing cell
  rule_check: PASS build/vtx_part/6_final.odb
  SIGNOFF PASS vtx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== =============================== ===============================
Partition                       flow's route (release run)      fixed trunks (trial)
=============================== =============================== ===============================
trunk shapes below M4           16 on 4 nets after the route,   0, at every stage to the final
                                12 on 3 after the repair        database
violations per iteration        9962, 971, 587, 13, 0           9830, 966, 600, 9, 0
detailed route time             31.6 minutes at 8 threads       43.5 minutes at 6 threads
wire length                     145,778 um                      145,767 um
routing and DRC checks          pass (whole sign-off run)       pass (``--only routing,drc``,
                                                                and a whole sign-off run)
rule check                      fails (trunk shapes)            passes
setup and hold, ECO report      +42.4 ps (SS), +4.25 ps (FF)    +42.5 ps (SS) and +4.2 ps (FF)
=============================== =============================== ===============================

At the top the trial ran first on the top's trunk-stage database that was
still on the machine from the released-trunk trial above (placed on
release 1.0's partition views). The same database routed with the trunks
released had left 10 shapes on 3 nets (violations 3363, 451, 172, 3, 0).
With the trunks fixed::

  trunk route: 111 trunk nets released with their guides
  fixed trunks: 111 trunk nets encoded as FIXED, same geometry (9667 points, 3158 vias, 1081 patches)
  fixed trunks: non-default rules of the trunks, kept: none 5 clock_trunk 106
  fixed trunks: detailed route took 751 s at 6 threads
  fixed trunks: after the route, 0 of 111 trunk nets differ from the trunk stage; wire types FIXED
  trunk count: 0 trunk shapes below M6 away from the pins, 3031 on M6-M7, 7080 pin access near a pin's global-routing cell

The violations per iteration were 3338, 445, 166, 2 and 0. The top's ECO
stage on that database then stopped in its incremental detailed route on
``[ERROR DRT-1231] Pin u_ring_core.core_rsq\[13\]$_SDFF_PN0_/SE does not
have access point``, after repair had inserted 1,045 functional and 1,244
shift-mode hold buffers. That database was placed on views older than the
partition's current ones, so its ECO is not the flow's, and the trial's
sign-off checks at the top were run on the release run's database instead.

On the release run's top trunk-stage database (copied as soon as the run
wrote it, with the run's partition views), the trial's lines were::

  trunk route: 104 trunk nets released with their guides
  fixed trunks: 104 trunk nets encoded as FIXED, same geometry (9984 points, 3274 vias, 1158 patches)
  fixed trunks: non-default rules of the trunks, kept: none 5 clock_trunk 99
  fixed trunks: detailed route took 853 s at 6 threads
  fixed trunks: after the route, 0 of 104 trunk nets differ from the trunk stage; wire types FIXED
  trunk count: 0 trunk shapes below M6 away from the pins, 3341 on M6-M7, 7141 pin access near a pin's global-routing cell

The five trunk nets without a rule are the ``scan_clk`` port's net and the
nets from the three clock port buffers and the ``scan_clk`` input buffer to
the clock multiplexers, which the tree stage leaves on the default rule.

The violations per iteration were 3154, 290, 176, 2 and 0; the flow's route
of the same database in the release run gave 3196, 292, 178, 2 and 0 and
left 4 trunk shapes below M6. The top's ECO stage then stopped in its
incremental detailed route on ``[ERROR DRT-1231] Pin
u_dealer.column\[3\].data_q\[21\]$_DFF_P_/D does not have access point``,
as the release run's own ECO did at the same pin (run record "Release 1.1
run"); the trial ran the ECO of commit c20b6cc, before the ECO stages ran
again in a new session after that error. The trial's sign-off checks were therefore run on a final database
made from the trial's route with the ECO and repair stages left out (the
route copied for the repair stage's database, then ``make`` for the final
stage and the GDS), so its hold figures are those before the ECO's hold
repair::

  trunk count: 0 trunk shapes below M6 away from the pins, 3341 on M6-M7, 7141 pin access near a pin's global-routing cell
  FAIL  routing      4 of 6 items passed, 360 s
          fail rules/Short/M6: 1 in .../routing/violations.txt: core_clock_root_clk and register_clock_delay0_clk at 7.056 141.968 um
          fail shorts: 1 shorts: core_clock_root_clk to register_clock_delay0_clk on M6 at 7.039 141.968 um
  PASS  drc          3 of 3 items passed, 2293 s
          note: the deck ran on 302 of the die's 1508 windows; --seed draws others

The short joins two trunk nets of the core clock, both fixed, 7 um from the
die's west edge, near the clock ports. No report of the router named it, and
its last iteration reported 0 violations, so the router does not report a
short between two fixed nets; with both fixed it could not have moved
either. In the flow's route of the same database, where the trunks are
released, ``register_clock_delay0_clk`` is one of the two nets whose
shapes leave M6 and M7 (0.205 um beyond a pin), the other being ``net2269``
(0.443 um), so the short is a likely reason why the released route moves
it; the flow's route was not read at that point. The fixed-wiring route
would need a trunk stage that leaves no short between trunks before it can
serve the top.

============================ ================================ ================================
Top                          flow's route (release run)       fixed trunks (trial)
============================ ================================ ================================
trunk shapes below M6        4 after the route, 2 after the   0 after the route and in the
                             repair, in the final database    final database
violations per iteration     3196, 292, 178, 2, 0             3154, 290, 176, 2, 0
detailed route time          10.6 minutes at 8 threads        14.2 minutes at 6 threads
routing check                passes (whole sign-off run)      fails: one M6 short between two
                                                              trunk nets
DRC check                    passes (302 of 1,508 windows)    passes (302 of 1,508 windows)
setup and hold, ECO report   before the ECO's route:          before the route that stopped:
                             setup +113.5 ps, hold +16.3 ps   setup +113.4 ps, hold +16.1 ps
                             (func) and +20.0 ps (shift)      (func) and +20.0 ps (shift)
============================ ================================ ================================

Closing pass at the top
-----------------------

The short that stopped the fixed-wiring route at the top comes from the
trunk stage itself. Each later pass of the stage routes a few trunks again
while the others are held as special wires, and the top's pass 7 (one trunk
routed) ended with it in its own report, ``trunk_7_drc.rpt`` of the release
1.1 run::

  violation type: Short
          srcs: net:core_clock_root_clk net:register_clock_delay0_clk
          bbox = (7.0060, 141.9520) - (7.1000, 141.9840) on Layer M6

The two nets meet at the cell ``register_clock_delay0`` (input and output),
and both ran an M6 segment along y = 141.952 to 141.984 um over it. The
stage does not stop on a pass's violations. With the trunks released, the
flow's detailed route repairs the short by moving one of the two nets,
which is how ``register_clock_delay0_clk`` came to leave its trunk layers in
the release run; with the trunks fixed, the router cannot move either and
does not report it. The partition's six passes ended with empty reports.

``trials/trunk_closing_pass.tcl`` of commit ``86be6e4`` (then not part of
the flow) adds one pass after
the stage: it releases every trunk with its wire and global-route guides,
sets every other signal net aside and closes the lower layers except within
the stage's margin of the trunks' pins, as the stage's passes do, and
routes all trunks together at 6 threads. It stops on any violation between
nets left by the route, or on any trunk shape below the trunk layers outside
its pins' routing cells. On the release run's top trunk-stage database, in
a build folder of its own::

  closing pass: 104 trunks, 0 of them with 0 shapes on M2 M3 M4 M5 outside their pins' routing cells
  trunk route: detailed route took 1111 s
  closing pass: 3 violations between a trunk and the closing obstructions only, not counted
  closing pass: 8 of 104 trunk nets routed differently: net2269 u_dealer.term_clk port_buffer_ring_clk_out clknet_3_1_0_core_clk_regs {clknet_0_u_dealer.column\[0\].data_clk} core_clock_root_clk gate_clock_column0_clk register_clock_delay0_clk
  closing pass: 0 violations left, 0 trunks with 0 shapes on M2 M3 M4 M5 outside their pins' routing cells

The route began with 9 violations (on M6 the short above and one spacing
violation, whose parties the report of that iteration does not give, the
rest on M2 and M5) and ended with 3, each between one trunk and the closing
obstructions, at the places of three that the stage's first pass left;
they go with the obstructions. The two nets of
the short now run apart: ``core_clock_root_clk`` ends its M6 segment at
x = 7.132 um and ``register_clock_delay0_clk`` runs on M6 at y = 142.208 um.
The first run of the script stopped on those 3 obstruction violations,
which it then counted apart; the second run, with the same figures, wrote
the database. It took 18.5 minutes.

``trials/fixed_trunks.tcl`` of the same commit then routed the top on the closing pass's
database, with the trunks fixed, at 6 threads::

  fixed trunks: 104 trunk nets encoded as FIXED, same geometry (9984 points, 3274 vias, 1158 patches)
  fixed trunks: detailed route took 789 s at 6 threads
  fixed trunks: after the route, 0 of 104 trunk nets differ from the trunk stage; wire types FIXED
  rule_check: ok    0 trunk shapes below M6 away from the pins, 3338 on M6-M7, 7144 pin access near a pin's global-routing cell

The violations per iteration were 3081, 294, 168, 2 and 0.

The flow's later top stages then ran on that route in the same folder
(``make top-gds`` at 6 threads, the stages before the route kept):

====================== ============================================================
Top stage              Result
====================== ============================================================
ECO                    first session stopped on DRT-1231 at the same pin as in the
                       release run (``u_dealer.column[3].data_q[21]`` D); second
                       session clean (3585, 268, 214, 5, 1, 1 and 0 violations);
                       2,315 new or resized cells; setup +113.0 ps, hold +16.1 ps
                       in its report (release run: +113.5 ps, +16.3 ps)
hold ECO at FF         54 new or resized cells, 107 nets routed again, clean in one
                       session (153, 7, 8 and 0 violations); hold +19.3 ps in its
                       report (release run: +18.3 ps)
trunk repair           no trunk leaves its pins' cells, so the pass routes nothing
final, GDS             0 trunk shapes below M6
====================== ============================================================

The trunk count was 0 after every stage, and the rule check passes on the
final database::

  rule_check: ok    0 trunk shapes below M6 away from the pins, 3338 on M6-M7, 7144 pin access near a pin's global-routing cell
  rule_check: PASS build/vtx_top/results/asap7/vtx_top/base/6_final.odb

A whole ``signoff run signoff/vtx_top.toml`` on the trial's final top (12
cores, its own output folder) passed 28 checks, routing and DRC among them::

  PASS  routing      6 of 6 items passed, 421 s
  PASS  drc          3 of 3 items passed, 1994 s
          note: the deck ran on 302 of the die's 1508 windows; --seed draws others
  SIGNOFF FAIL vtx_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Its setup slack was +78.7 ps and its hold slack +17.8 ps (release run:
+74.3 ps and +16.7 ps). The two failures come from the trial's folder, not
from its layout: the trial's folder held no sign-off run of the partition,
so the levels check read the latest run of ``vtx_part`` that it found,
which was the DRC-only run of the second DRC draw (``fail vtx_part:
.../seed2_part/report.json says PARTIAL``), and without the partition's
power the top's power read 6.6 mW against the recorded 452.1 mW (``fail
power_mw``). The release run's whole sign-off report of the same partition
(same GDS and RTL) was then put under the trial's ``build/signoff``, the
second draw's output folders were moved out of the folder beside the run's
own, and the top's whole run repeated at 7 cores::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2514 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vtx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

============================ ================================ ================================
Top                          flow's route (release run)       closing pass and fixed trunks
                                                              (trial)
============================ ================================ ================================
trunk shapes below M6        4 after the route, 2 after the   0 after every stage
                             repair, in the final database
route violations by          3196, 292, 178, 2, 0             3081, 294, 168, 2, 0
iteration
rule check                   fails (trunk shapes)             passes
whole sign-off run           SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30 checks (levels
                                                              and record included)
setup (SS), hold (FF)        +74.3 ps, +16.7 ps               +78.7 ps, +17.8 ps
============================ ================================ ================================

With the partition's fixed-wiring trial above (rule check and whole
sign-off run passing), the two changes together leave no trunk shape at
either level: a closing pass at the end of the trunk stage and the trunks'
wires encoded as FIXED for the detailed route. The trials ran on release
1.1's trunk-stage databases, in folders of their own. The top's flow now has
both, the closing pass in rounds with later passes, and its release 1.3 run
left 0 trunk shapes at the top (run record "Release 1.3 run"); the
partition's flow has neither.

Runs
----

The partition was built stage by stage with the flow of commit ce10a1d from
the global route of the stage-by-stage build, whose figures equal those of
release 1.0's run. A ``make signoff`` of ce10a1d from a clean clone
reproduced every figure of that build up to the ECO (the same trunk counts
after each pass, the same route iterations) and was stopped in the trunk
repair, whose route of the neighbourhood had taken more than 20 minutes for
its third iteration at 12 violations. The stage-by-stage partition was then
carried to the final stage with the repair left out (the ECO's database
copied for it), and a whole ``signoff run signoff/vtx_part.toml`` passed on
it::

  trunk route: after pass 1, 9 trunk nets have 33 shapes on M2 M3 outside their pins' routing cells
  trunk route: after pass 6, 0 trunk nets have 0 shapes on M2 M3 outside their pins' routing cells
  trunk count: 16 trunk shapes below M4 away from the pins, 10081 on M4-M5, 8834 pin access near a pin's global-routing cell
  SIGNOFF PASS vtx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== =============================== ===============================
Partition                       release 1.0 (d3ff684)           trunk stage and spacing rule
                                                                (ce10a1d, stage by stage)
=============================== =============================== ===============================
trunk shapes below M4, final    407                             16 on 4 nets
trunk passes                    none                            6, leaving 33, 15, 12, 6, 3 and
                                                                0 shapes; 28 minutes of routing
route violations by iteration   9907, 1254, 852, 19, 4, 4, 0    9962, 971, 587, 13, 0
detailed route time             28.7 minutes                    35.3 minutes, with other runs on
                                                                the machine
setup (SS) and hold (FF)        +37.1 ps, +4.3 ps               +42.4 ps, +4.2 ps
routing violations, judged DRC  0, 0                            0, 0
trunk wire length               5,382.9 um (75.1 on M2, 218.3   5,389.4 um (26.4 on M2, 82.6
                                on M3)                          on M3)
whole sign-off run              SIGNOFF PASS                    SIGNOFF PASS
=============================== =============================== ===============================

The ECO stages moved no trunk in release 1.0: the rule check reads 407
(partition) and 372 (top) on the routed, ECO and final databases alike. The
top has not been run through the current flow. Its released-trunk trial
left 10 shapes on 3 nets after the detailed route.

The release run of the current flow (run record "Release 1.1 run") then
repeated the partition's stages, repair pass included, and carried the top
through its trunk stage, route, ECOs and one repair pass, which took the
top from 4 trunk shapes to 2; both levels passed their whole sign-off runs.
Not run on the current flow: the repair past its first pass at either
level.
