# Daugava-VTX

Daugava-VTX is a diphoton vertex-time triangulator for a Level-1
timing-calorimeter trigger ASIC. For every bunch crossing it pairs the
photon candidates, solves each pair for the vertex position z and time t in
fixed point, and votes with bilinear weights into a 64 x 32 z-time
accumulator held in SRAM. The accumulator's peak is the crossing's result.
The block runs at 1.12 GHz on ASAP7 and takes one crossing every 28 cycles.
It has two levels: eight hardened partitions (`vtx_part`, four
`fakeregfile_128x64` banks each) around a spine that holds the top logic
(`vtx_top`).

![Routed top level](runs/vtx_top_route.png)

Release 1.3 is the release of record: the RTL frozen at commit 5ab7173,
whose reset synchronisers assert their output at a clock edge, with release
1.2's partition and the top laid out again from its trunk stage by the flow
of commit 7c170cb (run record "Release 1.3 run"). Both levels pass a whole
sign-off run and `signoff run --release` (SIGNOFF PASS). The design is not
signed off: the clock trunk layer rule fails in the partition, with 12 trunk
shapes below M4. The top meets all three manufacturability rules, with no
trunk shape below M6 (5 in release 1.2, 2 in release 1.1).

The flow routes the clock trunks of both levels in a trunk stage ahead of
the other nets; the partition's trunks keep double spacing on M4 and M5. At
the top, a closing stage then routes every trunk together once more and the
trunks that this moves out of their pins' cells again a few at a time, and
the detailed route holds the trunks as fixed wiring, which the router never
routes again. The partition's detailed route releases its trunks with their
guides, and one repair pass routes again the trunks that the route moved.
The top's shift-mode hold repair and the flat timing check time `scan_en`,
the top's ECO stages run again in a new session when their route stops on a
pin without an access point (DRT-1231), and a stage on the routed top splits
the gated clock trees' leaf nets whose registers spread along the spine.

