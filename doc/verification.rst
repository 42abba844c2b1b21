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
resets         two crossings per partition over most bins right after
               power-up (DR5), each reset alone in mid-traffic, both at
               minimum length, an access in the first cycle after each, the
               ready boundary, ``rst_n`` falling in a result's slot and in
               each of the two cycles before it, a shift at the first
               ``ring_clk`` edge after ``ring_rst_n`` falls, which must
               still act, and shift mode with ``scan_clk`` held low while
               ``ring_clk`` runs (DR5, SR3, SV4)
ring_phase     updates and resets of either domain at eight sub-cycle phases
               and eight handshake steps, each reset falling one cycle
               before the step it is aimed at (SR2, SV3)
reset_phase    ``rst_n`` falling in each of the three cycles before a
               result's slot and in the slot itself, at 10%, 50% and 90% of
               the period and 3.5 ps after the edge, each case after a fresh
               reset and traffic. The result must leave whole exactly when
               its slot is no later than the cycle after the fall, and no
               later slot may carry a result
shift_gates    the saturation case, then one crossing per partition whose
               result leaves in shift mode with ``scan_clk`` running, to see
               that every partition's clock gates pass the clock
============== ==============================================================

The last run is not in the design's own list. The sign-off configuration
adds it as an extra bench with ``+test=saturation +shift_gates``, so it
counts for coverage and mutants but is not run in the gate-level simulation.
On the top's final netlist, with the partitions as RTL, ``scan_en`` shifts
the stitched chains, and the run fails in the first cycles of shift mode
with chain data on ``res_data`` (``res_data is efffffffffffffff while
res_valid is low``). On the synthesised netlist, which has no chains yet, it
passes.

Shift-mode clock gate check
---------------------------

With ``scan_en`` high every clock gate passes the clock, so a partition's
result register loads in every cycle and not only at the snapshot. A result
whose capture falls in shift mode therefore leaves with the peak and the
crossing counters as the snapshot restarted them. The ``shift_gates`` run
uses this to see the clock gates of every partition in the RTL, where the
chains do not exist.

After the saturation case the bench holds ``rst_n`` low for 8 cycles, so
that crossing k goes to partition k. From cycle 200 after the reset it sends
eight crossings, 28 cycles apart, each of six photons of one vertex at full
energy. From cycle 418, at the next low phase of ``scan_clk``, it raises
``scan_mode`` and ``scan_en`` together and lets ``scan_clk`` run, so that
every snapshot and capture happens in shift mode. Every result must then
carry its crossing's bx and 6 kept candidates, with peak, bins, votes,
rejects, vertex and saturation all zero. The flags are not compared,
because the ring's transfer after the reset may flag a frame. The run fails
if fewer than eight results leave within 320 ``scan_clk`` cycles, or if a
result leaves before shift mode.

Shift mode must start after the last beat (cycle 401) has left the ingest,
whose frame register would otherwise also load in every cycle, and before
partition 0 takes its snapshot. Entries from cycle 403 to 439 pass, and
entries in cycles 402 and 445 fail.

The check was seen to fail on a copy of the RTL in which ``scan_en_q`` of
partition 5 alone was held at 0:

.. code-block:: text

   [tb] shift-mode result of partition 5: bx=1285 peak=484 zbin=39 tbin=20 votes=15 rejects=0 kept=6 vertex=1 sat=0 flags=000000
   ERROR [saturation] cycle 4361: result of partition 5 in shift mode
   BENCH FAIL 1 errors in test saturation

On the frozen RTL all eight results have zero counts and the run passes.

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
reset          four crossings over most bins right after power-up, resets in
               mid-traffic, during pair issue and bank clear, frames sent
               while ``vtx_ready`` is low (DR5)
config         configuration copies per crossing, pairs at P = pmin and
               pmin + 1 in both copies (DR3, SV5)
============== ==============================================================

