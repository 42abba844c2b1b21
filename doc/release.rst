Daugava-VTX releases
====================

Release 1.3
-----------

Release 1.3 is release 1.2's RTL, frozen at commit ``5ab7173``, and release
1.2's partition, with the top laid out again from its trunk stage by the
flow of commit ``7c170cb``. It replaces release 1.2, whose top had 5 clock
trunk shapes below M6 against 2 in release 1.1. The top's flow now routes
every trunk together once more after the trunk stage, in a closing stage,
and its detailed route holds the trunks as fixed wiring, which the router
never routes again (implementation plan, Routing and views). The top has no
trunk shape below M6 and meets all three manufacturability rules. Nothing
changes at the block's pins or in its behaviour.

Release run
~~~~~~~~~~~

The release run was made in a clean clone of commit ``7c170cb`` at 8
threads a stage, on the release 1.2 run's databases of the stages whose
inputs the new commits leave unchanged: the whole partition, and the top up
to its trunk stage. Make ran the top from the closing stage to GDS, then the
targets of ``make signoff``, the hand-off targets and ``signoff run
--release`` on each level (run record "Release 1.3 run").

On the release run's databases:

============================ ======================== ========================
Item                         vtx_part                 vtx_top
============================ ======================== ========================
whole sign-off run           SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
``signoff run --release``    SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
setup, SS                    +42.4 ps                 +90.7 ps
hold, FF                     +4.2 ps                  +18.5 ps (func), +18.6 ps
                                                      (shift)
clock slew, TT               29.1 ps                  54.2 ps
static drop VDD / VSS        0.45% / 0.49%            1.86% / 1.57%
judged DRC                   0 (36 of 156 windows)    0 (302 of 1,508 windows)
power, workload              55.7 mW                  452.2 mW
trunk shapes                 12 below M4              0 below M6
rule check                   FAIL (trunk shapes)      PASS
============================ ======================== ========================

The project's own checks in the same run: flat timing (setup +42.4 ps,
hold +4.8 ps, ``scan_en`` timed), the scan flush (4 of 4 and 5 of 5
chains), the scan scramble (16 of 16 results), the four-state reset and the
floorplan checks pass at both levels, the top's with 5.0% SLVT cells. The
manufacturability rule check passes on the top and fails on the
partition's clock trunks. ``make handoff`` collects the views, ``make
check-views`` passes the top's abstract and its timing views at SS, TT and
FF (view minus routed top: setup +0.0 to +1.4 ps, hold -1.4 to +0.0 ps;
clock tree paths within 0.5 ps), and ``make check-views-plant`` catches all
nine planted faults.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Top flow: a closing stage after the trunk stage, and the detailed route
  with the trunks held as fixed wiring.
* ``trials/fixed_trunks.tcl`` now runs the fixed-wiring route on the
  partition only, with the flow's code.

Signed off and open
~~~~~~~~~~~~~~~~~~~

The sign-off command passes both levels, but the design is not signed off,
because the project's manufacturability rule check fails on the partition's
clock trunk layers: 12 trunk shapes on 3 nets below M4, as in releases 1.1
and 1.2. The partition's flow releases its trunks to the detailed route. A
fixed-wiring trial of the partition left 0 and passed the rule check and a
whole sign-off run, but a new partition layout changes its timing views, and
the top would then be laid out again from its clock tree.

Also open or estimated:

* Every path into or out of an SRAM bank (the banks' timing model is
  typical only), power (activity from a run without cell delays) and the
  top's static drop (each partition fed at one point) are estimates.
* Three mutant survivors of the partition are proved equivalent under the
  partition's input rules by ``formal/``, not killed by a test.
* The DRC deck samples windows of the die (36 of 156 in the partition, 302
  of 1,508 at the top), and ASAP7 has no LVS deck, so LVS traces metal to
  the cells' pins. No second draw was made on release 1.3's top.
* The top's first ECO session stopped on DRT-1231 at the same two scan
  enable pins in the ingest as in release 1.2, and its second session
  routed their nets again; the cause was not found.
