Runs
====

Every run below was made on ASAP7 with the functional SDC at 892.857 ps.
Placement runs have placement parasitics and ideal clocks; routed runs are
timed by the sign-off command on extracted parasitics, setup at SS and hold
at FF. Hold, DRC and overflow columns read "not run" where the stage that
gives them was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first solver
     - vtx_part
     - detailed placement
     - -67.4
     - not kept
     - not run
     - not run
     - not run
     - 46.1% of 14,305 um2 core
     - solver timing
   * - solver, later version
     - vtx_part
     - detailed placement
     - -110.2
     - -6,745
     - not run
     - not run
     - not run
     - 46.9% of 14,305 um2 core
     - solver timing
   * - carry-save solver, chains stitched
     - vtx_part
     - detailed placement
     - +84.8
     - 0
     - not run
     - not run
     - not run
     - 45.3% of 14,305 um2 core, 47.5% with padding
     - this table
   * - abstract without clock tree
     - vtx_top
     - detailed placement
     - -3,222.7
     - -3,717,100
     - not run
     - not run
     - not run
     - spine 9.2%
     - partition abstract
   * - abstract with trial clock tree
     - vtx_top
     - detailed placement
     - +51.2
     - 0
     - not run
     - 0 (global route estimate)
     - not run
     - spine 8.1%, die 539.136 x 289.98 um
     - this table
   * - partition routed, first pass
     - vtx_part
     - GDS, whole sign-off
     - +22.6
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 49.4% of 14,305 um2 core
     - partition route
   * - partition, trunk routing and ECO
     - vtx_part
     - GDS, whole sign-off
     - +16.1
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 49.4%, 51.6% with padding
     - trunk layers
   * - top, tree builder alone
     - vtx_top
     - global route, stopped
     - not kept
     - not kept
     - 3,108 hold buffers
     - not converged
     - not run
     - spine 8.1%
     - top clock tree
   * - top, balanced trees, 20 um mesh
     - vtx_top
     - GDS, whole sign-off
     - +93.4
     - 0
     - -226 (shift, SS)
     - 0
     - 0 judged
     - spine 9.2%
     - top power grid
   * - top, final pass
     - vtx_top
     - GDS, whole sign-off
     - +57.5
     - 0
     - -30.8 (shift, FF)
     - 0
     - 0 judged
     - spine 10.7% of rows
     - top clock tree, top power grid
   * - partition, 52% outline
     - vtx_part
     - GDS, whole sign-off
     - +37.1
     - 0
     - -0.2 (FF, 1 endpoint)
     - 0
     - 0 judged
     - 52.2% of 13,487 um2 core
     - partition outline
   * - partition, 52% outline, ECO swaps
     - vtx_part
     - GDS, whole sign-off, PASS
     - +37.1
     - 0
     - +4.3 (FF)
     - 0
     - 0 judged
     - 52.2%, 54.6% with padding
     - partition outline
   * - top on the 52% partition, ECO
     - vtx_top
     - GDS, whole sign-off
     - +89.0
     - 0
     - -6.2 (FF, 1 endpoint)
     - 0
     - V7 enclosure, 363
     - die 148,321 um2
     - top closure
   * - top, hold ECO at FF, V7 vias dropped
     - vtx_top
     - GDS, whole sign-off, PASS
     - +90.2
     - 0
     - +13.7 (shift, FF)
     - 0
     - 0 judged
     - die 148,321 um2
     - top closure
   * - clean ``make signoff`` of d3ff684
     - both
     - GDS, whole sign-off of both levels, own checks
     - +37.1 (part), +90.2 (top)
     - 0
     - +4.3 (part), +13.7 (top)
     - 0
     - 0 judged
     - as above
     - clean sign-off
   * - top views with derating and early views
     - vtx_top
     - hand-off views of the clean run's routed top
     - not run
     - not run
     - not run
     - not run
     - not run
     - views within 1.7 ps of the routed top at every port
     - views top
   * - trunk stage, released trunks, spacing rule (ce10a1d), stage by stage
     - vtx_part
     - GDS (trunk repair left out), whole sign-off, PASS
     - +42.4
     - 0
     - +4.2
     - 0
     - 0 judged
     - 52.2%, 16 trunk shapes below M4
     - trunk stage
   * - ``make signoff`` of ce10a1d from a clean clone
     - both
     - partition ECO, stopped in the trunk repair
     - not run
     - not run
     - not run
     - 0
     - not run
     - 16 trunk shapes below M4 after the route
     - trunk stage
   * - fixed-wiring trial, trunks FIXED (trial script, not in the flow)
     - vtx_part
     - GDS (repair found nothing to route), whole sign-off, PASS
     - +42.5
     - 0
     - +4.2
     - 0
     - 0 judged
     - 52.2%, 0 trunk shapes below M4, rule check PASS
     - trunk stage
   * - fixed-wiring trial on the release run's top trunk stage
     - vtx_top
     - route; ECO stopped on DRT-1231; final and GDS from the route
     - not run
     - not run
     - not run
     - 0
     - 0 judged (302 of 1,508 windows)
     - 0 trunk shapes below M6; routing check fails on one M6 short
       between two trunk nets
     - trunk stage
   * - release 1.1 run (``make signoff`` in five parts, 1b670a7 to 621fed9)
     - both
     - GDS, whole sign-off of both levels PASS, ``--release``, own checks
     - +42.4 (part), +74.3 (top)
     - 0
     - +4.2 (part), +16.7 (top)
     - 0
     - 0 judged
     - 12 trunk shapes below M4 (part), 2 below M6 (top)
     - release 1.1 run
   * - second DRC draw (``signoff run --only drc --seed 2``)
     - both
     - final databases of the release 1.1 run
     - not run
     - not run
     - not run
     - not run
     - 0 judged (36 and 302 other windows drawn)
     - not run
     - release 1.1 run, Second draw of the DRC windows
   * - top views rewritten (``make handoff``, ``make check-views``, 838630a)
     - vtx_top
     - timing views of the release 1.1 run's final top, clock tree paths
       with the partitions' internal latency
     - not run
     - not run
     - not run
     - not run
     - not run
     - clock tree paths within 0.5 ps of the routed top's; 9 of 9 plants
       caught
     - release 1.1 run, Timing views rewritten
   * - closing pass and fixed trunks on the release run's top trunk stage
       (trial scripts, not in the flow)
     - vtx_top
     - GDS (``make top-gds`` after the trial's route), whole sign-off PASS
     - +78.7
     - 0
     - +17.8
     - 0
     - 0 judged (302 of 1,508 windows)
     - 0 trunk shapes below M6, rule check PASS
     - trunk stage, Closing pass at the top
   * - torn result word, reset synchroniser and collector before (539bfa5)
       and after (5ab7173) the mend (trial scripts, not in the flow)
     - unit
     - placement with clock tree (the unit's own constraints), SDF at SS,
       Icarus run over 551 phases of the ``rst_n`` fall
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12 torn words (66 to 44 ps before the edge) before, 0 after
     - torn result GLS
   * - early sign-off on the placed top (``make ci-flow``, da35b25)
     - vtx_top
     - detailed placement on the placed partition's views, early sign-off
       SIGNOFF PARTIAL, planted tap and exception faults caught
     - +92.8
     - 0
     - not run
     - not run
     - not run
     - SLVT 7.8% of 7,761 logic cells
     - early sign-off of the placed top
   * - release 1.2 run, first layout (539bfa5 partition, 03e48c1 top)
     - both
     - GDS, partition sign-off PASS, top sign-off FAIL on clock slew
       (73.8 ps at TT on 5 pins)
     - +42.4 (part), +90.1 (top)
     - 0
     - +4.2 (part), +18.6 (top)
     - 0
     - 0 judged
     - 12 trunk shapes below M4 (part), 5 below M6 (top)
     - release 1.2 run
   * - leaf split after the trunk repair, buffers on the trunks (2c6ed86)
     - vtx_top
     - split stage on the routed top
     - not run
     - not run
     - not run
     - 0
     - not run
     - 123 trunk shapes below M6
     - release 1.2 run, Leaf split on the routed top
   * - leaf split before the trunk repair (8aae811)
     - vtx_top
     - trunk repair, stopped: guides miss the new pins of 3 of 4 trunks
     - not run
     - not run
     - not run
     - 0
     - not run
     - not counted
     - release 1.2 run, Leaf split on the routed top
   * - release 1.2 run (leaf split on the leaf nets, 868be06)
     - both
     - GDS, whole sign-off of both levels PASS, own checks
     - +42.4 (part), +88.9 (top)
     - 0
     - +4.2 (part), +18.5 (top)
     - 0
     - 0 judged
     - 12 trunk shapes below M4 (part), 5 below M6 (top); clock slew
       55.4 ps (top, TT)
     - release 1.2 run
   * - closing pass alone after the trunk stage (dcffd33)
     - vtx_top
     - closing stage, stopped: 33 trunk shapes on 4 trunks after the pass
     - not run
     - not run
     - not run
     - 0
     - not run
     - 33 trunk shapes below M6
     - release 1.3 run, Closing stage
   * - release 1.3 run (closing stage in rounds, trunks fixed, 7c170cb)
     - both
     - GDS, whole sign-off of both levels PASS, own checks
     - +42.4 (part), +90.7 (top)
     - 0
     - +4.2 (part), +18.5 (top)
     - 0
     - 0 judged
     - 12 trunk shapes below M4 (part), 0 below M6 (top); clock slew
       54.2 ps (top, TT)
     - release 1.3 run

The top's final whole run (``signoff run signoff/vtx_top.toml --record``)
read the pending list as it stood before the run, so it ended SIGNOFF FAIL
on checks that passed while a row for them was still listed. Its failing
items are electrical, slack, clocks, ir and levels, which the committed
pending list carries with their figures.

Last partition placement (report excerpt)::

  logic cells                             31469
  scan flops                               7472
  taps and endcaps                         2614
  SRAM banks                                  4
  SLVT share of logic cells                11.8 %
  utilisation                              45.3 %
  utilisation with padding                 47.5 %
  WNS, SS, func                            84.8 ps
  TNS, SS, func                             0.0 ps

Last top placement (report excerpt)::

  Cells: 7667 standard cells (1398.3 um2), 1902 taps, 8 partitions
  Flavours: LVT 3437, RVT 3509, SLVT 721 (9.4% SLVT)
  Timing (SS, vtx_top_func.sdc, placement parasitics): WNS 51.2 ps, TNS 0.0 ps
  Design rules: 2 slew and 0 capacitance violations

The top's figures rest on the partition's placement-stage abstract with a
trial clock tree, so they are estimates. Neither level has a clock tree,
routing or hold figure yet.
