Partition: clock tree to GDS
============================

The partition was carried from its placement (RTL of commit ``adcd485``) to
GDS with the stage scripts ``cts_part.tcl``, ``global_route_part.tcl``,
``detail_route_part.tcl`` and ``final_part.tcl``, on 8 threads. Clock tree
and repair loaded the slow (SS) and fast (FF) corners together, so setup
was repaired at SS and hold at FF.

Clock tree
----------

The tree builder put the four banks on a tree of their own and the
registers on another, so the banks are clocked about 150 ps before the
registers (placement parasitics, SS)::

  105.83         network latency u_vote.lane[0].u_bank.u_sram.u_ram/rclk
         261.87 network latency u_solver.xm_mult.rows[21]$_DFF_P_/CLK

Paths into the banks lose that time and paths out of them gain it. Setup
still closed, so the banks were left on their own tree. Hold repair with the
scan enable freed (so that the shift paths are repaired too) inserted 1,506
buffers, 4.1% of the cell area::

  [INFO RSZ-0046] Found 2927 endpoints with hold violations.
      final |      29 |    1506 |            0 |    +4.1% |  12.002 |   0.000 | u_solver.side_delay.stage[4][3]$_DFF_P_/SI

Routing
-------

Global route had no overflow, with 17.5% of the M2 to M5 capacity used
after the 0.25 adjustment. Repair on its parasitics added 52 hold buffers
and fixed 41 setup endpoints. Detailed route on M1 to M5 ended clean after
its optimization iterations (10,121, 1,275, 762 and finally 0 violations)
in 31 minutes, with 149,065 um of wire.

Results
-------

A whole sign-off run on the routed partition (``signoff run
signoff/vtx_part.toml``, version 1.6d) passed every check but ``rtl``:

====================== ==================================================
Figure                 Value
====================== ==================================================
setup slack            +22.6 ps (func, SS)
hold slack             +3.6 ps (func, FF)
clock skew             36.5 ps, mean latency 207 ps (SS)
utilisation            49.4% (cells, taps and banks over the core)
power                  55.8 mW on the workload (29.4 mW in the banks)
static IR drop         0.33% (limit 0.6%)
DRC                    0 violations (18,307 markers of rules that stock
                       blocks break too)
router violations      0
====================== ==================================================

The ``rtl`` check finds 7 of 7,132 registers whose next state differs from
the RTL (``u_peak.best_tbin``, ``u_peak.pair_tbin[0]``, and ``c_exclude``
and ``d_mask`` in three bank lanes) and 22 undecided solver registers. The
same netlist is equivalent to the synthesized one (``equiv``) and passes the
gate-level testbench, so the difference lies between the RTL and the
synthesized netlist as the check matches them. It has not been diagnosed.
