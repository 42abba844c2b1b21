Top: static drop
================

The top is fed at bump sites, one 16 um bump every 50 um for each rail,
given to the sign-off command as feed points on the M9 straps
(``scripts/bump_sources.tcl``). Each partition draws the 55.8 mW of its own
sign-off run. The limit at the top is 2.4% of 0.7 V.

The first whole run read 10.1% on VDD and 11.3% on VSS, with one feed point
per bump and the M8 and M9 mesh at a 20 um pitch::

  fail drop/VDD: 10.085 % (at most 2.4), 70.6 mV at part[4].u_part (66.804, 226.26)
  fail drop/VSS: 11.275 % (at most 2.4), 78.9 mV at part[0].u_part (66.612, 63.723)

The solver's per-segment currents (``ir/VDD.current.csv``), weighted by
each layer's resistance, put most of the loss in M9 and M8, then in the
partitions' M5 pins and the M6 and M7 straps above them. The mesh pitch
went to 6.4 um for each rail, and each bump was fed at four points along
every strap of its rail under it. The next run (``--only ir``) read 3.2%,
now with most of the loss in the partitions' M5 pins and the single-track
M6 and M7 straps. Those straps were then tried on every 16th track, but they took a
fifth of M6 from the signals that cross the keep-out, where M1 to M5 are
blocked. Global route needed 31 extra iterations, detoured them, and setup
missed by 1.9 ns at a clock gate enable in column 1 (global-route
parasitics), so the straps went back to every 40th track and the top was
routed with that grid.

================================== =========== =========== ============
Grid                               VDD drop    VSS drop    Run
================================== =========== =========== ============
mesh 20 um, M6/M7 every 40 tracks  10.1%       11.3%       whole run
mesh 6.4 um, M6/M7 every 40        3.16%       3.07%       ``--only ir``
mesh 6.4 um, M6/M7 every 16        not run     not run     congested
mesh 6.4 um, M6/M7 every 40        3.16%       3.07%       whole run
================================== =========== =========== ============

The partition's own drop (0.33% against its 0.6% share) comes on top. The
solver's voltage report lists each partition's supply at one point, its
centre, so the loss in the partitions' M5 pins may be overstated at the
top. That was not checked further.