Every bank of both benches starts from a random fill, which the bank model
draws at power-up from ``+sram_seed=N``, or from the simulator's own seed
without it. In the partition run each crossing after power-up votes on about
215 of the 2048 bins with a peak under 200, so a bin that kept its power-up
count with the crossing's tag would raise the peak. A partition whose reset
clear ran as an ordinary sweep, so that bins with tag 0 kept their counts,
failed the first of these results in each of 60 fill seeds, and passed it
with the banks at zero. The results after a reset must match the model,
which starts from cleared banks. The results that still leave when
``rst_n`` falls are those given in the interface (Daugava-VTX interface,
Candidate interface).

The solver also has a unit bench (``scripts/solver_check.sh``) over 4000
model vectors, and ``scripts/scan_flush.sh`` shifts a pattern through every
scan chain of a level's placed netlist.

Results
-------

These come from ``signoff run`` with ``--only lock,design,bench,coverage,mutants``
on the frozen RTL, with the benches and the bank model of this release. The
``vtx_top`` row comes from a run with ``--only bench,coverage,mutants`` and
``-j 4`` on the RTL whose reset synchronisers hold their output until the
next edge, which includes the ``reset_phase`` and ``shift_gates`` runs.
``lock`` and ``design`` pass on the same sources in a run of their own.

=========== ======= ============== ================== ===================
Level       Bench   Coverage       Mutants, all       Mutants, control
=========== ======= ============== ================== ===================
vtx_part    6 of 6  100% / 99.2%   29 of 30           15 of 20
vtx_top     9 of 9  100% / 100%    30 of 30           18 of 20
=========== ======= ============== ================== ===================

The bench column counts the design's own runs, and the ``shift_gates`` run
passes as well. At a release only the design's own runs count, and there
the top catches 17 of 20 control mutants (85%), because the ``scan_en_q``
mutant of partition 5 is caught by ``shift_gates`` alone.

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
                                          and for the paths across partition pins, and
                                          fails on any unconstrained endpoint
``scripts/rule_check.sh``                 the three manufacturability rules on a routed
                                          database
``scripts/check_floorplan.tcl``,          outline, rows, pins, banks, keep-out, channels,
``scripts/check_floorplan_top.tcl``       routing layers and scan chains against the plan,
                                          and the SLVT share of the logic cells (fill,
                                          decap and taps left out) against its limit
``scripts/layout_figures.tcl``            utilization with and without padding, channels and
                                          SLVT share, and the outline that 52% gives
========================================= =====================================================

In ``shift`` mode the flat timing frees ``scan_en`` from its case analysis,
because with the enable held at 1 the timer drops the hold checks on the scan
flops' data pins. The port then drives the scan enable pins of the top's own
flops and the two enable registers, so the run gives it the input delay of
every other data input in shift mode (Daugava-VTX integration, Port budgets)
against the mean arrival of ``scan_clk``. A session fails when
``check_setup`` reports an unconstrained endpoint in either mode, or when its
report holds a line that the script cannot read. You can run it on other
constraint files with ``--sdc-dir``.

On the routed databases of the release run (Daugava-VTX release 1.0, Release
run), slack in ps, before and after ``scan_en`` was given its input delay:

=============================== ========= ========= ========= =========
Figure                          shift, SS shift, FF func, SS  func, FF
=============================== ========= ========= ========= =========
unconstrained endpoints, before 2,440     2,440     0         0
unconstrained endpoints, after  0         0         0         0
setup WNS, before               +4,173.1  +4,499.9  +37.1     +296.9
setup WNS, after                +2,327.0  +3,277.5  +37.1     +296.9
hold WNS, before                +15.0     +4.3      +15.0     +4.3
hold WNS, after                 -95.6     -58.4     +15.0     +4.3
hold misses, after              62        63        0         0
=============================== ========= ========= ========= =========

