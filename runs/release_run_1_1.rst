Release 1.1 run
===============

The release run of release 1.1 is ``make signoff`` on a clean clone of the
flow with an empty ``build/`` folder, every stage on 8 threads, with the
trunk repair capped at one pass a level (Routing and views in the
implementation guide). It ran from 14:22 to 20:28 in five parts in the same
clone (about 5 hours 15 minutes of make time), because the top stopped four
times: once in its clock tree stage and three times in its first ECO stage.
No fix changes an input of the partition, so make kept the partition's
stages, and each part ran the partition's sign-off again on them with the
same verdict and figures. Both levels then passed their whole sign-off
runs.

First part: commit 1b670a7
--------------------------

From 14:22 to 16:18 (1 hour 56 minutes). It built the partition from the RTL
to GDS and its views in 1 hour 43 minutes, and its whole sign-off run passed::

  trunk route: after pass 6, 0 trunk nets have 0 shapes on M2 M3 outside their pins' routing cells
  trunk count: 16 trunk shapes below M4 away from the pins, 10081 on M4-M5, 8834 pin access near a pin's global-routing cell
  trunk repair: after pass 1, 3 trunk nets have 12 shapes on M2 M3 outside their pins' routing cells, 0 routing violations
  SIGNOFF PASS vtx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  rule_check: FAIL  12 trunk shapes below M4 away from the pins, 10093 on M4-M5, 8822 pin access near a pin's global-routing cell

Every partition stage repeated the stage-by-stage build of the run record
"Clock trunk stage and repair": the same trunk passes (26 minutes), the same
route (9962, 971, 587, 13 and 0 violations, 31.6 minutes), and the same
repair pass (one trunk routed alone, 12 violations found, 9 nets routed
again, 0 violations, 34 minutes). ``signoff run --release`` on the same
partition then passed as well::

  SIGNOFF PASS vtx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================== ==========================
Partition (release run)    Figure
========================== ==========================
setup, SS                  +42.4 ps
hold, FF                   +4.2 ps
clock slew                 29.1 ps
static drop                0.49%
power, workload            55.7 mW
judged DRC                 0 (36 of 156 windows)
trunk shapes below M4      12 (release 1.0: 407)
========================== ==========================

The top's clock tree stage then stopped on its own slew guard::

  clock tree: 6 clock pins over 50 ps of slew with M4 clock wires
  Error: top_cts.tcl, 432 clock tree: 6 clock pins over 50 ps of slew, first u_collector.merge_data[1][63]$_DFF_P_/CLK

The six pins are the sinks of one leaf net, ``clknet_leaf_84_core_clk_regs``,
51.0 to 54.0 ps on the M4 wire model. The tree stage had split that leaf
net, whose registers spread from 216 to 351 um along the spine, into three
groups and kept the group from 327.5 to 351.1 um on the original leaf
buffer, which the tree builder had placed at 302.4 um for all of its sinks,
so the kept group hung on 25 to 49 um of wire. The partition's new views had
moved the top's placement slightly; release 1.0's tree had no such leaf.
The fix (commit c20b6cc) moves each kept leaf buffer to its group's centre,
as the split's new buffers already are. Run on the same placed top in a
scratch folder, the stage then reported::

  clock tree: 22 leaf nets split with 33 leaf buffers, 22 kept leaf buffers moved to their group
  clock tree: 0 clock pins over 50 ps of slew with M4 clock wires

Second part: commit c20b6cc
---------------------------

The fix changes only the top's clock tree script, no input of the
partition, so ``make signoff`` ran again in the same clone from 16:30, and
make kept the partition's stages (its sign-off run repeated the same verdict
and figures). The top then ran from synthesis to its first ECO stage:

====================== ============================================================
Top stage              Result
====================== ============================================================
clock tree             0 clock pins over 50 ps on the M4 model, 426 hold violations
                       before repair
trunk stage            8 passes, leaving 133, 77, 53, 47, 37, 18, 15 and 0 trunk
                       shapes; 27 minutes
detailed route         3196, 292, 178, 2 and 0 violations, 10.6 minutes; 4 trunk
                       shapes below M6 (``register_clock_delay0_clk`` and
                       ``net2269``)
ECO, before its route  setup +113.5 ps; functional hold +0.5 ps before and +16.3 ps
                       after repair; shift-mode hold -82.0 ps before and +20.0 ps
                       after repair; 2,309 new or resized cells, 3,903 nets to
                       route again
ECO route              stopped in its third iteration (3629, 281 violations) on
                       ``[ERROR DRT-1231] Pin u_dealer.column\[3\].data_q\[21\]$_DFF_P_/D
                       does not have access point``