* The clock tree stage splits the register tree's leaf nets only. The
  gated trees' leaf nets are split on the routed top, one buffer below
  their tree, and the highest clock slew at the top is 54.2 ps against
  60 ps.
* The benches cannot place a fall of ``rst_n`` within the setup time of an
  edge, and the timed gate-level run of the reset mend covers the
  synchroniser and the collector as a unit, not the routed top.

Release 1.2
-----------

Release 1.2 is the block built from the RTL frozen at commit ``5ab7173``
with the flow of commit ``868be06``. It replaces release 1.1. Its one RTL
change is the reset synchronisers' output stage: each holds its output high
until the clock edge after the reset pin falls, so that every flip-flop
enters reset at an edge of its own clock. With the output falling at once,
as in release 1.1, a fall of ``rst_n`` shortly before an edge could send a
torn result: ``res_valid`` high with part of ``res_data`` cleared, or
``res_valid`` low with ``res_data`` not zero. The interface now states which
results still leave after ``rst_n`` falls (Candidate interface). The
partition is unchanged and was built again with the same result.

Release run
~~~~~~~~~~~

The release run was made on a clean clone with an empty ``build/`` folder,
every stage on 8 threads, with the targets of ``make signoff``, in four
parts in the same clone (run record "Release 1.2 run"):

============ =========== ================================================
Part         Commit      Result
============ =========== ================================================
first        539bfa5     partition built to GDS with its views, as in
                         release 1.1
second       03e48c1     top built to GDS, partition signed off
third        03e48c1     the top's whole sign-off run failed on clock
                         slew (73.8 ps at TT on 5 pins of one gated
                         tree's leaf net)
fourth       868be06     a stage splits the gated trees' spread leaf nets
                         on the routed top; the top built again from it
                         and signed off
============ =========== ================================================

On the release run's databases:

============================ ======================== ========================
Item                         vtx_part                 vtx_top
============================ ======================== ========================
whole sign-off run           SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
``signoff run --release``    SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
setup, SS                    +42.4 ps                 +88.9 ps
hold, FF                     +4.2 ps                  +18.5 ps (func), +18.6 ps
                                                      (shift)
clock slew, TT               29.1 ps                  55.4 ps
static drop VDD / VSS        0.45% / 0.49%            1.86% / 1.57%
judged DRC                   0 (36 of 156 windows)    0 (302 of 1,508 windows)
power, workload              55.7 mW                  452.2 mW
trunk shapes                 12 below M4              5 below M6
============================ ======================== ========================

The project's own checks in the same run: flat timing (setup +42.4 ps,
hold +4.8 ps, ``scan_en`` timed), the scan flush (4 of 4 and 5 of 5
chains), the scan scramble (16 of 16 results), the four-state reset and the
floorplan checks pass at both levels, the top's with 5.0% SLVT cells. The
manufacturability rule check fails on the clock trunks. ``make handoff``
collects the views, ``make check-views`` passes the top's abstract and its
timing views at SS, TT and FF (view minus routed top: setup +0.0 to
+1.4 ps, hold -1.4 to +0.0 ps; clock tree paths within 0.5 ps), and ``make
check-views-plant`` catches all nine planted faults.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Reset synchronisers: the output asserts at the next clock edge, and
  releases as before.
* Top flow: a stage after the trunk repair splits every leaf net of the
  routed top whose registers spread more than 30 um, gated trees included,
  with a buffer at each far group on the leaf net.
* Top floorplan check: the SLVT share against the specification's 32%, on
  the placed top in CI and on the final top in ``make signoff``.
* CI: the top's early sign-off run reads the placed top, so taps and the
  scan flops' paths are judged.
* Top bench: a ``reset_phase`` run, and the ``resets`` and ``ring_phase``
  expectations follow the interface's reset outcome.

Signed off and open
~~~~~~~~~~~~~~~~~~~