Every hold miss runs from ``scan_en`` to the scan enable pin of a top flop.
On the worst (``u_ingest.in_data[46]`` at SS) the enable arrives 35.1 ps
after the port, and the flop's clock 115.0 ps after that of the register
which the input delay refers to. These paths had no input delay in the
flow's shift-mode hold repair, and the shift-mode constraints hold
``scan_en`` at 1, so they were never repaired and the flat timing fails in
shift mode on these databases. The top's shift-mode hold repair now gives
``scan_en`` the same input delay. Run as the fast-corner hold ECO on release
1.0's ECO database, it took the shift-mode hold at FF from -65.4 ps to
+20.0 ps with 46 new or resized cells; no whole run of the current flow has
been timed flat yet. The coverage check was
seen to fail on two scratch copies of the top's constraints, one in func
mode without the output delay of ``scan_out[4]`` (1 endpoint) and one in
shift mode without the input delay of ``scan_in`` (5 endpoints).

Each was seen to fail once on a bad input: the scan flush on a netlist with
a broken chain, the reset simulation on a netlist whose partition reset
register was tied off, the flat timing on a top SPEF without one
partition's nets, the rule check on databases with a planted violation
of each rule, and the top's fixed-trunk check on a closing-stage database
with a trunk given one more segment and a trunk encoded as ROUTED
(``scripts/fixed_trunks_plant.tcl``, run record "Release 1.3 run"). The top's floorplan check failed on the placed top (7.8% SLVT)
with its limit set to 5% in a scratch copy (run record "Early sign-off of
the placed top").

``make ci`` runs both floorplan checks on the placed levels, and the early
sign-off run of each level on its placed database.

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

Scan scramble
-------------

``scripts/scan_scramble.sh`` checks the exit from a scan test on the final
netlists (SR3). You run it with ``make check-scramble``, or directly, with
``--work DIR`` for another build folder, ``--seed N`` for other random start
values and ``--cases DIR`` for other case files. It builds the top's netlist
with eight instances of the partition's netlist in Verilator, as the scan
flush does, and every flop and SRAM word starts at a random value. The bench
then runs these steps:

1. It shifts 16,384 cycles of random data into all five chains and checks
   that the first bits out of every chain are the bits shifted in.
2. It leaves shift mode and runs the functional clocks for two ``ring_clk``
   cycles on the scanned state.
3. It asserts ``rst_n`` and ``ring_rst_n`` together for three ``ring_clk``
   cycles, the minimum after an exit from ``shift`` mode in the
   specification (Clocks, resets and modes), and releases them.
4. It sends one beat in cycle 141, the last cycle in which a frame is
   discarded as unready, and 16 full crossings every 28 cycles from cycle
   400.
5. It captures the ring and shifts it out after the last result.

``scripts/scan_scramble_case.py`` writes the scan data, the candidates and
the expected results from the model with the default configuration. The
script regenerates them and fails if the committed case files differ.

============== ================================================================
Check          Passes when
============== ================================================================
chains         every chain returns at least 64 bits as they were shifted in
SRAM census    some words are not zero before the resets, and all 4,096 are
               zero in cycle 399
results        the 16 results match the model in their slots, the first with
               the ``unready`` and ``config`` flags, and ``res_valid`` and
               ``res_data`` are low in every other cycle from 0 to 1112
ring read-back the shadow holds the defaults, and the status shows ready,
               nothing pending or busy and exactly one transfer
============== ================================================================

On the final netlists of the first pass to GDS the run passes with seeds 1,
2 and 3:

=================== ==========================================================
Check               Result, seed 1
=================== ==========================================================
chains              5 of 5, 880 to 16,148 bits compared in each
SRAM words not zero 4,096 after the shift, 3,359 before the resets, none in
                    cycle 399
results             16 of 16 match
ring read-back      ``00850704000400002009`` (defaults, ready, one transfer)
run time            compile 213 to 253 s with two jobs, simulation 16 to 28 s,
                    under 5 minutes in all
=================== ==========================================================

The run was seen to fail on two bad inputs, neither of them committed. With
``ring_rst_n`` left high, so that the core reset acted alone, the core
applied a scanned configuration. The first result kept 14 candidates and had
no vote instead of 20 and 98, and the run stopped after 10 wrong results.
With one bit of an expected peak inverted, that result failed. Both resets
held for two or for one ``ring_clk`` cycle still pass. The ring's reset
synchroniser keeps the ring in reset for two edges after the release, so
this run cannot show that the three-cycle minimum is needed.

The run leaves out the following:

* Timing. The simulation has no delays, so the shift-mode hold paths from
  the ring to the core and the switch of the clock multiplexers are not
  exercised.
* Unknown values. The simulation has two states and starts from random
  values, not X.
* Capture cycles. ``scan_en`` and ``scan_mode`` fall together after the
  last shift.
* Other scan loads. Every run shifts the same committed data. The seed
  changes only the flops outside the chains and the SRAM words.
* Each reset alone after a scan test, and frames during the bank clear
  other than the one beat.
* A lone partition. Its chains and banks are covered only inside the top.

Surviving mutants
-----------------

The mutants check draws its mutants from the RTL, and the draw was the
same in every run of each level on the same RTL. These figures come from the
runs given under Results, with ``-j 2`` for ``vtx_part`` and ``-j 4`` for
``vtx_top``, on the benches, case files and bank model described above:

=========== ======= ============== ================== ===================
Level       Bench   Coverage       Mutants, all       Mutants, control
=========== ======= ============== ================== ===================
vtx_part    6 of 6  100% / 99.2%   29 of 30           15 of 20
vtx_top     9 of 9  100% / 100%    30 of 30           18 of 20
=========== ======= ============== ================== ===================

The command itself proved one more top mutant equivalent (``turn_active``
stuck at 1 in ``record_take``). Every other mutant that no run catches is
answered in the table, by a run that now catches it or by a proof in
``formal/``.

====================================== ========= ==============================
Mutant                                 Level     Answer
====================================== ========= ==============================
``held_rst_n`` of the core reset       vtx_top   caught by ``reset_phase``
synchroniser stuck at 0, so that                 and ``resets``, which expect
``sync_rst_n`` falls as soon as                  the result due in the cycle
``rst_n`` falls                                  after the fall to leave
ring clock multiplexer select stuck    vtx_top   caught by ``resets``, where
at ``func``                                      ``ring_out`` must hold in
                                                 shift mode while ``scan_clk``
                                                 is stopped
``scan_en_q`` of partition 5 stuck     vtx_top   caught by ``shift_gates``,
at 0                                             where partition 5 sends its
                                                 crossing's real counts in
                                                 shift mode instead of the
                                                 restarted ones, and proved
                                                 for ``func`` mode by
                                                 ``input_scan_enable``
tag counter with bit 2 of              vtx_part  proof ``frame_tag``
``next_tag`` inverted
``|write_mask`` stuck at 1 for         vtx_part  proofs ``bank_write_enable``
``d_write``, lanes 1 and 3                       and ``sram_write``
sweep tag loaded in every cycle but    vtx_part  proof ``sweep_tag_inverted``
turn cycle 39 (``sweep_tag_load``
inverted)
sweep tag loaded in every cycle        vtx_part  proof ``sweep_tag_always``
(``sweep_tag_load`` stuck at 1 in
``vtx_sweep``)
off-edge vote of lane 0 turned into    vtx_part  proof ``edge_vote_sweep``
a sweep (``entry_sweep`` stuck at 1)
``ready`` of partition 2 stuck high    vtx_top   proof ``sweep_ready_high``
after reset
``ready`` of partition 6 never reset   vtx_top   proof ``sweep_ready_kept``
====================================== ========= ==============================

You run every proof with ``formal/run.sh``, or some of them by name
(``formal/run.sh frame_tag``), and ``-o DIR`` puts the logs elsewhere than
``build/formal``. Each proof runs a copy of the RTL module with the mutation,
which ``formal/mutants.py`` writes, beside the RTL module in one check module,
and proves by k-induction (sby with yices) that the outputs agree in every
cycle. The script fails if a tool is missing, if a mutation no longer matches
the RTL text, or if a proof ends in anything but a pass. Logic that is the same
in both copies and takes nothing from the mutated part is cut out, its inputs
are asserted equal, and its outputs are taken as equal in both.

``bank_write_enable``
    The bank with ``d_write`` stuck at 1 against the bank. Both macros are cut
    out and their read data tied together. The proof shows that both banks
    make the same reads and change the same bits of the same words in every
    cycle, so the macros keep the same contents, and that the outputs agree
    from the fifth cycle after a reset. ``sram_write`` proves of the bank
    model that a write changes exactly the bits of its mask and that a read
    returns the word as it was before a write of the same edge.

``input_scan_enable``
    The partition's input registers agree from the first edge with
    ``scan_en`` at 0, as in ``func`` mode and as both sign-off configurations
    hold it. The proof covers ``func`` mode only. In shift mode the mutant
    keeps the clock gates of partition 5 closed, and the ``shift_gates`` run
    sees this in the RTL through the result register of partition 5.

``frame_tag``
    The partition against the partition with the mutated counter, which
    gives the crossings after a reset the tags 4, 1, 6, 3, 0, 5 and so on:
    the design's sequence with bit 2 of every even tag inverted. The proof
    relates every tag of the mutant to the design's by that relabelling,
    through the frame, the pair register, the solver's side band, the sweep
    and the bank stages. It watches one word of every bank, at any address,
    and proves that counts are equal and that a bin with a count carries the
    relabelled tag, taking the same of every word it reads but does not
    watch. It assumes the partition's input rules (Pair issue in the
    specification): frames at least ``TURN`` cycles apart and at most
    ``NCAND_MAX`` kept beats. It starts from zeros, as the command's own
    proofs do. The solver datapath, the peak and the result are cut out.

