Early sign-off of the placed top
================================

CI's flow job (``make ci-flow``) places the top on the placed partition's
views, but it ran the top's early sign-off on the synthesized netlist
(``1_2_yosys.v``). On a netlist the tap rule has nothing to judge, and the
netlist holds no scan flop yet, because the flow swaps and stitches the
flops in global placement. The early run now reads the placed top
(``3_2_place.odb``) with the placed partition's views, as the partition's
early run reads its own global placement. The top's floorplan check also
gained the SLVT verdict of the partition's check.

Both changes ran in ``make ci-flow`` on commit ``da35b25`` with 4
threads. The job took 18 min 31 s, with the top's early run from 09:41:28
to 09:42:03. The netlist run was repeated on the same build for the
comparison below.

Early run, before and after
---------------------------

====================================== ================ ================
Figure                                 netlist          placed top
====================================== ================ ================
placement (taps)                       N/A              PASS, 0 cells
                                                        over 30 um
timed endpoints                        7,670            12,552
exceptions that match no path          0 of 16          0 of 16
time                                   29.5 s           35 s
====================================== ================ ================

The placed run in CI::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 8 s
          note: only taps were judged, by the rows and by the 7761 of 7761 cells that lie on one
  PASS  constrained  19 of 19 items passed, 35 s
  PASS  sdc          22 of 22 items passed, 35 s
  PASS  exceptions   3 of 3 items passed, 35 s
  figures: timed_endpoints=12552 exceptions=16 excepted_endpoints=164 max_delays_ns=30.893
  SIGNOFF PARTIAL vtx_top (not signed off): 5 passed; not run: design, ...

Planted faults
--------------

The top was placed again into a scratch work folder with
``TOP_TAP_DISTANCE_UM=150`` on the make command line in place of 25. The
floorplan inserted 147 taps instead of 1,246, and the early run fails with
exit status 1::

  FAIL  placement    0 of 2 items passed, 6 s
          fail tapped_rows: 48.797 % (at most 2), of the rows lie over 30 um from a tap, as a row at (36.184, 127.17)
          fail taps: 4958 cells lie over 30 um from a tap: _05552_ at (53.919, 147.69), ... and 4953 more
  SIGNOFF FAIL vtx_top (not signed off): 4 passed; failed: placement; ...

A scratch copy of the project added an exception between two ports that
share no path to the functional constraints::

  set_false_path -from [get_ports ring_in] -to [get_ports res_valid]

The early run on the placed top fails on it::

  FAIL  exceptions   2 of 3 items passed, 34 s
          fail paths: 1 of 17 exceptions match no path in any mode: set_false_path at constraints/vtx_top_func.sdc:72
  SIGNOFF FAIL vtx_top (not signed off): 4 passed; failed: exceptions; ...

The netlist run fails on the same line, so the top's exceptions were
already judged on the netlist. What the placed top adds is the tap rule and
4,882 more timed endpoints, among them the SI and SE pins of the 2,440 scan
flops.

SLVT at the top
---------------

The top's floorplan check counts the logic cells as the partition's check
does, with fill, decap, taps and endcaps left out, and fails above 32%. The
partitions and banks are macros and are not counted. On the placed top in
CI::

  check: ok    SLVT 7.8% of 7761 logic cells, limit 32%

With the limit set to 5 in a scratch copy of the script, ``make top-check``
on the same database fails, and so does ``make check-floorplan-top`` with
``TOP_FINAL`` pointed at the placed top and ``-o top-final``::

  check: FAIL  SLVT 7.8% of 7761 logic cells, limit 5%
  Error: check_floorplan_top.tcl, 282 check: 1 failures in .../3_2_place.odb
  make: *** [flow/signoff.mk:70: check-floorplan-top] Error 2

Not run
-------

``make ci`` was not run as a whole, so only the flow job's time was
measured. No routed top was built, so the SLVT verdict has not run on a
final top. The release 1.1 figures give 4.2% there.