The sign-off command passes both levels, but the design is not signed off,
because the project's manufacturability rule check fails on the clock trunk
layers: 12 trunk shapes on 3 nets below M4 in the partition, as in release
1.1, and 5 on 2 nets below M6 at the top (2 in release 1.1), which reach at
most 0.987 um beyond a pin. The top's one repair pass left 7 and was not
kept. The fixed-wiring and closing-pass trials of release 1.1 are still
outside the flow.

Also open or estimated:

* Every path into or out of an SRAM bank (the banks' timing model is
  typical only), power (activity from a run without cell delays) and the
  top's static drop (each partition fed at one point) are estimates.
* Three mutant survivors of the partition are proved equivalent under the
  partition's input rules by ``formal/``, not killed by a test.
* The DRC deck samples windows of the die (36 of 156 in the partition, 302
  of 1,508 at the top), and ASAP7 has no LVS deck, so LVS traces metal to
  the cells' pins.
* The top's first ECO session stopped on DRT-1231 at two scan enable pins
  in the ingest, and its second session routed their nets again; the cause
  was not found.
* The clock tree stage splits the register tree's leaf nets only. The
  gated trees' leaf nets are split on the routed top, one buffer below
  their tree, and the highest clock slew at the top is 55.4 ps against
  60 ps.
* The benches cannot place a fall of ``rst_n`` within the setup time of an
  edge, and the timed gate-level run of the mend covers the synchroniser
  and the collector as a unit, not the routed top.

Release 1.1
-----------

Release 1.1 is the block built from the frozen RTL (commit ``fe091e5``) with
the flow of commit ``621fed9``: the same eight ``vtx_part`` partitions
around the ``vtx_top`` spine, routed to GDS on ASAP7 at 1.12 GHz, handed off
as the views that ``make handoff`` collects, with the rule scripts and the
integration guide. It replaces release 1.0. Its top timing views replace
release 1.0's, which were up to 47.1 ps (setup) and 54.6 ps (hold)
optimistic at SS. The top timing views are those that the view script of
commit ``838630a`` wrote from the release run's final top database, with
the clock tree paths corrected (After the release run).

Release run
~~~~~~~~~~~

The release run is one ``make signoff`` on a clean clone with an empty
``build/`` folder, every stage on 8 threads, from 14:22 to 20:28 (run
record "Release 1.1 run"). It ran in five parts in the same clone, because
top stages stopped four times and were fixed at their cause or around the
router's error; no fix changes an input of the partition, so make kept the
partition's stages:

============ =========== ================================================
Part         Commit      Result
============ =========== ================================================
first        1b670a7     partition built and signed off; the top's clock
                         tree stopped on its slew guard (6 clock pins
                         over 50 ps)
second       c20b6cc     top built to its first ECO, whose route stopped
                         on DRT-1231 (a pin without access point)
third        f385261     a retry in the same session stopped on looking
                         the pin's instance up
fourth       eaf448e     the retry in the same session stayed at 225
                         violations; stopped
fifth        621fed9     the ECO stages run again in a new session after
                         DRT-1231; the top built and signed off
============ =========== ================================================

On the release run's databases, ``signoff run --release`` was then run on
each level:

============================ ======================== ========================
Item                         vtx_part                 vtx_top
============================ ======================== ========================
whole sign-off run           SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
``signoff run --release``    SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
setup, SS                    +42.4 ps                 +74.3 ps
hold, FF                     +4.2 ps                  +16.7 ps (func), +18.6 ps
                                                      (shift)
clock slew, TT               29.1 ps                  25.0 ps
static drop VDD / VSS        0.45% / 0.49%            1.86% / 1.57%
judged DRC                   0 (36 of 156 windows)    0 (302 of 1,508 windows)
power, workload              55.7 mW                  452.1 mW
trunk shapes                 12 below M4              2 below M6
============================ ======================== ========================

