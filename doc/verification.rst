Verification
============

Each level has a self-checking SystemVerilog testbench that replays case
files generated from the reference model (``model/vtx_model.py`` and the
solver's ``model/vtx_solver.py``) by ``tests/gen_part_cases.py`` and
``tests/gen_top_cases.py``. The benches were written from the specification
by engineers who did not write the RTL. They check every cycle: a result
may appear only in its slot, with the model's word, and ``res_data`` must be
zero between results. CI regenerates the case files and fails if they
differ from the committed ones.

Top-level runs
--------------

============== ==============================================================
Run            What it checks
============== ==============================================================
workload       300 full crossings every 28 cycles; prints the measured
               ``cycles_per_crossing`` and ``result_offset_cycles``
sparse         empty crossings and frames whose first beats are below
               threshold (DR1)
malformed      gaps, late last beats, 28 and more beats, overlong, early and
               double-early frames, and the stray-frame sequence (DR2, SR1)
ring           updates at all 28 frame phases and during transfers, capture,
               shift, status and read-back (DR3, SR2)
sweep          sweeps within three slots behind a vote in every partition,
               and tag wrap over 51 crossings per partition (DR4)
saturation     saturating and tied single-vertex crossings
resets         each reset alone in mid-traffic, both at minimum length, an
               access in the first cycle after each, the ready boundary
               (DR5, SR3, SV4)
ring_phase     updates and resets of either domain at eight sub-cycle phases
               and eight handshake steps (SR2, SV3)
============== ==============================================================

Partition runs
--------------

============== ==============================================================
Run            What it checks
============== ==============================================================
workload       frames 224 cycles apart, 28-beat and one-beat frames
sweep          sweeps 1 to 3 slots behind a vote in every bank and slot (DR4)
tagwrap        a filled bin reused after 15 crossings, with and without pairs
               (SV2)
saturation     saturation, quarters lost off every edge and corner, pairs
               next to rounding steps of the solver, P in every octave
reset          resets in mid-traffic, during pair issue and bank clear, frames
               sent while ``vtx_ready`` is low (DR5)
config         configuration copies per crossing, pairs at P = pmin and
               pmin + 1 in both copies (DR3, SV5)
============== ==============================================================

The solver also has a unit bench (``scripts/solver_check.sh``) over 4000
model vectors, and ``scripts/scan_flush.sh`` shifts a pattern through every
scan chain of a level's placed netlist.

Results
-------

These come from ``signoff run`` with ``--only lock,design,bench,coverage,mutants``
on the RTL of commit adcd485.

=========== ======= ============== ================== ===================
Level       Bench   Coverage       Mutants, all       Mutants, control
=========== ======= ============== ================== ===================
vtx_part    6 of 6  100% / 99.2%   29 of 30           15 of 20
vtx_top     8 of 8  100% / 100%    28 of 30           17 of 20
=========== ======= ============== ================== ===================

The branch not covered in the partition is the radicand clamp of the
solver, which no input from a legal top reaches.

Netlist and layout checks
-------------------------

Besides the sign-off command, the project runs its own scripts on the final
netlists and databases. ``make signoff`` runs all of them after both
levels' sign-off runs.

========================================= =====================================================
Script                                    What it checks
========================================= =====================================================
``scripts/scan_flush.sh``                 shifts a pattern through every scan chain of a
                                          level's netlist and compares what comes out
``scripts/reset_four_state.sh``           starts every flop and SRAM word at X in Icarus,
                                          applies the resets at their minimum length, and
                                          fails if a control output or control register is
                                          X after reset or while frames pass
``scripts/flat_timing.sh``                times the top with all eight partitions flat in
                                          sta, in both modes at SS and FF, per path group
                                          and for the paths across partition pins
``scripts/rule_check.sh``                 the three manufacturability rules on a routed
                                          database
``scripts/check_floorplan.tcl``,          outline, rows, pins, banks, keep-out, channels,
``scripts/check_floorplan_top.tcl``       routing layers and scan chains against the plan
``scripts/layout_figures.tcl``            utilization with and without padding, channels and
                                          SLVT share, and the outline that 52% gives
========================================= =====================================================

Each was seen to fail once on a bad input: the scan flush on a netlist with
a broken chain, the reset simulation on a netlist whose partition reset
register was tied off, the flat timing on a top SPEF without one
partition's nets, and the rule check on databases with a planted violation
of each rule.

On the final netlists and databases of the first pass to GDS:

=========================== ============================== ==============================
Check                       vtx_part                       vtx_top
=========================== ============================== ==============================
scan flush                  4 of 4 chains (1,868 flops)    5 of 5 chains
four-state reset            passes                         passes
floorplan and scan targets  pass                           pass
rule check                  trunk: 381 shapes below M4;    trunk: 260 shapes below M6;
                            padding passes                 tracks and padding pass
flat timing                 (within the top)               setup +16.0 ps; hold -2.5 ps
                                                           (func, FF), -11.5 ps (shift, FF)
=========================== ============================== ==============================

The reset simulation counts ``scan_out`` as information only, because in
functional mode it carries the last flop of a chain, which may be a data
flop without a reset. It runs one power-up with both resets together at the
minimum length. Resets alone and in mid-traffic are run by the testbenches
on RTL only.

Surviving mutants
-----------------

The partition's survivors were each analysed, but not proved, because the
tool's proof cuts out the SRAMs:

* the tag counter with bit 2 inverted still runs through all 16 tags;
* a bank write with an all-zero mask changes no bit;
* the sweep tag loaded at turn cycle 2 instead of 39 only matters for a vote
  entering four or more slots later, which frames 224 cycles apart cannot
  give;
* an off-edge vote turned into a sweep of its own tag clears only bins that
  already read as zero.

Known weaknesses
----------------

* The ring tests accept any in-order sequence of configurations inside
  windows of a few ring cycles, because the exact frame on which a transfer
  applies depends on the clock phase.
* The sweep-behind-vote cases are aimed using the pipeline offsets; if those
  change the tests still pass but may lose their aim.
* ``vtx_data`` between results, scan shift through the RTL and shift mode
  are not checked by the benches. Scan is checked only by the flush
  simulation, without delays.
* The benches start with the SRAMs at zero; clearing of power-up contents is
  exercised only through resets after traffic, until gate simulation from
  random starts is run on the final netlists.
