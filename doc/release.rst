Daugava-VTX release 1.0
=======================

Release 1.0 is the block built from the frozen RTL (commit ``fe091e5``) with
the flow of commit ``d3ff684``: eight ``vtx_part`` partitions on the 52%
outline around the ``vtx_top`` spine, routed to GDS on ASAP7 at 1.12 GHz. It
is handed off as the views that ``make handoff`` collects, with the rule
scripts and the integration guide.

Release run
-----------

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
-------------------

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
