Top timing views against the routed top
=======================================

The first hand-off views of the top failed the view check
(``make check-views``) at every corner. The check times each corner's view
in a wrapper and the routed top on its SPEF, with the same clocks, derating
and port environment, every port timed from or to its clock edge, and fails
where the view reads more than 5 ps more slack than the routed top. The
views were optimistic on 221 port checks at each corner:

::

  check_views: note  setup, view minus routed: -16.0 ps (res_valid) to +47.1 ps (ring_capture)
  check_views: note  hold, view minus routed: +20.9 ps (scan_in[0]) to +54.6 ps (ring_out)
  check_views: note  setup without OCV, view minus routed: -15.3 ps (res_data[47]) to -2.4 ps (cand_data[23])
  check_views: note  hold without OCV, view minus routed: +2.4 ps (scan_in[1]) to +57.4 ps (ring_out)
  check_views: FAIL  221 port checks where the view is more than 5.0 ps optimistic or timed alone

Both sides of every comparison come from the routed top of the clean run of
d3ff684 (the same netlist and SPEF) and the partition views of that run.

Causes
------

The comparison with and without derating separated four causes.

* The top's 5% derating inside the block was missing from the input
  constraints. The chip derates a view's delay arcs, but not its setup and
  hold constraints, so the block's own clock tree and input paths lost their
  derating. This gave up to 47 ps of setup and 43 ps of hold at the inputs at
  SS.
* A clock-to-output arc has one delay, and ``write_timing_model`` takes it
  from the late arrival. At SS the late arrival reaches the outputs 24.9 to
  41.9 ps after the early one, so output hold was optimistic by that much.
  A second arc of the same kind between the same pins does not help: the
  timer keeps only one of them (with both arcs in the view, the hold path to
  ``ring_out`` still used the late 1218.07 ps).
* The constraints' 10 fF port load stayed in the reduced parasitics of each
  output net, as it had in the partition's views, so output setup was
  pessimistic by up to 15.3 ps.
* ``write_timing_model`` counts the input's driving cell into each input
  constraint, and the chip adds its own driver ahead of the view, so the
  view's inputs saw the driver twice. For ``cand_data[16]`` at SS that is
  the BUFx4's 8.55 ps into the routed port net, against a residual of
  7.5 ps in hold after the first two fixes.

Fix
---

``views_top.tcl`` now writes each corner's view without derating, with the
port loads removed before the parasitics are read, and then rewrites it:

* Every setup and hold constraint takes the loss that the block's derating
  causes on its port, measured in the same session as the change of the
  port's worst slack with and without the derates, for each data edge, with
  the port timed from its clock's edge at the block's clock port. The
  driving cell's delay, read at the port net's loads, is taken out of each
  constraint.
* A second file for each corner, ``vtx_top_<corner>_early.lib``, holds the
  same view with every clock-to-output arc moved to the early arrival. The
  chip reads it for early paths (``read_liberty -min``) and the main view
  for late paths (``read_liberty -max``). The view check reads both in the
  same way.

The session prints what it changed::

  views: 302 constraint tables corrected for the block's derating and the driving cell, +14.9 to +47.3 ps
  views: 142 clock-to-output tables moved to the early arrival in the early view, by 24.9 to 41.9 ps

Result
------

============ ================================== ==================================
Corner       Before, view minus routed          After, view minus routed
============ ================================== ==================================
SS           setup up to +47.1 ps, hold up to   setup +0.0 to +1.7 ps, hold -1.5
             +54.6 ps, 221 checks fail          to +0.0 ps, passes
TT           setup up to +34.1 ps, hold up to   setup +0.1 to +1.7 ps, hold -1.5
             +37.8 ps, 221 checks fail          to -0.1 ps, passes
FF           setup up to +27.3 ps, hold up to   setup +0.1 to +1.5 ps, hold -1.5
             +27.9 ps, 221 checks fail          to -0.1 ps, passes
============ ================================== ==================================

Without derating on both sides the views are now pessimistic at the inputs,
by up to 50.0 ps in setup (``ring_capture``) and 39.2 ps in hold at SS, as
expected of constraints that carry the block's derating. The layout check of
the abstract passes as before. The check's planted faults (a late arc 40 ps
short for setup and, new, an early arc 40 ps long for hold) are each caught.

The partition's views were not changed. They move the clock-to-output arcs
to the early arrival at TT and FF only, and flat timing, not a view check,
is the partition's reference.