``sweep_ready_high`` and ``sweep_ready_kept``
    The mutated sweep runs beside the sweep of partition 2 or 6 of the top,
    on the same inputs. Its ``ready`` reaches only the partition's beat
    gate and the reset pipeline, which takes it ANDed with the ready of the
    other partition of the column. The proof shows that the sweep word,
    clear and tag agree, that the beat gate passes the same beats, and that
    the AND is the same, so the top with the mutant behaves as the top. It
    rests on the two partitions of a column clearing their banks in the
    same cycles and on the top dealing no beat before every partition is
    ready, which it proves on the way. ``rst_n`` is held low for its minimum
    of 8 cycles, the ring runs on the core clock and is cut out, and so are
    the solver datapaths and the hit data behind clock gates.

``sweep_tag_inverted``, ``sweep_tag_always`` and ``edge_vote_sweep``
    These sweep schedule proofs run the partition against the partition with
    the mutant, in one check module that the three share. With the tag load inverted or stuck at 1,
    the mutant's sweep tag follows the frame tag one cycle behind. Its sweeps
    in turn cycles 2 to 39 therefore carry the new crossing's tag where the
    design's carry the previous crossing's, and before the first load after a
    reset they carry 15 where the design's carry 0. With ``entry_sweep``
    stuck at 1, a vote whose bank 0 neighbour lies off the edge also sweeps
    the word it addresses in bank 0, with the vote's tag, which is always the
    design's sweep tag. In both cases the mutant clears bins that the design
    keeps, and the proof shows that no vote reads them again.

    The proof watches one word in one bank, both chosen freely, and takes the
    same of every other word that is read. A bin of the mutant must equal the
    design's, or read as zero while the design's reads as zero or holds a
    dead tag. A tag is dead when it is neither the frame tag nor the sweep
    tag, or when it is the sweep tag in turn cycles 7 to 39, after the last
    vote of the previous crossing has read the banks. The proof shows these
    invariants of the design on the way:

    * Pairs are numbered in issue order, and the number issued bounds the
      cycle of every issue, so the last pair issues by turn cycle 191 (Pair
      issue in the specification).
    * A pair in the solver belongs to the current turn, or to the previous
      one up to turn cycle 5, and carries that turn's tag. Every vote
      therefore carries the sweep tag, and no vote enters the banks in turn
      cycles 6 to 39.
    * Those 34 cycles are all sweeps, so at most four tag loads pass between
      two sweeps of a word, or five while a sweep is in the bank stages. A
      bin with a count holds a tag at most six loads old and never one that
      comes round to the frame tag.
    * No bin holds a count with the frame tag before the crossing's first
      vote is written in turn cycle 44.

    The margin of the sweep tag mutants is zero cycles. The last vote of the
    previous crossing enters the banks in turn cycle 5 and reads its word in
    cycle 6, the cycle in which the mutant's first sweep with the new tag
    writes, and it still reads the old word. The proofs assume the
    partition's input rules as ``frame_tag`` does, with the beats of a frame
    back to back, so that kept beats arrive in the first ``NCAND_MAX`` cycles
    of the turn (Frame rules and Pair issue in the specification). They
    start from zeros, prove at depth 4 and cut out the solver datapath, the
    peak and the result.

