Daugava-VTX integration
=======================

``vtx_top`` is a hard block for the Level-1 trigger chip on ASAP7. It holds
eight ``vtx_part`` partitions in two rows of four around a horizontal spine,
which carries the top logic, and runs at 1.12 GHz (892.857 ps) on ``clk``.
Candidates enter on the west edge and results leave on the east edge, so the
block sits in the chip's data flow from west to east. The block routes
signals on M1 to M7 and carries its power on M8 and M9, with supply pins on
M9 for the chip's bumps. This guide gives what you need to place, route,
power and time the block in the chip. Ports and their behaviour are in the
interface document (Top-level ports).

The block was rebuilt on the partition outline for 52% utilization, and
every table holds figures of the rebuilt block. Each table's Source column,
or the text below it, names the run in the project's run table or the
command that gave it. Outline,
pin and grid figures are printed by ``make check-views`` from the routed
database.

Outline and pins
----------------

Coordinates are from the block's lower left corner, in R0. The partitions are hard macros inside the outline. Those below the spine are
placed in R0 and those above it in MX, all with their pin edges against the
spine.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - die
     - 511.488 x 289.980 um (148,321 um2)
     - ``make check-views``
   * - core
     - (5.184, 4.050) to (506.304, 285.930) um
     - ``make check-views``
   * - spine rows
     - y = 125.010 to 164.970 um (148 rows)
     - ``make check-views``
   * - partitions
     - 117.504 x 120.960 um at x = 5.184, 133.056, 260.928 and 388.800 um,
       y = 4.050 (R0) and 164.970 um (MX), channels 10.368 um
     - ``make check-views``

Every signal pin is a 0.084 x 0.024 um rectangle on M4 at the die edge,
within the spine's height. Inputs and the scan outputs are on the west edge
and the other outputs on the east edge.

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Span
     - Source
   * - west
     - ``clk``, ``rst_n``, ``cand_valid``, ``cand_last``,
       ``cand_data[63:0]``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,
       ``ring_shift``, ``ring_capture``, ``ring_update``, ``scan_clk``,
       ``scan_mode``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]`` (87
       pins)
     - y = 125.088 to 164.952 um
     - ``make check-views``
   * - east
     - ``res_valid``, ``res_data[63:0]``, ``ring_out`` (66 pins)
     - y = 144.288 to 150.552 um
     - ``make check-views``

The exact place of every pin is in the LEF abstract. ``clk`` enters at y =
144.972 um, near the spine's centre line, ``ring_clk`` at 142.476 um and
``scan_clk`` at 142.188 um.

Clocks
------

``clk`` passes a port buffer and the shift-mode clock multiplexer beside its
pin, and a root buffer drives the top's register tree and an H-tree to the
eight partitions' clock pins. The tree is balanced so that the top's
registers are clocked at the mean arrival of the partitions' registers. In
shift mode ``scan_mode`` selects ``scan_clk`` on every tree. ``ring_clk``
drives a small tree in the west part of the spine.

The insertion delay below is the mean clock arrival at the registers, from
the clock pin. The port skew is the largest distance of a register at a port
from that mean. The port budgets count from the mean, so you can drive the
block's inputs and sample its outputs against a chip clock that arrives at
the block's clock pin.

.. list-table:: Clock insertion delay and port skew, in ps
   :header-rows: 1

   * - Mode
     - Clock
     - SS
     - TT
     - FF
     - Source
   * - func
     - ``clk``
     - 478.4, skew 25.4
     - 364.3, skew 15.1
     - 301.2, skew 12.7
     - release 1.3 run
   * - func
     - ``ring_clk``
     - 513.1, skew 5.7
     - 372.0, skew 5.3
     - 290.8, skew 8.5
     - release 1.3 run
   * - shift
     - ``scan_clk``
     - 508.6, skew 36.9
     - 384.6, skew 15.8
     - 315.4, skew 13.8
     - release 1.3 run

The timing views carry the tree as a minimum and a maximum clock tree path on
the clock pins, without derating, from the clock pin to the earliest and the
latest register clock pin, with the partitions' own clock tree counted in
where a partition's clock pin is the earliest or the latest:

.. list-table:: Clock tree paths in the timing views, rise, in ps
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Source
   * - ``clk``
     - 409.5 to 605.6
     - 312.0 to 456.9
     - 257.8 to 375.5
     - ``make top-handoff``, release 1.3 run's top
   * - ``ring_clk``
     - 484.4 to 516.3
     - 352.8 to 374.5
     - 276.5 to 297.6
     - ``make top-handoff``, release 1.3 run's top

The falling edge reads 433.2 to 626.4 ps (SS), 327.2 to 482.9 ps (TT) and
268.7 to 401.9 ps (FF) on ``clk``. The latest paths end at the registers of
the gated trees' split leaf nets, one buffer below the rest of their tree
(implementation plan, Clocks). ``make check-views`` compares each of these
paths with the routed top's arrivals plus the partition view's own tree, and
they agree within 0.5 ps at every corner (release 1.3 run's top).

Port budgets
------------

The block's constraints give each port a budget against the mean arrival of
its clock at the registers. Every port is registered next to its pin in the
spine.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``cand_*``, ``scan_in[3:0]``
     - func
     - ``clk``
     - 400 input delay
     - 0
   * - ``res_*``, ``scan_out[3:0]``
     - func
     - ``clk``
     - 360 output delay
     - 0
   * - ring pins, ``scan_in[4]``, ``scan_out[4]``
     - func
     - ``ring_clk``
     - 10,000 input or output delay
     - 0
   * - every data input
     - shift
     - ``scan_clk``
     - 5,000 input delay
     - 0
   * - every output
     - shift
     - ``scan_clk``
     - 5,000 output delay
     - 0
   * - ``rst_n``, ``ring_rst_n``
     - both
     - none
     - one period of the own clock
     - not timed

The resets are asynchronous and reach only their synchronisers, so each is
bounded by one period of its own clock (892.857 ps and 20 ns, 10 ns in shift
mode) and has no hold check. Each synchroniser asserts its output at the
next edge of its clock, and the interface gives which results still leave
after ``rst_n`` falls (Candidate interface). Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Both modes carry 25 ps
of setup and 8 ps of hold uncertainty and 5% on-chip variation.

.. list-table:: Slack at the ports against their budgets, func, in ps
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - input setup
     - 131.0 (``cand_data[44]``)
     - 240.8 (``cand_data[44]``)
     - 247.7 (``cand_data[44]``)
   * - input hold
     - 57.8 (``cand_data[17]``)
     - 37.5 (``cand_data[18]``)
     - 66.6 (``cand_data[18]``)
   * - output setup
     - 297.9 (``res_data[13]``)
     - 367.8 (``res_data[13]``)
     - 458.3 (``res_data[13]``)
   * - output hold
     - 145.7 (``res_data[49]``)
     - 95.2 (``res_data[49]``)
     - 19.1 (``res_data[49]``)

``make port-slack`` gives these figures, one corner a session on the
extracted SPEF, here for the routed top of the release 1.3 run. The
candidate and result ports are timed against the budgets above, with the
block's 5% derating.

Power
-----

The block's supply pins are its M9 straps, which run the full height of the
die. The M8 straps under them run the full width, and both layers are a
mesh of 1.6 um straps, one of each rail every 6.4 um. Connect the chip's
bumps to the M9 straps. The block was analysed with one 16 um bump every
50 um for each rail, fed at four points along every M9 strap of its rail
under the bump, which the sign-off configuration gives as 66 bumps for each
rail. A sparser bump plan gives a larger drop than the figures below.

.. list-table:: Power hookup
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - VDD straps
     - 78, x = 9.184 to 501.984 um, pitch 6.4 um, 1.6 um wide
     - ``make check-views``
   * - VSS straps
     - 79, x = 5.984 to 505.184 um, pitch 6.4 um, 1.6 um wide
     - ``make check-views``
   * - power, workload at TT
     - 452.2 mW (eight partitions at 55.7 mW each)
     - release 1.3 run
   * - current per rail at 0.7 V
     - 646 mA
     - from the power figure
   * - static drop share
     - 3% of the supply per rail: 2.4% at the top, 0.6% in the partition
     - implementation plan (Power)
   * - static drop, top
     - 1.86% (13 mV) on VDD, 1.57% (11 mV) on VSS
     - release 1.3 run
   * - static drop, partition
     - 0.45% on VDD, 0.49% on VSS
     - release 1.3 run

The grid over the partitions and the drop before and after it are in the run
record "Top: power grid by region".

Reserved tracks and keep-out
----------------------------

One track in four on M6 and M7 is kept free over the whole outline for chip
wiring that crosses the block. The reserved tracks are the first track of
each layer's grid and every fourth track after it. The LEF abstract
obstructs M6 and M7 in strips between the reserved tracks, held back 0.048
um from each track's centre, so a single-width wire (0.032 um) on a
reserved track keeps its spacing to the block. Only single-width wires fit
there.

.. list-table:: Reserved tracks and keep-out
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - M6 (horizontal)
     - 1,133 tracks from y = 0.016 um every 0.256 um
     - ``make check-views``
   * - M7 (vertical)
     - 1,998 tracks from x = 0.016 um every 0.256 um
     - ``make check-views``
   * - keep-out
     - (112.860, 129.870) to (142.884, 160.110) um, 30.024 x 30.240 um
     - ``make check-views``

The keep-out is reserved for the chip's thermal sensor and process monitor.
The block has no cells there and no wiring on M1 to M5, which are blocked
over it in the database, and its hit bus crosses it on M6. The LEF
abstract obstructs M1 to M5 over the whole outline, keep-out included, so
the opening is given by the coordinates above only. M8 is obstructed over the whole outline. M9 holds the supply pins
and no obstruction, so the gaps between the straps are free.

Views
-----

``make top-handoff`` writes the top's views into ``build/vtx_top/views``
(``TOP_VIEW_DIR``), and ``make handoff`` collects both levels' views, the
rule scripts and this guide into ``build/handoff``. Each timing view is
written in a session with its corner alone, from the functional constraints
with no driving cell on the clock pins. Each corner has two timing views.
The main view serves late paths and the early view early paths, because a
clock-to-output arc has one delay, so you read them as a pair::

  read_liberty -max vtx_top_SS.lib
  read_liberty -min vtx_top_SS_early.lib

The views carry no derating of their own. Derate them as you derate the
chip (5% at each corner, as the block is signed off). The setup and hold
constraints at the inputs already hold the loss that this derating causes
inside the block, because a timer does not derate constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner or mode
   * - ``vtx_top.gds``
     - layout, merged with the partitions' layout
     - 
   * - ``vtx_top.lef``
     - abstract
     - 
   * - ``vtx_top_SS.lib``, ``vtx_top_TT.lib``, ``vtx_top_FF.lib``
     - timing views, late paths
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), func
   * - ``vtx_top_SS_early.lib``, ``vtx_top_TT_early.lib``,
       ``vtx_top_FF_early.lib``
     - timing views, early paths
     - SS, TT, FF, func
   * - ``vtx_top.v``
     - netlist, without taps, fill and decap
     - 
   * - ``vtx_top_SS.spef``, ``vtx_top_TT.spef``, ``vtx_top_FF.spef``
     - parasitics
     - SS, TT, FF
   * - ``vtx_top_func.sdc``, ``vtx_top_shift.sdc``
     - constraints
     - func, shift

