Clock trunks below their layers
===============================

The first routed partition and top failed the trunk rule of
``scripts/rule_check.sh``: trunk nets, which drive only tree cells, had
wires on layers below M4 (partition) and M6 (top) far from their pins.

::

  rule_check: FAIL  495 trunk shapes below M4 away from the pins
  rule_check: FAIL build/rules/old_part_final.odb (495 violations)

Cause
-----

The global router is given the trunk layers for non-leaf clock nets
(``set_routing_layers -clock``). The partition's trunk net
``clknet_3_4_0_clk_regs`` still had 43 um of M3 guides after the global
route stage, which the detailed router followed. Three sessions on the
same clocked database separated the causes:

=================================================== ===================
Global route of the clocked partition               M3 guides on the net
=================================================== ===================
one route                                           9 um, at its pins
two routes in one session                           9 um
``pin_access``, then one route (as in the stage)    43 um
=================================================== ===================

A first fix that ended the stage with a route from scratch after repair,
on the guess that the incremental reroute was at fault, left 442 trunk
shapes below M4. The cause is ``pin_access`` ahead of the route.

At the top a second cause showed. The router counts a net as a leaf when it
reaches a register clock pin by Liberty, and a partition's clock pin and a
clock gate's clock pin both count. The column nets of the partition and
gate H-trees drove such pins directly, so they were routed as leaves on M4
and M5 across the spine.

Fix
---

* Both levels route globally without ``pin_access``, and end the stage
  with a route from scratch after repair.
* At the top, each partition clock pin and each clock gate on the gate
  H-tree is driven by a buffer of its own beside the pin, so that the column
  nets drive buffers only.
* The rule check counts as pin access a lower-layer shape inside the
  global-routing cells that hold one of the net's pins, or the ring of cells
  around them (0.57 um cells on both levels), and counts nets that drive
  registers, macros, clock gates or partition clock pins as leaves.

Result
------

The guides are now right: after the stage, the trunk nets' guides below M4
lie at their pins only (``clknet_6_21_0_clk_regs``: 12 um each of M1 to M3
guides at its pins, 50 um of M4 and 70 um of M5). The detailed router still
leaves them on some nets, so the routed partition keeps 380 trunk shapes
below M4 outside the pins' routing cells, the farthest 19.6 um from a pin:

::

  rule_check: FAIL  380 trunk shapes below M4 away from the pins, 7552 on M4-M5
  rule_check: note  lower layers reach 19.577 um beyond a pin on clknet_6_21_0_clk_regs

=============================== ============ ================
Partition run                   guides       trunk shapes
                                             below M4
=============================== ============ ================
``pin_access``, incremental     43 um of M3  495
``pin_access``, full re-route   43 um of M3  442
no ``pin_access``, full routes  at pins      380
=============================== ============ ================

The detailed router takes no layer range for a single net. Routing the
trunk nets first on M4 and M5 alone and holding them fixed is the next
step; it was not tried in this pass.

Trunks routed first
-------------------

The trunk nets were then routed first. A session of its own set every
other signal net aside (special, its guides saved and cleared), ran the
detailed router on the trunk nets alone, copied their routes into special
wires and restored the other nets, so that the detailed route could run
around the held trunks. On the partition of the 52% outline the trunk pass
ended clean (137, 5, then 0 violations), but the trunks kept lower-layer
runs, more of them though shorter than before::

  rule_check: FAIL  650 trunk shapes below M4 away from the pins, 7884 on M4-M5
  rule_check: note  lower layers reach 9.096 um beyond a pin on delaynet_4_clk

Alone on the die, the router still leaves the guides. On the first pass's
globally routed partition, ``clknet_1_0__leaf_clk`` has its vertical guide on
M5 at x = 41.0 to 41.6 um (y = 60.4 to 82.7 um), and the trunk pass routed
it on M3 at x = 44.1 um from y = 64.7 to 83.0 um. Its M3 guides are 2.9 um
in all, each at a pin, so the global route is not the cause.