All nine proofs pass on the frozen RTL. One run of ``formal/run.sh`` took
769 s, of which 287 s for ``edge_vote_sweep``, 223 s for ``frame_tag``,
139 s for ``sweep_tag_always`` and 86 s for ``sweep_tag_inverted``. The
solver's time varies, and an earlier run took 990 s. Seven bad mutants, not
committed, made them fail: ``d_write`` stuck at 0 failed
``bank_write_enable`` on unequal writes in step 5, a tag counter that steps
by two failed ``frame_tag`` on the copy select, and a sweep word that never
steps failed ``sweep_ready_high``. A sweep tag that is never loaded failed
``sweep_tag_inverted``, and a sweep tag loaded with the next frame tag
failed ``sweep_tag_always``, both on the mutant's sweep tag in the second
cycle after the reset. An off-edge vote of lane 0 turned into a clear of its
word failed ``edge_vote_sweep`` on the clear flag of the first bank stage,
and sweeps that clear the bins of their own tag instead of the stale ones
failed it on the relation of the watched word, both in the induction step.

Known weaknesses
----------------

* The ring tests accept any in-order sequence of configurations inside
  windows of a few ring cycles, because the exact frame on which a transfer
  applies depends on the clock phase.
* The sweep-behind-vote cases are aimed using the pipeline offsets; if those
  change the tests still pass but may lose their aim.
