Release 1.1 run
===============

The release run of release 1.1 is ``make signoff`` on a clean clone of the
flow with an empty ``build/`` folder, every stage on 8 threads, with the
trunk repair capped at one pass a level (Routing and views in the
implementation guide). It did not finish: the partition passed its whole
sign-off run, and the top stopped twice, in its clock tree stage and in its
first ECO stage. The first stop was fixed at its cause and the run went on
in the same clone; the second was not fixed, so release 1.1 is not made and
release 1.0 stays the release of record.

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

Third part: commits f385261 and eaf448e
---------------------------------------

The ECO's route was given a retry in the same session: on DRT-1231 it
destroys the wires of the nets on the named pins and routes again (the
first version looked the instance up without the escapes of its name, and
stopped there). ``make -j2 signoff`` ran again in the same clone from 18:00.
The second route of the session stopped on no error, but stayed at 225
violations (172 shorts, 33 end-of-line keep-outs, 11 metal spacing and 9 others) from
its fifth iteration to its 64th, and the stage went on with them::

  eco: route attempt 1 stopped on DRT-1231 at u_dealer.column\[3\].data_q\[21\]$_DFF_P_/D, net net1721 routed again
  [INFO DRT-0199]   Number of violations = 225.

The run was stopped in the next stage. The pin's cell is a flip-flop that
the ECO does not move, and in the routed database its D pin has a preferred
access point, so the router lost or could not use that access point in the
ECO's session; the cause was not found in this run. The retry is taken
out again (commit 9b4894b), and the ECO route now stops the stage on any
violation that it leaves: its count reads 225 on that route's report and 0
on release 1.0's.

Not run: the top's hold ECO, trunk repair, final stage, GDS and sign-off,
the project's own checks on the top and in flat timing, ``make handoff``,
``make check-views``, ``make port-slack`` and the top's ``signoff run
--release``.