A third pass limited the trunk route to M4 and M5 (``set_routing_layers
-signal M4-M5``). The router then could not reach the buffers' M1 pins::

  [ERROR DRT-0255] Maze Route cannot find path of net clknet_6_40_0_clk_regs in worker of routeBox ...

The detailed route around the held trunks ended clean, then stopped with a
segmentation fault in ``drt::io::Writer::updateDbAccessPoints`` while it
wrote its access points over those of the trunk pass, so no routed database
came of it. The trunk-first stage was taken out of the flow again, since it
did not bring the trunks onto their layers, and the partition was routed as
before.

=========================================== ============== =================
Attempt                                     Trunk shapes   Result
                                            below M4
=========================================== ============== =================
guides at the pins only (first pass)        380            routed
trunks alone first, held as special wires   650            trunk pass only,
                                                           full route crashed
trunks alone on M4 and M5                   not routed     DRT-0255
=========================================== ============== =================

These three attempts left the rule open. Their common cause is the detailed
router, which takes lower layers off the guides for trunk nets even with no
other net on the die, and which has no layer range for single nets.

Lower layers closed around the trunk pins
-----------------------------------------

A fourth attempt took the choice from the router (commit e26c59a, taken out
again in 457a0b1). A trunk stage routed the trunk nets alone as before, but
first obstructed every layer between the lowest signal layer and the trunk
layers (M2 and M3 in the partition, M2 to M5 at the top) over the whole die,
except in a window around each trunk pin. The window was the pin's box grown
by 0.1 um in the partition and 0.5 um at the top, where the via stack to M6
needs room between the M5 straps, and it stopped short of the midline to any
other pin of the same net. The trunks were then held as special wires, the
obstructions removed, and the detailed route ran around them. Two faults of
the second attempt were found on the way:

* The router drops the wires of special nets when it writes its result, so
  a trunk held as special wires came out of the detailed route with no
  routed wire (the rule check read "0 of 134 trunk nets routed"). The held
  trunks' wires were taken off their nets before the route and put back
  afterwards.
* The crash in ``updateDbAccessPoints`` came from the access points that
  the trunk pass left in the database. With them cleared before the next
  routing session, that session ran to the end.

With all trunk windows open at once the router still jogged from M4 to M3
and back inside the windows of other trunks (300 shapes in the partition
with windows of the rule's own cells). Each later pass therefore routed
again only the trunks that still left their pins' routing cells, opening
only their own windows, picked so that none had a pin on another's guides,
until none left its cells.

=========== ================================ ================================
Pass        Partition: nets routed, then     Top: nets routed, then nets
            nets and shapes still outside    and shapes still outside
=========== ================================ ================================
1           134, then 7 nets, 28 shapes      111, then 22 nets, 112 shapes
2           3, then 4 nets, 19 shapes        8, then 15 nets, 55 shapes
3           1, then 3 nets, 9 shapes         5, then 10 nets, 33 shapes
4           1, then 2 nets, 6 shapes         2, then 8 nets, 24 shapes
5           1, then 1 net, 3 shapes          4, then 7 nets, 19 shapes
6           1, then none                     3, then 7 nets, 19 shapes
7                                            3, then 4 nets, 16 shapes
8                                            2, then 2 nets, 13 shapes
9                                            1, then 1 net, 8 shapes
10                                           1, then none
=========== ================================ ================================

The top's passes 1 to 6 ran with windows that did not yet stop at the
midline to the net's other pins, and passes 5 and 6 routed the same three
trunks without progress, each hopping on M3 between two of its own pins
about 1 um apart. The first pass took 13.5 minutes of detailed routing in
the partition and about 5 at the top, each later pass one to two minutes.
The detailed route around the held trunks then ended with no violation in
12 minutes in the partition (29 before) and in 5 at the top, and both routed
databases passed the whole rule check::

  rule_check: ok    0 trunk shapes below M4 away from the pins, 9709 on M4-M5, 8852 pin access near a pin's global-routing cell
  rule_check: PASS build/vtx_part/6_final.odb
  rule_check: ok    0 trunk shapes below M6 away from the pins, 3031 on M6-M7, 7080 pin access near a pin's global-routing cell
  rule_check: PASS build/vtx_top/results/asap7/vtx_top/base/5_2_route.odb

The databases were not clean in other ways, so the stage was taken out of
the flow again:

* The router reported no violation, but it did not keep corner spacing to
  the held trunks. The partition's whole sign-off run (stage by stage, on
  the database above) failed its routing and DRC checks on exactly that::

    fail rules/Corner_Spacing/M2: 4 ... _08787_ and clknet_3_3_0_clk_regs at 65.657 43.371 um ...
    fail rules/Corner_Spacing/M3: 19 ... _00373_ and clknet_6_25_0_clk_regs at 57.267 39.067 um ...
    fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF FAIL vtx_part (not signed off): 27 passed; failed: routing, drc

  Setup (+40.4 ps) and hold (+4.1 ps) held in the flow's own report.