The partition's flow does not hold its trunks fixed yet. A fixed-wiring
trial of the partition (`trials/fixed_trunks.tcl`, run record "Clock trunk
stage and repair") left 0 trunk shapes, and the rule check and a whole
sign-off run passed on it. A new partition layout changes its timing views,
so the top would then be laid out again from its clock tree.

## Targets and results

The figures come from the release 1.3 run (run record "Release 1.3 run";
8 threads a stage): the partition of the release 1.2 run and the top from
its closing stage to GDS, whole `signoff run`s of both levels (version
1.6d, `--record`), timed on extracted parasitics with 5% OCV, setup at SS
(0.63 V, 100 C) and hold at FF, and the project's own scripts on the same
databases. The run wrote `runs/signoff.csv`. SRAM paths rest on the banks'
typical-only model with 10% derating, so they are estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `signoff run signoff/vtx_part.toml` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff run signoff/vtx_top.toml` |
| release bars | `signoff run --release` passes | partition 29 checks, top 30 checks, SIGNOFF PASS | `signoff run --release` on the release run's databases |
| core clock, partition | 892.857 ps, setup and hold >= 0 | setup +42.4 ps (SS), hold +4.2 ps (FF), both modes | `signoff` slack |
| core clock, top | 892.857 ps, setup and hold >= 0 | setup +90.7 ps (func, SS); hold +18.5 ps (func, FF), +18.6 ps (shift, FF); port skew 36.9 ps (shift, SS); timed by the partitions' views | `signoff` slack |
| flat timing, both levels | setup and hold >= 0, both modes, every corner | setup +42.4 ps (func, SS); hold +4.8 ps (func and shift, FF), +14.8 ps (SS), with `scan_en` timed in shift mode and no unconstrained endpoint | `scripts/flat_timing.sh` |
| throughput | one crossing per 28 cycles | 28 cycles | top bench, `+test=workload` |
| result offset | fixed, at most 256 cycles | 252 cycles, every crossing | top bench, `+test=workload` |
| cells | about 241,000 and 32 SRAMs | 261,378 standard cells at synthesis (8 x 31,802 + 6,962), 32 SRAMs | `synth_cells` in `runs/signoff.csv`: the synthesized netlists' cells without the banks and the partition instances |
| partition utilization | 52% on the routed partition | 52.2% (54.6% with padding) | `scripts/layout_figures.tcl` |
| outline | die at most 14,330 um2 (partition), 150,000 um2 (top) | partition 117.504 x 120.96 um (14,213 um2), top 511.488 x 289.98 um (148,321 um2) | `signoff` goals, floorplan checks |
| channels | at most 12 um | 10.368 um | top floorplan check |
| SLVT | at most 32% of cells per level | partition 11.0%, top 5.0% | `scripts/layout_figures.tcl`, limit held by both floorplan checks |
| clock slew | at most 60 ps | partition 29.1 ps, top 54.2 ps (TT) | `signoff` clocks |
| static IR drop | 0.6% partition, 2.4% top | partition 0.45% (VDD), 0.49% (VSS); top 1.86% (VDD), 1.57% (VSS) | `signoff` ir |
| DRC, LVS | clean | 0 judged DRC violations in the windows the deck sampled (partition 36 of 156, top 302 of 1,508), and 0 in a second draw of as many windows on release 1.1's databases (`--seed 2`), which was not repeated on release 1.3's top; LVS (metal traced to cell pins, no LVS deck for ASAP7) passes at both levels | `signoff` drc, lvs |
| manufacturability rules | clean on both routed databases | top clean (0 trunk shapes below M6); partition: reserved tracks and padding clean, 12 trunk shapes below M4 | `scripts/rule_check.sh` |
| coverage | 90% of lines and branches | partition 100% and 99.2%, top 100% and 100% | `signoff` coverage |
| mutants | 85% of all, 70% of control | partition 29 of 30 and 15 of 20, top 30 of 30 and 18 of 20 with the RTL-only shift-mode bench run (17 of 20 by the design's own bench); every other survivor is caught by a later run or proved equivalent in `formal/` | `signoff` mutants, `formal/run.sh` |
| scan chains | every chain shifts | partition 4 of 4, top 5 of 5 | `scripts/scan_flush.sh` on the final netlists |
| scan scramble | first results after scan and both resets match the model | 16 of 16 results, 5 chains | `scripts/scan_scramble.sh` on the final netlists |
| reset | no control output unknown after reset | passes at both levels | `scripts/reset_four_state.sh` on the final netlists |
| power | | partition 55.7 mW, top 452.2 mW with eight partitions | `signoff` power, workload run |

Every open item is listed in `signoff/pending` with its figure and reason.
The manufacturability check (`scripts/rule_check.sh`) passes on the top and
fails on the partition's clock trunks: 12 trunk shapes below M4. The
partition's detailed route releases the trunks, and the router rips them up
with the nets of its repair workers and routes them again with jogs below
the trunk layers where signal wires took their tracks; one repair pass does
not bring them all back (run record "Clock trunk stage and repair"). The
hand-off check (`make check-views`) passes the top's LEF abstract and its
timing views at SS, TT and FF, which read within 1.4 ps of the routed top at
every port, and whose clock tree paths equal the routed top's within
0.5 ps, and `make check-views-plant` catches all nine planted faults
(release 1.3 run's top).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model and solver unit tests, bench case regeneration, both testbenches with coverage and mutants under `signoff`, the mutant proofs in `formal/`, the partition flow through placement, the top through placement on the placed partition's views, early sign-off of both placed levels, the floorplan checks and the partition scan flush |
| `make part-handoff part-gds` | the partition from synthesis to GDS, with its hand-off views in `build/vtx_part/views` (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs, GDS) |
| `make top-gds` | the top from synthesis to GDS on the partition's views, ECO stages included |
| `make top-handoff`, `make handoff` | the top's hand-off views (a late and an early timing view at each corner), and both levels' views with the rule scripts and guides in `build/handoff` |
| `make check-views`, `make check-views-plant`, `make port-slack` | the hand-off views read back against the routed top, the same check on planted faults, and the top's port slack against its budgets at each corner |
| `make signoff` | both levels from a clean checkout, `signoff run --record` on each, and the project's own checks below |
| `scripts/scan_flush.sh`, `scripts/scan_scramble.sh`, `scripts/reset_four_state.sh`, `scripts/flat_timing.sh`, `scripts/rule_check.sh` | scan shift, scan scramble, four-state reset, flat timing and manufacturability rule checks, each also run by `make signoff` |
| `scripts/fixed_trunks_plant.tcl` | planted faults for the check of the top's detailed route that every trunk held as fixed wiring kept its shapes, on a closing-stage database |
| `formal/run.sh` | equivalence proofs of the mutated modules that no bench run can tell apart |
| `trials/fixed_trunks.tcl` | the fixed-wiring route of the partition's clock trunks, which is not part of the partition's flow (run record "Clock trunk stage and repair"); the top's flow holds its trunks the same way |
| `trials/torn_result/run.sh [COMMIT]` | a timed gate-level run of the reset synchroniser and the collector, which counts torn result words over the phase of the `rst_n` fall, at the RTL of any commit (run record "Result unit: torn result word in a timed gate-level run") |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

The project needs these installed tools: `signoff` (the project's sign-off
command, read `signoff help`), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Yosys with
its built-in slang front end, SymbiYosys with Yices, Verilator, Icarus
Verilog, KLayout and Python 3.

## Documents

* `doc/specification.rst` and `doc/solver.rst`: what the block does, bit for
  bit
* `doc/interface.rst`: ports, registers and the outcome of every meeting of
  requests
* `doc/implementation.rst`: floorplan, clocks, power, routing, views and the
  manufacturability rules
* `doc/integration.rst` and `doc/rules.rst`: the block for the chip team,
  and how to run the rule scripts on another database
* `doc/release.rst`: releases 1.3, 1.2, 1.1 and 1.0, their runs and their open items
* `doc/design_review.rst`: the review findings and the tests that cover them
* `doc/verification.rst`: the testbench runs, the proofs, the netlist and
  layout checks, what they check and what they do not
* `runs/`: the run table and run records