====================== ============================================================

Third and fourth parts: commits f385261 and eaf448e
---------------------------------------------------

The ECO's route was given a retry in the same session: on DRT-1231 it
destroys the wires of the nets on the named pins and routes again (the
first version looked the instance up without the escapes of its name, and
stopped there). ``make -j2 signoff`` ran again in the same clone from 18:00.
The second route of the session stopped on no error, but stayed at 225
violations (172 shorts, 33 end-of-line keep-outs, 11 metal spacing and 9 others) from
its fifth iteration to its 64th, and the stage went on with them::

  eco: route attempt 1 stopped on DRT-1231 at u_dealer.column\[3\].data_q\[21\]$_DFF_P_/D, net net1721 routed again
  [INFO DRT-0199]   Number of violations = 225.

The fourth part was stopped in the next stage. The pin's cell is a flip-flop that
the ECO does not move, and in the routed database its D pin has a preferred
access point, so the router lost or could not use that access point in the
ECO's session; the cause was not found in this run. The in-session retry
was taken out again (commit 9b4894b), and the ECO route now stops the stage
on any violation that it leaves: its count reads 225 on that route's report
and 0 on release 1.0's.

A probe in a scratch folder then ran the ECO stage in a new session on the
release run's routed top, with the wire of ``net1721`` (the net on that D
pin) destroyed along with the ECO's own nets. Its route ended clean
(3632, 288, 212, 4 and 0 violations), past the iteration where the first
session had stopped.

Fifth part: commit 621fed9
--------------------------