The project's own checks in the same run: flat timing (setup +42.4 ps,
hold +4.8 ps, ``scan_en`` timed), the scan flush (4 of 4 and 5 of 5
chains), the scan scramble, the four-state reset and the floorplan checks
pass at both levels; the manufacturability rule check fails on the clock
trunks. ``make handoff`` collects the views, and ``make check-views`` passes
the top's abstract and its timing views at SS, TT and FF (view minus routed
top: setup +0.1 to +1.5 ps, hold -1.5 to +0.1 ps); ``make check-views-plant``
catches all eight planted faults.

After the release run
~~~~~~~~~~~~~~~~~~~~~

Two changes followed the release run. Neither changes a database of the
run.

* ``make ci`` failed once on a clean clone: the flow's Makefile makes the
  netlist and its constraints file by one rule with two independent
  targets, so under ``make ci``'s parallel jobs it ran the synthesis twice
  at once into the same files, and the netlist no longer parsed. The flow's
  sub-makes now run serially (commit ``5040a6e``). A serial ``make``, as
  in the release run, runs that rule once: the release run's synthesis logs
  hold one session at each level, and the next ``make ci`` wrote the same
  partition netlist as the release run, byte for byte.
* The top timing views' clock tree paths were wrong where a partition's
  clock pin gives the earliest or the latest arrival: ``write_timing_model``
  writes that pin's network latency without the partition's internal clock
  latency. At FF the maximum on ``clk`` read 197.0 ps (rise) against a true
  329.0 ps, below the minimum of 270.2 ps; at SS the minimum of ``clk``'s
  falling edge read 286.0 ps against 441.8 ps. The view script now writes
  each clock tree path from the clock latency with the internal latency
  counted in (commit ``838630a``), ``make handoff`` wrote the three
  corners' views again from the release run's final top database, and
  ``make check-views`` compares each clock tree path with the routed top's
  arrivals plus the partition view's own tree, within 0.5 ps. On the
  rewritten views it passes at SS, TT and FF, with the port figures
  unchanged (setup +0.1 to +1.5 ps, hold -1.5 to +0.1 ps); on the release
  run's first views it failed at SS and FF. ``make check-views-plant`` now
  plants nine faults, among them a maximum clock tree path 40 ps short, and
  catches all nine (run record "Release 1.1 run", Timing views rewritten).

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Clock trunk stage: both levels route their clock trunks alone after
  global route, with the lower layers closed except around the trunk pins,
  and release them to the detailed route with their guides.
* Spacing rule: the partition's trunks have single width and double
  spacing on M4 and M5, as the top's have on M6 and M7.
* Trunk repair: one pass at each level routes the trunks that the detailed
  route moved alone and routes their neighbours again.
* Top timing views: each corner's view carries the block's derating, with
  an early view beside it for hold.
* Shift-mode clock gate run: the top bench has an RTL-only run that checks
  the partitions' clock gates in shift mode.
* ``scan_en`` is timed in shift mode, with the tester's budget, in the top's
  shift hold repair and in the flat timing check, which also fails on any
  unconstrained endpoint.
* Top clock tree: a split leaf net's kept buffer moves to its group's
  centre.
* Top ECO stages: a route that stops on DRT-1231 runs again in a new
  session, and a route that leaves any violation stops the stage.
* Top timing views: clock tree paths with the partitions' internal clock
  latency, and a view check of them.

Signed off and open
~~~~~~~~~~~~~~~~~~~