The partition's views (``build/vtx_part/views``) hold the same kinds of
file, with one SPEF. You need them only to time the block flat, with the
partitions' netlist and parasitics.

Note the following about the views:

* ASAP7 has one set of extraction rules, so the three SPEF files hold the
  same extraction.
* The timing views cover functional mode. ``scan_clk``, ``scan_mode`` and
  ``scan_en`` have no arcs in them. Time shift mode with the netlist, the
  SPEF and the shift constraints.
* The timing views list ``VDD`` and ``VSS`` as input pins with no arcs, as
  the partition's views do.
* The constraints source ``/opt/signoff/sdc.tcl``, the sign-off command's
  helper that places each port budget against the mean register arrival of
  the built tree. Your timing environment must provide that file, or you
  must replace the budgets with your own.
* The SRAM banks have no layout in the kit, so their cells are empty in
  the GDS.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views back. The layout check reads the LEF
abstract and compares it with the routed database: pin names, directions,
layers, shapes and edges, the supply pins against the M9 straps, the
obstruction over the keep-out on every layer below M6, the clearance of
every reserved track on M6 and M7, and that every wire, via and instance of
the block lies inside an obstruction or a pin of its layer. The timing check
times each corner's pair of views in a wrapper and the routed top on its
SPEF, with the same clocks, derating and port environment and with every
port timed from or to its clock edge, and fails where a view reads more than
5 ps more slack than the routed top. It also fails where a clock tree path of
either view differs by more than 0.5 ps from the routed top's earliest or
latest arrival at a register's or a partition's clock pin, the partition
view's own tree added at a partition. ``make check-views-plant`` plants one
fault of each kind in a copy of a view (a pin moved to the other edge, a pin
on another layer, the supply pins on M8, the keep-out open on M3, an
obstruction over a reserved track, no obstructions, clock-to-output delays
40 ps short in the main view, 40 ps long in the early view, and the maximum
clock tree path of ``clk`` 40 ps short) and passes only if the check
catches each.

