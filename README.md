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

The design is not signed off. Both levels are routed to GDS and have had a
whole sign-off run in both modes. The partition's run ends SIGNOFF OPEN on
one item, a fault of the command. The top misses hold in shift mode, clock
and data slew on a few pins and static drop, and both routed databases fail
the clock trunk layer rule. Every open item is listed in `signoff/pending`.
The RTL is frozen at commit fe091e5.

## Targets and results

All figures come from the RTL of commit fe091e5 and the runs in
`runs/runs.rst`: whole `signoff run`s of both levels (version 1.6d) on the
routed databases, timed on extracted parasitics with 5% OCV, setup at SS
(0.63 V, 100 C) and hold at FF, and the project's own scripts. SRAM paths
rest on the banks' typical-only model with 10% derating, so they are
estimates.

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, partition | 892.857 ps, setup and hold >= 0 | setup +16.1 ps (SS), hold +5.2 ps (FF), both modes | `signoff run signoff/vtx_part.toml` |
| core clock, top | 892.857 ps, setup and hold >= 0 | setup +57.5 ps (func, SS); hold +7.8 ps (func, FF), -30.8 ps (shift, FF, ring to core); timed by the partitions' views | `signoff run signoff/vtx_top.toml` |
| flat timing, both levels | setup and hold >= 0 | setup +16.0 ps (func, SS); hold -2.5 ps (func, FF, partition to top), -6.7 and -11.5 ps (shift, SS and FF, ring to core) | `scripts/flat_timing.sh` |
| throughput | one crossing per 28 cycles | 28 cycles | top bench, `+test=workload` |
| result offset | fixed, at most 256 cycles | 252 cycles, every crossing | top bench, `+test=workload` |
| cells | about 241,000 and 32 SRAMs | 262,865 at synthesis (8 x 31,988 + 6,961), 32 SRAMs | synthesis of both levels |
| partition utilization | 52% on the routed partition | 49.4% (51.6% with padding) | `scripts/layout_figures.tcl` |
| outline for 52% | joins the limits at RTL freeze | partition die 122.688 x 120.96 um (core 119.232 x 118.26 um, 14,840 um2 die, 50.1%), top die 532.224 x 289.98 um (154,334 um2) | `scripts/layout_figures.tcl` |
| channels | at most 12 um | 10.368 um | `make top-check` |
| SLVT | at most 32% of cells per level | partition 10.3%, top 4.2% | `scripts/layout_figures.tcl` |
| routing layers | M1-M5 partition, M1-M7 top | met at both levels | `signoff` routing |
| static IR drop | 0.6% partition, 2.4% top | partition 0.33%, top 3.16% (VDD), 3.07% (VSS) | `signoff` ir |
| DRC, LVS | clean | 0 judged DRC violations in the windows the deck sampled (partition 36 of 169, top 314 of 1,566); LVS (metal traced to cell pins, no LVS deck for ASAP7) passes at both levels | `signoff` drc, lvs |
| manufacturability rules | clean on both routed databases | reserved tracks and padding clean at both levels; clock trunks: 381 shapes below M4 in the partition and 260 below M6 at the top | `scripts/rule_check.sh` |
| coverage | 90% of lines and branches | partition 100% and 99.2%, top 100% and 100% | `signoff` coverage, in CI |
| mutants | 26 of 30 and 14 of 20 | partition 29 and 15, top 28 and 17 | `signoff` mutants, whole runs |
| scan chains | every chain shifts | partition 4 of 4, top 5 of 5 | `scripts/scan_flush.sh` on the final netlists |
| reset | no control output unknown after reset | passes at both levels | `scripts/reset_four_state.sh` on the final netlists |
| power | | partition 55.8 mW, top 452.8 mW with eight partitions | `signoff` power, workload run |

Only a `signoff` run that ends in SIGNOFF PASS at both levels signs the
design off. Every open sign-off item is listed in `signoff/pending` with its
figure and reason. The partition's `rtl` item is listed as a fault of the
command (`tool:`): the check finds registers without a partner that keep
their names in the final netlist. Equivalence against the synthesized
netlist (`equiv`) and the gate-level testbench (`gatesim`) stand in for it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model and solver unit tests, bench case regeneration, both testbenches with coverage and mutants under `signoff`, the partition flow through placement, the top through placement on the placed partition's views, early sign-off of both levels, the floorplan checks and the partition scan flush |
| `make part-handoff part-gds` | the partition from synthesis to GDS, with its hand-off views in `build/vtx_part/views` (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs, GDS) |
| `make top-gds` | the top from synthesis to GDS on the partition's views |
| `make signoff` | both levels from a clean checkout, `signoff run` on each, and the project's own checks below; it takes about three hours |
| `scripts/scan_flush.sh`, `scripts/reset_four_state.sh`, `scripts/flat_timing.sh`, `scripts/rule_check.sh` | scan shift, four-state reset, flat timing and manufacturability rule checks, each also run by `make signoff` |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

The project needs these installed tools: `signoff` (the project's sign-off
command, read `signoff help`), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, Yosys with
its built-in slang front end, Verilator, Icarus Verilog, KLayout and
Python 3.

## Documents

* `doc/specification.rst` and `doc/solver.rst`: what the block does, bit for
  bit
* `doc/interface.rst`: ports, registers and the outcome of every meeting of
  requests
* `doc/implementation.rst`: floorplan, clocks, power, routing, views and the
  manufacturability rules
* `doc/design_review.rst`: the review findings and the tests that cover them
* `doc/verification.rst`: the testbench runs, the netlist and layout checks,
  what they check and what they do not
* `runs/`: the run table and run records
