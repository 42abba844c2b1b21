Release 1.2 run
===============

Release 1.2 carries one RTL change: both reset synchronisers hold their
output high until the clock edge after the reset pin falls (commit
``5ab7173``). Before it, the output fell as soon as the pin fell, and every
load takes it as a synchronous reset, so a fall between two edges reached
some result flip-flops before the next edge and others after it. The
partition's RTL is unchanged.

The run was made on a clean clone with an empty ``build/`` folder, every
stage on 8 threads, with the make targets that ``make signoff`` runs, in
four parts in the same clone:

=========== ========= ==================================================
Part        Commit    What ran
=========== ========= ==================================================
first       539bfa5   ``make part-handoff part-gds``, 09:16 to 11:28:
                      the partition from synthesis to GDS and its views
second      03e48c1   ``make -j2 top-gds signoff-part``, 11:35 to 13:47:
                      the top on the partition's views, from synthesis
                      to GDS, and the partition's whole sign-off run
third       03e48c1   ``make -j3 -o signoff-part signoff``, from 13:47:
                      the top's whole sign-off run failed on clock slew
fourth      868be06   a leaf split stage on the routed top, ``make
                      top-gds`` from it and ``make -j3 -o signoff-part
                      signoff`` again
=========== ========= ==================================================

The partition's inputs are the same at every commit of the run, so make kept
its stages. ``-o signoff-part`` kept the partition's sign-off run of the
second part, which ran on the same sources.

Partition
---------

Every partition stage repeated release 1.1's run: the same trunk passes, the
same detailed route (9962, 971, 587, 13 and 0 violations), the same repair
and the same figures::

  trunk count: 12 trunk shapes below M4 away from the pins, 10093 on M4-M5, 8822 pin access near a pin's global-routing cell
  SIGNOFF PASS vtx_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +42.4 ps at SS, hold +4.2 ps at FF, 55.7 mW, 0 judged DRC violations
with 18,453 stock-rule markers, as in release 1.1.

Top, first layout
-----------------

====================== ============================================================
Top stage              Result
====================== ============================================================
clock tree             25 leaf nets split with 38 leaf buffers, 0 clock pins over
                       50 ps on the M4 model, 321 hold violations before repair
trunk stage            6 passes, leaving 66, 39, 25, 21, 11 and 0 trunk shapes
detailed route         3221, 330, 155 and 0 violations, 13.9 minutes; 5 trunk
                       shapes below M6
ECO                    2,233 new or resized cells; the first session stopped on
                       DRT-1231 at two scan enable pins in the ingest
                       (``u_ingest.frame_bx[5]``, ``u_ingest.beat_phi[5]``);
                       the second session routed their nets again, clean
hold ECO               112 new or resized cells, 207 nets, clean in one session
trunk repair           one pass, 5 trunk shapes before and 7 after, so the pass
                       was not kept
====================== ============================================================

The top's whole sign-off run failed on one check::

  FAIL  clocks       11 of 13 items passed, 125 s
          fail slew/func/TT: 73.808 ps (at most 60), u_dealer.column[1].mark.first_q$_DFF_P_/CLK; 5 of 2449 pins over
  SIGNOFF FAIL vtx_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, DRC included (0 judged, 2401 s), with setup
+90.1 ps at SS and hold +18.6 ps at FF.

The five pins are registers of dealer column 1 on the leaf net
``clknet_3_5__leaf_u_dealer.column[1].data_clk``, which drove registers from
71 to 155 um along the spine from a BUFx12f at 99.5 um, mostly on M2. The
clock tree stage splits a leaf net whose registers spread more than 30 um,
but only on the register tree, whose leaf buffers are named
``clkbuf_leaf_*``. The gated trees' leaf buffers (``clkbuf_*__f_*``) were
left whole. In release 1.1 the same nets happened to be compact.

Leaf split on the routed top
----------------------------

A new stage, ``top_clock_split.tcl``, applies the same split to every leaf
net of the routed top. The first two versions put the new buffers on the
leaf buffer's input net, which is a trunk:

* After the trunk repair, the ECO route took three trunks down to M2 to M5,
  up to 30.6 um beyond a pin, and the stage left 123 trunk shapes below M6
  (5 before it).
* Before the trunk repair, the repair routed only one of the four trunks
  alone, because the guides of the trunk stage miss the new pins of the
  other three (``guides of clknet_2_2_0_u_dealer.column[1].data_clk miss
  the pin at 152730 145294``). That run was stopped.

