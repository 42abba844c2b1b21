Daugava-VTX implementation plan
===============================

The block is implemented in two levels on ASAP7. The partition ``vtx_part``
is hardened once and placed eight times. The top ``vtx_top`` holds the spine
logic and places the partitions as macros. Partitions route on M1 to M5, the
top routes signals on M1 to M7, and M8 and M9 carry power only.

Partition floorplan
-------------------

The partition's pins sit on its north edge, inside the central 66% of the
edge, on M5. The clock pin is at the middle of the pin edge. Hits enter
there, the candidate store and pair issue are placed next to the pins, and
the solver runs south. The four banks sit at the south edge in two facing
pairs, the west one of each pair in MY and the east one in R0, with the bank
logic in a channel of about 12 um between them. The result goes back north
on one registered bus.

Partition utilization is the area of the standard cells (taps included, fill
and decap excluded) plus the four banks, over the core area, measured on the
routed partition. The target is 52%. Taps, hold buffers on the 576 SRAM
inputs, the clock tree and timing repair all add to the synthesized area,
and the padding rule takes two sites beside every cell with five or more
signal pins without counting in that figure. The outline is sized from the
routed area of the first pass (about 7,070 um2 of cells, taps and banks) for
52% without padding: a die of 117.504 x 120.96 um (14,213 um2) with a core of
114.048 x 118.26 um. It keeps the first pass's height, so that the banks,
the solver and the pins keep their places, and gives up the empty core that
the first pass left along the west and east sides. The die is an even number
of rows high and on the pitches of M1 to M7, so that mirrored copies stay on
track. The top's eight partitions in two rows of four then give a die of
511.488 x 289.98 um (148,321 um2).

Synthesis maps the partition's register arrays to flip-flops before the
stock script, so that every flip-flop keeps the name of its array element
and bit, and keeps the slot, tag and command registers of each bank lane,
which lanes of the same parity would otherwise share across the bank row.

Top floorplan
-------------

The top is a rectangle. Four partitions sit below a horizontal spine in R0
and four above it in MX, all with their pin edges against the spine.
Channels between partitions are 10 um, and the spine is 40 um high and holds
all top logic. Candidates, the ring input, the clocks, resets and scan pins
enter on the west edge within the spine's height. Results and the ring
output leave on the east edge.

The chip's thermal sensor and process monitor take a 30 x 30 um keep-out
centred on the spine at a quarter of the die width from the west, which falls
on the channel between columns 0 and 1. It has a hard placement blockage and
routing blockages on M1 to M5. The hit bus runs on M6 over it, and its
column 1 registers sit just east of it.

Clocks
------

``clk`` enters on the west edge and passes the shift-mode multiplexer, which
is held beside its pin while the tree is built. A root buffer beside the
multiplexer drives three parts of the core clock's tree:

* the top's register tree, built by ``clock_tree_synthesis`` without the
  partitions;
* an H-tree along the spine (centre, two halves, four columns) to the
  partitions' clock pins, one column buffer for the partitions above and
  below the spine;
* a second H-tree of the same shape from the register tree's root to the
  core clock's 17 gates, each on the buffer of its column, so that a gate
  and its own tree take the place of the register tree's lower levels.

The top's registers must be clocked at the mean arrival of the partitions'
registers, which is the partition pin's arrival plus the midpoint of the
insertion delay in the partition's timing view (155 to 214 ps at SS).
``top_cts.tcl`` measures both at SS and puts delay buffers ahead of the side
that arrives first until they are within 12 ps. The trunk nets, those above
the leaf buffers, get a rule of single width and double spacing on M6 and
M7. ``ring_clk`` has its own small tree in the west part of the spine,
where the ring and the core side of its handshake sit. After the tree is
built, a leaf net whose registers spread more than 30 um along the spine is
split, each group getting a leaf buffer of its own on the same parent net,
and the stage fails if a clock pin's slew exceeds 50 ps with the clock wires
estimated on M4. That split covers the register tree only. The gated trees'
leaf nets are split on the routed top instead, after the trunk repair
(``top_clock_split.tcl``): each group of registers within 30 um that is away
from its leaf buffer gets a buffer of its own beside it, driven from the
leaf net, because the leaf buffer's input net is a trunk whose route must
stay. These registers are clocked one buffer later than the rest of their
gated tree.

In the partition, the tree is built from the clock pin with LVT buffers,
and the clock layer range puts its non-leaf nets on M4 and M5. The banks
are on a tree of their own and are clocked about 150 ps before the
registers, which the bank paths absorb.

