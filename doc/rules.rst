Manufacturability rules
=======================

Three rules of the product apply to both levels of the block: clock trunks
stay on their own layers, cells with many signal pins are padded, and one
track in four on M6 and M7 is kept free for chip wiring that crosses the
block. The implementation plan gives the reasons (Manufacturability rules).
Two scripts carry the rules. ``flow/scripts/rules.tcl`` applies them to a
database in an OpenROAD session, and ``scripts/rule_check.sh`` checks a
routed or placed database against them. Both come with the hand-off folder
at the same paths as in the repository, together with
``flow/scripts/wire_shapes.tcl``, which the check sources to decode routed
wires.

Applying the rules
------------------

``rules.tcl`` is sourced, not run. It works on the block of the current
session, which must already hold its rows and its routing track grid, and it
reads three Tcl variables that you set first:

========================= ============ ====================================
Variable                  Block value  Meaning
========================= ============ ====================================
``clock_trunk_layers``    ``M6-M7``    layer range of non-leaf clock nets
                          (``M4-M5``
                          partition)
``padded_pin_count``      ``5``        signal pins that make a master padded
``reserved_track_layers`` ``M6 M7``    layers with reserved tracks (empty
                          (none in the  for the partition)
                          partition)
========================= ============ ====================================

For example, to apply the top's rules to a database of your own::

  read_db my_block.odb
  set clock_trunk_layers M6-M7
  set padded_pin_count 5
  set reserved_track_layers {M6 M7}
  source flow/scripts/rules.tcl

The script does three things and prints one ``rules:`` line for each:

* It calls ``set_routing_layers -clock`` with the trunk range. The global
  router and the clock tree builder then keep non-leaf clock nets on those
  layers. The detailed router does not hold to that range on every net. The
  block's own flow therefore routes the trunks alone first, with the lower
  layers obstructed away from their pins (Routing and views in the
  implementation guide). At the top, the detailed route then holds them as
  fixed wiring, and no trunk shape is left below M6. The partition's
  detailed route releases them, and the router still moves a few: 12 trunk
  shapes stay below M4 in release 1.3 (run record "Release 1.3 run"). The
  block does not meet the trunk rule yet (run record "Clock trunk stage and
  repair").
* It counts the pins of every core master in every library that the session
  has read, leaving out pins of signal type POWER and GROUND, and calls
  ``set_placement_padding -left 1 -right 1`` on every master with at least
  ``padded_pin_count`` of them. Clock and scan pins count as signal pins, so
  scan flip-flops are padded. Padding is one site on each side.
* For each reserved layer it takes the block's track grid and creates a
  routing blockage of the layer's minimum width centred on every fourth
  track, starting with the first track of the grid, over the whole die in
  the layer's direction. The three tracks between two reserved tracks stay
  free for the block.

Note that the script leaves a layer alone if it already holds any routing
blockage, on the assumption that the reserved tracks are in place. A
blockage of another kind on M6 or M7 made before the script runs will
therefore stop the reservation on that layer. The flow's stage sessions
source the script after loading each database, so that the clock layers and
the padding are in force in every session that places or routes.

Checking the rules
------------------

Run the check from any directory::

  scripts/rule_check.sh [--plant] [--placed] vtx_part|vtx_top [database]

Without a database it takes the level's routed database from the build
folder. It needs ``openroad`` on the path, works from the folder above
``scripts``, and writes its logs to ``build/rules`` there. Each finding is a
``rule_check: ok``, ``rule_check: FAIL`` or ``rule_check: note`` line, and
the last line is ``rule_check: PASS`` followed by the database, or
``rule_check: FAIL`` with the number of violations. The exit status is 0
only after a PASS, so a crash or a missing verdict fails.

==================== ========================================================
Option               Effect
==================== ========================================================
``--placed``         leaves the trunk check out, for a database without
                     routing
``--plant``          writes copies of the database under ``build/rules``,
                     each with one planted violation (a 2 um trunk wire
                     on M3 or M2, a signal wire on M6 on a reserved track,
                     two padded cells slid together), and passes only if
                     each copy has exactly one violation more than the
                     database
==================== ========================================================

The check reads only a block named ``vtx_part`` or ``vtx_top``, and it must
match the level you name. The figures that it checks against are set at the
head of ``scripts/rule_check.tcl`` and are not read from the flow:

=========================== ========================================= ===========
Setting                     vtx_part                                  vtx_top
=========================== ========================================= ===========
trunk layers                M4 to M5                                  M6 to M7
clock ports traced          ``clk``                                   ``clk``,
                                                                      ``ring_clk``,
                                                                      ``scan_clk``
padded pin count            5                                         5
padding                     one site (the first row's site width)     one site
reserved tracks             none; no shape and no routing blockage    every fourth
                            may lie above M5                          track of the
                                                                      M6 and M7
                                                                      grids
=========================== ========================================= ===========

Every input port whose net has signal type CLOCK is traced as well. Layer
names are those of the ASAP7 technology LEF (M1 to M9).

Trunk and leaf nets
~~~~~~~~~~~~~~~~~~~

The check traces the clock network from the clock ports. A cell passes the
clock on when it has one input and one output, such as a buffer, an
inverter or a repair buffer on a port net, or when its output net has
signal type CLOCK or drives a clock pin directly, as the clock gates and the
AND-OR clock multiplexers do. A clock gate (a master whose name begins with
``ICG``) is a sink of the tree above it and the root of the tree below it.

A clock net is a leaf net when it drives at least one sink: a register
clock pin, a macro (the partition's clock pin at the top, an SRAM bank in
the partition) or a clock gate. Every other clock net that drives tree
cells is a trunk net. Every trunk net must be routed. A trunk shape above
the trunk layers is a violation. A trunk shape below them counts as pin
access only if it lies inside the global-routing cells that hold one of the
net's pins or in the ring of cells around them, and is a violation anywhere
else. The check therefore needs the global-routing grid in the database.

Reserved tracks and padding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top, each reserved track must carry a blockage at least as wide as
the layer's wire over the whole die, and no shape may overlap the track's
wire width. The shapes read are routed wires with the router's patches,
supply wires and vias, pins, the shapes of every placed master on M6 and
above (in R0, MX, MY or R180; any other orientation is a violation) and
fill. In the partition, no shape and no routing blockage may lie above M5.

For padding, every placed cell of a qualifying master must have at least one
free site between itself and its neighbour on each side in every row that it
covers. Fill and decap cells (class CORE SPACER) may take that site. Taps
and macros count as neighbours, and a qualifying cell that is not placed is
a violation.
