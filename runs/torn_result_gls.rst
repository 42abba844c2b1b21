Result unit: torn result word in a timed gate-level run
=======================================================

The core reset synchroniser drives the synchronous reset of the collector's
result registers, ``res_valid`` and the 64 ``res_data`` flip-flops, with no
register in between. Up to 539bfa5 the synchroniser cleared its output as
soon as ``rst_n`` fell. A fall shortly before a clock edge then reached the D
inputs of the 65 flip-flops at different times, and at that edge some of
them took the reset while the others took the result. An RTL simulation
changes the net at one instant and so only ever shows whole words. Since
5ab7173 a flop holds the output high until the next edge, and every load
enters reset at the same edge.

Run
---

The unit is ``vtx_reset_sync`` and ``vtx_collector`` from ``rtl/``, with
``vtx_pkg``, in a small wrapper. ``trials/torn_result/run.sh`` takes the RTL
from a given commit (or the working tree), writes only into
``build/torn_result/<commit>`` and runs these steps:

* Yosys (``read_slang``) maps the unit to the flow's cells: LVT, RVT and SLVT
  at SS, the flow's don't-use list and the flow's ABC speed script.
* OpenROAD places it at 50% utilization, runs ``repair_design`` and builds a
  clock tree from the partition flow's buffers. OpenSTA then writes the SDF
  at SS (0.63 V, 100 C) with wire delays estimated from the placement.
* Icarus Verilog 13 simulates the netlist with the kit's cell models, read in
  place, and ``$sdf_annotate``.

A fall of ``rst_n`` reaches the result flops through the synchroniser's
asynchronous clear (76.5 ps), a BUFx6f, the OR2x6 that joins it with
``merge_valid``, one or two levels of BUFx12f (fanout 10) and a NOR2 in front
of each D. The synthesis's ABC speed script inserted these buffers, and
``repair_design`` found nothing more to repair. The clock tree has 9.4 ps of
skew.

Icarus needs four workarounds to take the SDF, and the script applies them to
copies in the build folder:

* Icarus reads SDF values in the time unit of the cell models (1 ns, with a
  10 ps step) and ignores the file's TIMESCALE. The testbench therefore runs
  in ns that stand for the SDF's ps, which stretches every delay by 1000 and
  gives a step of 0.01 ps. The run checks this scale on the clock root
  buffer, whose simulated delay must equal its SDF value (48.59 ps in both).
  With the cell arcs given in ns, as an Icarus that honoured TIMESCALE would
  take them, the check failed (16.82 ps against 48.59 ps).
* Icarus 13 did not apply the SDF's INTERCONNECT delays to the cell pins
  (without ``-ginterconnect`` it rejects them, and with it they had no
  effect). ``annotate.py`` moves each wire delay to a delayed assignment in
  front of its pin, 3,561 of them in the run before the mend.
* The kit has models for RVT cells only. LVT and SLVT cells are simulated on
  the RVT model of the same function, while their delays come from their own
  libraries through the SDF.
* Icarus rejects COND entries and ignores the conditions on the models'
  paths, so each arc takes the cell's unconditional value. Of each SDF
  triple, the late value is used.

The testbench offers one word with all 64 bits set in column 3, which joins
the last merge stage, so that the word is in the last merge register in the
cycle before the result's edge. For each phase it releases the reset, sends
the word, drops ``rst_n`` at the phase and reads the pins half a cycle after
the edge. Phases run from 1000 ps before to 100 ps after the edge at the
``clk`` pin, in 2 ps steps (551 phases). A word is whole if ``res_valid`` is 1
with the word intact, reset if ``res_valid`` is 0 with ``res_data`` zero, and
torn otherwise, X included.

You can repeat either run with ``trials/torn_result/run.sh 539bfa5`` or
``trials/torn_result/run.sh HEAD``. Each takes about 30 s, prints every torn
word and exits with FAIL if it sees one.

Result
------

Before the mend, the word tore for every fall from 66 to 44 ps before the
edge (12 phases), which puts the window at 24 ps, give or take the 2 ps step.
Both kinds of torn word appear, with ``res_valid`` low over a non-zero
``res_data`` and with ``res_valid`` high over a cleared part of the word::

  torn result: 551 phases, 72 whole, 467 reset, 12 torn
  torn result: torn from -66 to -44 ps
  phase   -68 ps: res_valid 0 res_data 0000000000000000 reset
  phase   -66 ps: res_valid 0 res_data 00000000004c0000 TORN
  phase   -62 ps: res_valid 0 res_data 603df7ffffffc000 TORN
  phase   -56 ps: res_valid 1 res_data 7fffffffffffc800 TORN
  phase   -48 ps: res_valid 1 res_data 7ffffffffffffef7 TORN
  phase   -44 ps: res_valid 1 res_data 7fffffffffffffff TORN
  phase   -42 ps: res_valid 1 res_data ffffffffffffffff whole
  torn result: FAIL 12 torn words in 551 phases (539bfa5)

OpenSTA on the same netlist places the setup boundaries of the 65 flops
(the latest fall that still resets each one) between 94.6 and 67.6 ps before
the edge, a spread of 27.0 ps. Those figures include each flop's setup time,
the port's driving cell and the early clock at capture, which the simulation
leaves out, so their spread is the figure to compare with the simulated
window.

With the mended RTL the same script saw no torn word. A fall 914 ps or less
before the result's edge left the word whole and a fall 916 ps or more
before it reset the word, because ``held_rst_n`` keeps the output high until
an edge::

  torn result: 551 phases, 508 whole, 43 reset, 0 torn
  torn result: PASS, no torn word in 551 phases (aa453b5)

=========================== ======================= =======================
Result unit at SS           before (539bfa5)        after (aa453b5)
=========================== ======================= =======================
cells                       1,508                   1,509
phases, whole               72                      508
phases, reset               467                     43
phases, torn                12                      0
torn window                 66 to 44 ps before      none
                            the edge
=========================== ======================= =======================

The run after the mend was made at aa453b5, whose RTL is that of 5ab7173.

Not checked
-----------

* The run covers the unit alone. In the routed top, ``core_rst_n`` also
  reaches the ring core, the ingest, the dealer and the partitions' reset
  pipe, and its tree spans the die with more skew, so the top's window is
  not known.
* Wires are placement estimates. Nothing was routed or extracted.
* Only the SS corner was run.
* Icarus applies no timing check, so every flop takes its D at the instant
  of its clock edge and no X or metastability appears. A real flop has a band
  of about its setup plus hold time around its boundary (1.5 to 7.7 ps and
  16.5 to 18.6 ps for a falling D in these flops' SDF), which widens the
  window. After the mend, ``held_rst_n`` samples an asynchronous fall as any
  synchroniser stage does, and its metastability was not simulated either.
* Conditional arcs take the cell's unconditional value.
* Only one word (all bits set) and one column were sent.
* The ring synchroniser, ``ring_out`` and the clock gate enables, which the
  mend also covers, were not simulated.