Clock gates are ICG cells behind the clock gate wrapper, with the test
enable on a registered copy of ``scan_en``. Wide register banks that load
rarely, such as the candidate store entries and the configuration copies,
are gated. The SDCs set no slew limit on clock paths beyond Liberty's, so
the clock slew is judged by the sign-off command alone.

Timing repair
-------------

Each level is repaired by its own stage scripts with the slow (SS) and fast
(FF) corners loaded together: setup at SS, hold at FF with a 12 ps margin
after the clock tree and 10 ps after global route. During hold repair the
scan enable is freed from its functional case analysis, so that the shift
paths between neighbouring flops are repaired as well. The top reads the
partition's SS and FF views for this.

Both levels end with an ECO stage on the routed database, timed on its
extracted parasitics. The partition's swaps cells between flavours, which
keeps footprints and routing: SLVT on failing setup paths, a faster flavour
for drivers within 20 ps of the slew limit and a slower one on hold paths
within 4 ps. The top's repairs slew and functional hold, then switches its
constraints to shift mode and repairs the hold of the transfers from the
ring to the core, which share the scan clock there. The scan enable stays
free in that repair, because with it held the timer drops the checks on the
scan flops' data pins, and it gets the input delay of the tester's other
data ports (5,000 ps and 0 ps on ``scan_clk``), so that its own paths to the
scan flops' enable pins are repaired too. Only new and resized cells move,
and only their nets are routed again. The stage stops if that route leaves
any violation in its report. A route that stops on a pin without an access
point (DRT-1231), on a net whose wire the ECO kept, names that net, and the
stage runs again in a new session that routes the net again as well, at
most three sessions a stage; a second route in the same session had left
225 violations.

Power
-----

The partition grid has M1 and M2 rails and M5 straps (0.12 um every 2.7
um), which are its supply pins. The top grid differs by region. Over each
partition, where the top routes no signal, M6 and M7 carry a single-track
strap in every group of free tracks between the reserved tracks, VDD and
VSS in alternate groups, with vias at every crossing down to the
partition's M5 pins. The spine and the channels keep single-track M6 and M7
straps on every 40th track, because denser straps there took M6 from the
signals that cross the keep-out. An M8 and M9 mesh of 1.6 um straps, one
for each rail every 6.4 um, carries the current across the die.
The top is fed at 16 um bumps on a 50 um pitch for each rail, each given to
the sign-off command as four points along every M9 strap of its rail under
the bump (``scripts/bump_sources.tcl`` writes them). The 3% static drop is
shared as 0.6% in the partition and 2.4% at the top, and each SRAM counts
1.2 mW.

Routing and views
-----------------

The partition routes on M1 to M5 and the top on M1 to M7, with a global
route adjustment of 0.25 on every layer. The clock trunks are routed ahead
of the other nets in a trunk stage after global route. The trunks are routed
alone with the layers below the trunk layers obstructed, except in a window
around each trunk pin (0.1 um in the partition, 0.5 um at the top, where the
via stack to M6 needs room between the M5 straps). A window stops short of
the midline to any other pin of the same net, so that no lower-layer wire
can run from one pin to the next. Each later pass routes again, a few at a
time, the trunks that still leave their pins' routing cells, chosen so that
none has a pin on another's guides, until none leaves them. The partition's
trunk nets get single width and double spacing on M4 and M5 before the first
pass, as the top's have on M6 and M7.

In the partition, the detailed route then releases the trunks as ordinary
routed nets with their global-route guides, so that the router checks every
rule against them and may route them again. The access points of the passes
are cleared first, because the router crashed writing its own over them.

At the top, a closing stage comes first (``top_trunk_close.tcl``,
``5_2_close.odb``). Its closing pass routes every trunk together once more,
with its wire and guides and the other signal nets set aside, because a
later pass of the trunk stage can end with a violation between two trunks
or between a trunk and a strap. Routed together, a trunk can jog through
another trunk's pin window, so the trunks left outside their pins' routing
cells are then routed again a few at a time, none across another's pins. A
round ends the stage when its closing pass leaves no violation between nets
and its later passes leave no trunk shape and no violation between nets of
their own; three rounds bound it, and the stage fails if none ends clean.
The top's detailed route then holds the trunks as fixed wiring
(``trunk_fixed.tcl``): each trunk's wire is encoded again as FIXED with the
same segments, vias and patches, so that the router checks every other net
against it but never rips it up or routes it again, and the stage fails if
any trunk differs afterwards. The router neither repairs nor reports a
violation between two fixed wires, which is why the closing stage comes
first.