The sign-off command passes both levels, but the design is not signed off,
because the project's manufacturability rule check fails on the clock trunk
layers: 12 trunk shapes on 3 nets below M4 in the partition and 2 on 1 net
(``register_clock_delay0_clk``, 0.205 um beyond a pin) below M6 at the top
lie away from their pins. The detailed router rips trunks up with the nets
of its repair workers and routes them again below the trunk layers, and one
repair pass a level repairs only one trunk (run record "Clock trunk stage
and repair"). A fixed-wiring trial outside the flow kept every trunk on its
layers at both levels; the top's result has one short between two trunk
nets, left by a later pass of the trunk stage. A closing pass of the trunk
stage, tried on the top after the release run, repairs it: the trial's top
then passed the rule check and a whole sign-off run. Neither change is in
the flow, since no ``make signoff`` with them has finished.

Also open or estimated:

* Every path into or out of an SRAM bank (the banks' timing model is
  typical only), power (activity from a run without cell delays) and the
  top's static drop (each partition fed at one point) are estimates.
* Three mutant survivors of the partition (the sweep tag loaded every
  cycle, twice, and an off-edge vote turned into a sweep) are proved
  equivalent under the partition's input rules by ``formal/``, not killed
  by a test.
* The DRC deck samples windows of the die (36 of 156 in the partition, 302
  of 1,508 at the top); a second draw of as many windows (``signoff run
  --only drc --seed 2`` on the release run's databases) also has no judged
  violation at either level, and ASAP7 has no LVS deck, so LVS traces metal to
  the cells' pins.
* The top's ECO route stopped once on DRT-1231 at a pin whose access point
  the routed database holds; the cause was not found, and the stage's new
  session routes the pin's net again.

Release 1.0
-----------

Release 1.0 is the block built from the frozen RTL (commit ``fe091e5``) with
the flow of commit ``d3ff684``: eight ``vtx_part`` partitions on the 52%
outline around the ``vtx_top`` spine, routed to GDS on ASAP7 at 1.12 GHz. It
is handed off as the views that ``make handoff`` collects, with the rule
scripts and the integration guide.

Release run
~~~~~~~~~~~

The release run is one ``make signoff`` on a clean clone of ``d3ff684`` with
an empty ``build/`` folder (run record "Clean sign-off run"). Its figures
are those of ``runs/signoff.csv``, the run table and the README. On the
same databases, ``signoff run --release`` was then run on each level, since
neither level has an open sign-off item.

============================ ======================== ========================
Item                         vtx_part                 vtx_top
============================ ======================== ========================
whole sign-off run           SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
``signoff run --release``    SIGNOFF PASS, 29 checks  SIGNOFF PASS, 30 checks
setup, SS                    +37.1 ps                 +90.2 ps
hold, FF                     +4.3 ps                  +13.7 ps (shift)
static drop VDD / VSS        0.45% / 0.49%            1.86% / 1.57%
die                          14,213 um2               148,321 um2
power, workload              55.7 mW                  452.4 mW
============================ ======================== ========================

The project's own checks in the same run: flat timing, the scan flush,
the scan scramble, the four-state reset and the floorplan checks pass at
both levels; the manufacturability rule check fails on the clock trunks.

Signed off and open
~~~~~~~~~~~~~~~~~~~

The sign-off command passes both levels, but the design is not signed off,
because two of the project's own checks fail:

* Clock trunk layers: 407 trunk shapes below M4 in the partition and 372
  below M6 at the top lie away from their pins. The detailed router takes
  lower layers off the trunk guides, also with the trunks routed alone
  (run record "Clock trunks below their layers").
* Top timing views: ``make check-views`` finds the top's Liberty views up to
  47.1 ps (setup) and 54.6 ps (hold) more optimistic than the routed top at
  SS, because the arcs carry neither the block's own 5% derate nor separate
  early arcs.

Views written after release 1.0 by the same flow step correct both causes,
with an early view beside each corner's view, and pass the view check on
the released top at every corner (run record "Top timing views against the
routed top"). Release 1.0's own views are the optimistic ones.

These rest on estimates: every path into or out of an SRAM bank (the banks'
timing model is typical only), power (activity from a run without cell
delays) and the top's static drop (each partition fed at one point).

Three mutant survivors of the partition (the sweep tag loaded every cycle,
twice, and an off-edge vote turned into a sweep) are neither killed by a
test nor proved equivalent in release 1.0. The proofs ``sweep_tag_inverted``,
``sweep_tag_always`` and ``edge_vote_sweep``, added after it, show all three
equivalent under the partition's input rules (Verification, Surviving
mutants). The DRC deck samples windows of the die (36 of
156 in the partition, 302 of 1,508 at the top), and ASAP7 has no LVS deck,
so LVS traces metal to the cells' pins.
