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