The stage now drives each far group's buffer from the leaf net itself, after
the trunk repair, so that no trunk is routed again, and the group's
registers are clocked one buffer later. It split three leaf nets::

  clock split: clknet_2_0__leaf_u_ingest.stage_clk, 1 sinks to clkbuf_split_0 at 42.822 um
  clock split: clknet_3_1__leaf_u_dealer.column\[1\].data_clk, 1 sinks to clkbuf_split_1 at 150.66 um
  clock split: clknet_3_5__leaf_u_dealer.column\[1\].data_clk, 5 sinks to clkbuf_split_2 at 152.712 um
  eco: the route left no violation
  trunk count: 5 trunk shapes below M6 away from the pins, 3876 on M6-M7, 7303 pin access near a pin's global-routing cell

``make top-gds`` then wrote the final top and its GDS (5 trunk shapes below
M6), and ``make -j3 -o signoff-part signoff`` ran again from 14:45 to
15:25. The top's whole sign-off run passed::

  PASS  clocks       13 of 13 items passed, 69 s
  PASS  drc          3 of 3 items passed, 1818 s
  SIGNOFF PASS vtx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The highest clock slew is now 55.4 ps at TT, on
``u_dealer.column[1].pmin_q[19]``. Its leaf net,
``clknet_3_6_0_u_dealer.column[1].cfg_clk``, has its leaf buffer at
111.8 um and its sinks up to 144.4 um, with the registers within 30 um of
each other, so the split left it whole.

======================== ============================ ============================
Top                      first layout                 after the leaf split
======================== ============================ ============================
clock slew, TT           73.8 ps, 5 pins over 60 ps   55.4 ps
setup, SS                +90.1 ps                     +88.9 ps
hold, FF                 +18.6 ps (func), +18.6 ps    +18.5 ps (func), +18.6 ps
                         (shift)                      (shift)
port skew                37.5 ps (``scan_clk``, SS)   37.7 ps (``scan_clk``, SS)
static drop VDD / VSS    1.86% / 1.57%                1.86% / 1.57%
power, workload          452.2 mW                     452.2 mW
judged DRC               0 (302 of 1,508 windows)     0 (302 of 1,508 windows)
trunk shapes below M6    5 on 2 nets                  5 on 2 nets
sign-off                 FAIL (clocks)                PASS, 29 checks
======================== ============================ ============================

Release 1.1's top had setup +74.3 ps, hold +16.7 ps, 25.0 ps of clock slew
and 2 trunk shapes.

The project's own checks on the final databases::

  flat timing: PASS
  rule_check: FAIL  5 trunk shapes below M6 away from the pins, 3876 on M6-M7, 7303 pin access near a pin's global-routing cell
  rule_check: FAIL  12 trunk shapes below M4 away from the pins, 10093 on M4-M5, 8822 pin access near a pin's global-routing cell
  reset four-state: PASS
  scan scramble: PASS
  make signoff rc=2

Flat timing gives setup +42.4 ps at SS and hold +4.8 ps at FF in both
modes, as in release 1.1, from paths inside the partition. The scan flush
passed 4 of 4 and 5 of 5 chains, the scan scramble 16 of 16 results, and
both floorplan checks passed, the top's with ``SLVT 5.0% of 13237 logic
cells, limit 32%``. ``make signoff`` ends with an error because the rule
check fails. The top's 5 trunk shapes lie on ``net2210``, which reaches
0.987 um beyond a pin near the clock input at the west edge, and on
``clknet_0_u_dealer.column[1].cfg_clk``, 0.114 um beyond a pin.

Hand-off and release bars
-------------------------

In the same clone, beside the sign-off run: ``make handoff``, ``make
check-views`` (layout and timing pass at SS, TT and FF; view minus routed
top: setup +0.0 to +1.4 ps, hold -1.4 to +0.0 ps; clock tree paths within
0.5 ps), ``make check-views-plant`` (all nine plants caught) and ``make
port-slack``. ``signoff run --release`` on the partition, with its own output
folder::

  SIGNOFF PASS vtx_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and on the top, from 15:25 to 15:59::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS vtx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run
-------

No gate-level simulation with delays was run on the routed top. The torn
result word before the mend was shown on a unit of the synchroniser and the
collector (run record "Result unit: torn result word in a timed gate-level
run"). The clock tree stage still splits the register tree only, so a later
run that starts from the clock tree relies on the split stage for the gated
trees. No second DRC draw was made on these databases.
