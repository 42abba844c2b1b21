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

The results after the fix are in the run table.