.. list-table:: View checks of the released top
   :header-rows: 1

   * - Check
     - Result, view minus routed top
     - Source
   * - layout
     - passes
     - ``make check-views``
   * - timing, SS
     - passes: setup +0.0 to +1.4 ps, hold -1.4 to +0.0 ps
     - ``make check-views``
   * - timing, TT
     - passes: setup +0.1 to +1.4 ps, hold -1.3 to +0.0 ps
     - ``make check-views``
   * - timing, FF
     - passes: setup +0.1 to +1.4 ps, hold -1.3 to -0.1 ps
     - ``make check-views``
   * - clock tree paths
     - equal to the routed top's within 0.5 ps at SS, TT and FF, in the
       late and the early views
     - ``make check-views``
   * - plants
     - all nine caught
     - ``make check-views-plant``

These figures come from the views of the release 1.3 run's routed top
(run record "Release 1.3 run").

Estimates and sign-off
----------------------

These figures rest on estimates:

* The SRAM banks have a typical-only timing model, used at every corner
  with 10% derating, so every path into or out of a bank is an estimate.
  The partition's and the top's timing rest on it.
* Power comes from a workload run without cell delays, so glitch power is
  left out, and each partition counts with the 55.8 mW of its own run. Each
  SRAM counts 1.2 mW in the static drop.
* The top's drop analysis feeds each partition at one point, its centre, so
  the loss in the partitions' M5 pins may be overstated.

Both levels pass a whole sign-off run on the release 1.3 run's databases,
built from the RTL of commit 5ab7173, the partition with the flow of commit
539bfa5 and the top with the flow of commit 7c170cb (run record "Release
1.3 run").

.. list-table:: Sign-off status
   :header-rows: 1

   * - Item
     - State
     - Source
   * - partition
     - SIGNOFF PASS, setup +42.4 ps (SS), hold +4.2 ps (FF), clock slew
       29.1 ps (TT)
     - release 1.3 run
   * - top
     - SIGNOFF PASS, setup +90.7 ps (SS), hold +18.5 ps (func, FF) and
       +18.6 ps (shift, FF), clock slew 54.2 ps (TT)
     - release 1.3 run
   * - flat timing, both levels
     - setup +42.4 ps (SS); hold +4.8 ps (FF, both modes), with ``scan_en``
       timed in shift mode
     - ``scripts/flat_timing.sh``
   * - clock trunk layers
     - 12 trunk shapes below M4 in the partition and none below M6 at the
       top; reserved tracks and padding pass at both levels
     - ``scripts/rule_check.sh``
   * - DRC
     - no judged violation in the windows the deck sampled (302 of 1,508
       at the top, 36 of 156 in the partition)
     - release 1.3 run
   * - LVS
     - metal traced to the cells' pins and passing; ASAP7 has no LVS deck
     - release 1.3 run
   * - hand-off views
     - the abstract and the timing views pass their checks at SS, TT and
       FF, clock tree paths included (Clocks)
     - ``make check-views``

The block is not signed off while the clock trunk rule fails in the partition.

The project's manufacturability rules and how you check them on the chip's
database are in the manufacturability rules guide (Checking the rules).