A trunk repair stage then routes the trunks that are still below their
layers alone in their windows, with the routed nets around them held as
obstacles, has the router name the violations they leave with their
neighbours, and routes the nets named there again, each step in a session of
its own. These routes keep the access points of the routed database, because
access points computed again after clearing moved the pin wires of other
trunks, and computed with the obstructions in they crashed the router. A
pass is kept only if it leaves fewer trunk shapes and no routing violation.
At the top the repair follows the last ECO. In the partition it precedes the
ECO, which only swaps flavours and keeps every wire, because the swapped
cells have no stored access points.

The repair is capped by counts, never by wall time, so that a run repeats
exactly at a fixed thread count: one pass at each level (``REPAIR_PASSES``,
``TOP_REPAIR_PASSES``), the alone route at 10 router iterations and the
route around it at 10. A partition pass takes about 30 minutes at 8
threads (9 minutes alone, 12 to find the violations, 12 around them), and
it handles one trunk, because only trunks with no pin on another's guides
are routed together. With the trunk stage (about 30 minutes) and the slower
released route (about 45), one pass at each level keeps a whole
``make signoff`` near 4.5 hours on this machine. The first pass of the
partition, run by make on a stage-by-stage build, converged in 2 iterations
of the route around it. Every routing stage prints the trunk
count of the rule check in its log (``trunk count:``), and only the final
database is judged. Both
levels are filled with fill and decap cells of all three flavours after
routing, and their parasitics are extracted with the platform's rules, which
serve every corner.

The partition's hand-off views are written by ``make part-handoff`` into
``build/vtx_part/views``: the LEF abstract, Liberty at SS, TT and FF, the
netlist, the SPEF, the GDS and the functional and shift SDCs. Each Liberty
view is written in a session with its corner alone, from the functional SDC
with no driving cell on the clock port (``vtx_part_model.sdc``), because
``write_timing_model`` would otherwise count the driver into every arc. The
top is placed and routed on these views. CI places the top on the same views
of the placed partition, written with a trial clock tree, in
``build/vtx_part/placed``.

The top's views (``make top-handoff``) are written the same way, a corner a
session, with an early view beside each for hold. Their clock tree paths
are rewritten from the clock latency with the partitions' internal latency
counted in, because ``write_timing_model`` writes a partition clock pin's
network latency without it (release note, After the release run).

The flow calls the stock flow's Makefile in a serial sub-make (``-j1``):
its synthesis rule has two independent targets, the netlist and its
constraints file, and a parallel make runs it twice at once into the same
files.

Manufacturability rules
-----------------------

Three rules of the product apply unchanged:

* Clock trunks above the leaf buffers run on M6 and M7 at the top and on M4
  and M5 in the partitions.
* Every cell with five or more signal pins, scan flip-flops included, gets
  one site of padding on each side.
* One track in four on M6 and on M7 is reserved over the whole outline for
  chip wiring that crosses the block.

The rule script applies them from the installed kit by query, as the clock
layer range of non-leaf clock nets, placement padding on every qualifying
master, and a routing blockage on every fourth M6 and M7 track of the
technology LEF's grid. Between two reserved tracks 0.224 um is free, so only
single-width (0.032 um) wires fit there. The top's clock trunk is therefore
single width with double spacing on the middle free track, and its M6 and M7
straps are single-track wires.

``scripts/rule_check.sh`` checks the routed databases. Leaf clock nets are
those that drive registers, macros, clock gates or, at the top, the
partitions' clock pins; every other clock net is a trunk net. A trunk
shape below the trunk layers counts as pin access only inside the
global-routing cells that hold one of the net's pins or the ring of cells
around them (0.57 um cells). Every fourth M6 and M7 track must carry its
blockage over the whole die and no shape, and every cell with five or more
signal pins must have a free site on each side, fill and decap aside.

The clock layer range gives the trunk nets the right global-routing guides,
but a detailed router that may route a trunk again runs parts of some trunks
on lower layers away from their pins, because it rips trunks up with the
other nets of its repair workers and routes them again with jogs through M3
where signal wires took their tracks. In the release 1.3 run of commit
7c170cb (run record "Release 1.3 run"), the top, whose trunks are fixed,
kept every trunk on M6 and M7 at every stage from the closing stage to the
final database (5 trunk shapes below M6 in release 1.2, 372 in release
1.0). The partition, built in the release 1.2 run, has 16 such shapes after
its detailed route and 12 after its one repair pass (407 in release 1.0),
so the trunk rule is not met in the partition (run record "Clock trunk
stage and repair").
