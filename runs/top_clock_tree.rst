Top: clock tree against the partitions
======================================

The top's tree must clock its own registers at the mean clock arrival of
the partitions' registers, which is the partition's clock pin arrival plus
the insertion delay in its timing view (155 to 214 ps at SS from the routed
partition). All runs below are on the same top placement, with the routed
partition's views, at placement parasitics.

First tree: the tree builder alone
----------------------------------

``clock_tree_synthesis`` with the partitions as macro sinks put the eight
clock pins and the 17 clock gates on one macro tree, padded the register
tree with delay chains (up to 31 buffers) against the partitions' insertion
delay, and moved the clock multiplexer from the west pin to the middle of
the die. The registers behind clock gates were then clocked late by a gate
and two buffer levels::

  Clock clk
   374.66         network latency u_dealer.column[3].pmin_q[14]$_DFF_P_/CLK
          832.84 network latency u_collector.taken_valid[0]$_SDFF_PN0_/CLK
           458.19 skew

Hold repair at FF then inserted 3,108 buffers, and global route did not
converge within 50 extra iterations. The run was stopped.

Fix
---

``top_cts.tcl`` now builds the tree in parts:

* The multiplexers are held at their pins while the tree is built, and a
  root buffer beside the core clock's multiplexer drives the rest.
* The partitions' clock pins are taken off the core clock during tree
  synthesis, so the tree builder times only the top's registers. They are
  then driven by an H-tree along the spine (centre, two halves, four
  columns) from the root buffer.
* The core clock's 17 gates are moved from the register tree's leaves onto a
  second H-tree from the register tree's root, so that a gate and its own
  tree take the place of the register tree's lower levels.
* Delay buffers (BUFx4) go ahead of whichever side arrives first at SS,
  until the top's mean register arrival is within 12 ps of the partitions'.
* The trunk nets (84) get a rule of single width and double spacing on M6
  and M7.

Results
-------

================================ ============== ==============
Figure                           first tree     final tree
================================ ============== ==============
top register latency, SS         375 to 833 ps  about 400 to 500 ps
hold endpoints before repair     2,605          178
hold buffers inserted            3,108          1,335
global route overflow            not converged  0
================================ ============== ==============

The final tree's figures are from the run of the top flow that the README
names; the latency spread is the histogram of a probe run with the same
script, in 50 ps bins (502 registers from 400 ps, 1,681 from 450 ps, 30
from 500 ps). Most of the remaining hold buffers sit on scan shift paths,
which the repair times with the scan enable freed.