* The benches have no delays, so no fall of ``rst_n`` or ``ring_rst_n``
  lies within the setup time of an edge, where the interface allows the
  fall to count in the next cycle. Every reset case therefore has one
  outcome, and a fall within the setup window is not simulated.
* ``vtx_data`` between results and scan shift through the RTL are not
  checked by the benches. The design's own runs enter shift mode only with
  ``scan_clk`` stopped, to show that the functional clocks do not reach the
  trees. Scan is checked only by the flush and scramble simulations, without
  delays.
* The ``shift_gates`` run sees only the result register's clock gate of each
  partition. The store, configuration and record gates share that gate's
  test enable but are not seen one by one, and the gates of the ingest, hit
  terms, dealer and ring are not seen at all. The run is left out of the
  gate-level simulation and of a release.
* Under ``signoff`` the banks take their fill seeds from
  ``+verilator+seed+1``, the bench runs start every register at zero and
  the mutant runs at all ones. Every run of both benches was also made by
  hand from random registers and banks (``+verilator+rand+reset+2`` with
  seeds 1 to 8) and all 112 passed, but these runs are not in CI.
* The bank model fills the banks in the command's gate simulation too, so
  its all-ones start has random bank contents. A four-state simulator keeps
  the banks at X.
* The proofs start from zeros. ``frame_tag`` and the three sweep schedule
  proofs hold only under the partition's input rules, and the ready proofs
  only with ``rst_n`` low for at least 8 cycles. Logic that a proof cuts
  out is taken as equal in both copies because its inputs are asserted
  equal.
* ``frame_tag`` and the sweep schedule proofs watch one word and take of
  every other word they read what they prove of the watched one. This rests
  on the watched address, and in the sweep schedule proofs the bank, being
  free.
* ``sweep_tag_inverted`` and ``sweep_tag_always`` have no cycle to spare.
  They rest on the last vote of a crossing entering the banks by turn cycle
  5 of the next turn.