* A later routing session on such a database stopped with DRT-1231 on the
  pin of a net that it had not touched, with or without the access points
  cleared: the top's ECO route (``u_collector.merge_data[0][18]$_DFF_P_/SI``,
  with the trunks held there too) and a repair route of the partition
  (``u_solver.pmin_delay.stage[1][4]$_DFF_P_/SE``).

Two trials then released the trunks as ordinary routed nets after the
passes, so that the router checks every rule against them, and routed the
partition around them. The first released them without their global-route
guides, which the hold had cleared. It was left with 79 violations after six
iterations and 44 minutes and was stopped in its seventh. The second gave
them their guides back first. It routed like the flow's own route
(violations 9882, 1085, 697, 19, 4, 4, 0, in 33 minutes against 29), the
sign-off routing check passed on the result, and the rule check found 25
trunk shapes below M4 on 7 nets, which the router had moved while it
repaired around them::

  rule_check: FAIL  25 trunk shapes below M4 away from the pins, 9671 on M4-M5, 8854 pin access near a pin's global-routing cell
  rule_check: note  lower layers reach 6.251 um beyond a pin on clknet_0_u_store.entry\[7\].u_gate.gated_clk
  PASS  routing      6 of 6 items passed, 188 s

The same at the top, on the top's passes above, routed clean in 10 minutes
(violations 3363, 451, 172, 3, 0), passed the sign-off routing check, and
left 10 trunk shapes below M6 on 3 nets::

  rule_check: FAIL  10 trunk shapes below M6 away from the pins, 3001 on M6-M7, 7060 pin access near a pin's global-routing cell
  rule_check: note  lower layers reach 5.253 um beyond a pin on scan_clk
  PASS  routing      6 of 6 items passed, 151 s

Neither route was carried on through the ECO, fill and final stages.

=========================================== ============== =================
Attempt                                     Trunk shapes   Result
                                            below the
                                            trunk layers
=========================================== ============== =================
guides at the pins only (in the flow)       407 (part),    routed clean
                                            372 (top)
trunks alone first, held as special wires   650 (part)     full route crashed
trunks alone on M4 and M5                   not routed     DRT-0255
lower layers closed, passes, held trunks    0 (part),      corner spacing
                                            0 (top)        missed; later
                                                           routes DRT-1231
passes, then trunks released with guides    25 (part),     routed clean,
                                            10 (top)       not carried on
=========================================== ============== =================

These runs started from the global route of the stage-by-stage build, whose
figures equal those of the clean run of d3ff684. The rule stays open at
both levels with the flow's figures, 407 and 372. The passes bring every
trunk onto its layers, and routed as ordinary nets with their guides the
trunks keep all but 25 shapes there in the partition and 10 at the top.
What is left is to carry that route through the flow at both levels, and to
route again the few trunks that the repair moves.