Each top ECO stage now runs again in a new session when its route stops on
DRT-1231: the stopped session names the nets on the pins in the stage's
``_access_nets.txt``, and the next session routes them again with the ECO's
own nets, at most three sessions a stage. The ECO stages also depend on the
script that holds the route, so make ran both of them again when
``make -j2 signoff`` resumed in the same clone from 19:01 (the partition's
sign-off ran beside the top's stages)::

  eco: DRT-1231 at u_dealer.column\[3\].data_q\[21\]$_DFF_P_/D, net net1721 named in .../5_3_eco_access_nets.txt
  eco: net1721 routed again, since an earlier session stopped on DRT-1231 at one of its pins
  eco: the route left no violation

====================== ============================================================
Top stage              Result
====================== ============================================================
ECO                    first session stopped on DRT-1231 at the same pin; second
                       session clean (3632, 288, 212, 4 and 0 violations)
hold ECO at FF         48 new or resized cells, 94 nets routed again, clean in one
                       session (123, 6, 7 and 0 violations); hold +18.3 ps in its
                       report
trunk repair           one pass: one trunk routed alone, 4 violations found, 3 nets
                       routed again, 0 violations; 4 trunk shapes on 2 nets to 2
                       on 1 net, kept; ``register_clock_delay0_clk`` is left,
                       0.205 um beyond a pin
final, GDS             2 trunk shapes below M6 in the final database
====================== ============================================================

The top's whole sign-off run and the project's own checks::

  SIGNOFF PASS vtx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  flat timing: PASS
  rule_check: FAIL  2 trunk shapes below M6 away from the pins, 3330 on M6-M7, 7147 pin access near a pin's global-routing cell
  rule_check: FAIL  12 trunk shapes below M4 away from the pins, 10093 on M4-M5, 8822 pin access near a pin's global-routing cell
  reset four-state: PASS
  scan scramble: PASS
  make signoff rc=2

The scan flush passed with 4 of 4 and 5 of 5 chains, and both floorplan
checks passed. ``make signoff`` ends with an error because the rule check
fails.

======================== ==========================================
Top (release run)        Figure
======================== ==========================================
setup, SS                +74.3 ps
hold, FF                 +16.7 ps (func), +18.6 ps (shift)
port skew                28.2 ps (``scan_clk``, SS); 18.0 ps
                         (``clk``, SS)
clock slew, TT           25.0 ps
static drop              1.86% (VDD), 1.57% (VSS)
power, workload          452.1 mW
judged DRC               0 (302 of 1,508 windows)
mutants                  30 of 30; control 18 of 20 (17 of 20 by
                         the design's own bench)
trunk shapes below M6    2 on 1 net (release 1.0: 372)
flat timing              setup +42.4 ps (SS); hold +4.8 ps (FF,
                         both modes), +14.8 ps (SS)
======================== ==========================================

After the run, in the same clone: ``make handoff`` (1 minute),
``make check-views`` (layout and timing at SS, TT and FF pass; view minus
routed top: setup +0.1 to +1.5 ps, hold -1.5 to +0.1 ps), ``make
check-views-plant`` (all eight plants caught), ``make port-slack``, and
``signoff run --release`` on each level with its own output folder::

  SIGNOFF PASS vtx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS vtx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The FF timing view's maximum clock tree path on ``clk`` read 197.0 ps,
below its minimum of 270.2 ps, while the SS and TT views read 417.6 to
538.8 ps and 322.6 to 402.1 ps. No check read that attribute then; the
next section gives its cause and the views that replace these.

Second draw of the DRC windows
------------------------------

The sign-off DRC runs its deck on a sample of windows of the die. On the
release run's final databases, ``signoff run ... --only drc --seed 2``, each
level with its own output folder at 4 cores, drew as many windows again::

  PASS  drc          3 of 3 items passed, 319 s
          note: the deck ran on 36 of the die's 156 windows; --seed draws others
          note: 17378 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 3007 s
          note: the deck ran on 302 of the die's 1508 windows; --seed draws others
          note: 340614 markers lie in 17 rules that stock blocks break too, and are not judged

The first line pair is the partition's, the second the top's. The stock
rules' marker counts differ from the first draw's (18,453 and 352,879), so
the windows are at least in part other ones; the report does not list
them, and how far the two draws overlap was not measured. Neither draw
holds a judged violation.

Timing views rewritten
----------------------

In a scratch session on the release run's final top database at FF, with
the views' constraints and no derating, ``report_clock_latency -clock clk``
gives a minimum of 182.3 ps at ``part[2].u_part/clk`` and a maximum of
328.0 ps at a top flip-flop. With ``-include_internal_latency`` it gives::

  270.20         network latency u_collector.taken_data[0][184]$_DFF_P_/CLK
          196.98 network latency part[0].u_part/clk
    0.00  132.06 internal clock latency
  ---------------
  270.20  329.04 latency

The view's max_clock_tree_path is the 196.98 ps line alone:
``write_timing_model`` picks the latest clock pin with the partition's
internal latency (its view's own clock tree path) counted in, but writes the
network latency without it. The same happens at SS on the minimum of
``clk``'s falling edge, where a partition's clock pin is the earliest
(286.0 ps written, 441.8 ps with the internal latency). Where a top
flip-flop is the earliest or the latest, the written value is right.

The view script now rewrites each clock tree path with the clock latency
report's totals (commit 838630a). In the same clone, ``make handoff``
wrote the three corners' views again (the other views and the partition's
are unchanged), and the view check gained a check of the clock tree paths
against the routed top's arrivals at every register's and partition's
clock pin, the partition view's tree added at a partition. Its lines at
FF::

  check_views: note  clock tree path clk rise in vtx_top_FF.lib: routed 270.2 to 329.0 ps, view 270.2 to 329.0 ps
  check_views: note  clock tree path clk fall in vtx_top_FF.lib: routed 285.3 to 353.4 ps, view 285.3 to 353.4 ps
  check_views: note  clock tree path ring_clk rise in vtx_top_FF.lib: routed 269.0 to 299.2 ps, view 269.0 to 299.2 ps
  check_views: note  clock tree path ring_clk fall in vtx_top_FF.lib: routed 273.1 to 309.0 ps, view 273.1 to 309.0 ps
  check_views: ok    0 clock tree paths of vtx_top_FF.lib more than 0.5 ps from the routed top's

======================== ================== ================== ==================
View, ``clk``, rise      SS                 TT                 FF
======================== ================== ================== ==================
first views              417.6 to 538.8 ps  322.6 to 402.1 ps  270.2 to 197.0 ps
rewritten views          417.6 to 538.8 ps  322.6 to 402.1 ps  270.2 to 329.0 ps
routed top               417.6 to 538.8 ps  322.6 to 402.1 ps  270.2 to 329.0 ps
======================== ================== ================== ==================

The falling edge of ``clk`` reads 441.8 to 554.8 ps (SS; first view 286.0
to 554.8), 340.9 to 423.7 ps (TT) and 285.3 to 353.4 ps (FF; first view
285.3 to 216.3); ``ring_clk`` has no partition pin, and its paths did not
change. The new check, run in a scratch folder on the first late views,
failed at SS (1 path) and FF (2 paths) and passed at TT; ``make
check-views`` passes the rewritten views at SS, TT and FF, with the port figures unchanged (setup +0.1 to +1.5 ps, hold -1.5
to +0.1 ps). ``make check-views-plant`` plants the maximum clock tree path
of ``clk`` 40 ps short as a ninth fault and catches all nine::

  check_views: plant tree adds 1 failing clock tree paths {clk rise max view 498.8 ps, routed 538.8 ps}
  check_views: plant tree caught
