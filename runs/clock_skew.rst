Clock skew with the memories on the tree
========================================

The own clock report read 66.8 ps of skew at SS on route-2s-a and 62.6 ps on route-2s-b,
against 60 ps with the memories' clock pins as sinks. Both layouts took the memory clock
pins off the net before the tree was built, and hung each on a buffer of its own, fed
from the tree net that would clock it about 25 ps ahead of the register mean.

Cause
-----

Those buffers loaded 13 nets of the built tree. The 10,247 registers below them arrived
at 337.7 ps on average and 358.3 ps at the latest, against 330.2 and 346.7 ps for the
other registers. The memories themselves landed between 296 and 330 ps, up to 37 ps
ahead of the register mean instead of 25. Routing added most to the two BUFx4 stages of
the latest branch.

Trials
------

All on one placement, read by the flow at SS on the placement estimate:

===========================================  =========  ==================  ==========
Tree                                         Skew (ps)  Memories vs mean    Hold cells
===========================================  =========  ==================  ==========
memories off the net, 25 ps lead (before)    51.8       25 ps ahead, aimed  456 um2
the same with ``-max_skew 20``               dropped    insertion +70 ps
BUFx4 left out                               54.8
memories on the net, BUFx4 left out (now)    27.4       7 ps ahead          442 um2
===========================================  =========  ==================  ==========

The early schedule saved no hold cells, so ``flow/cts.tcl`` now leaves the memory clock
pins on the clock net for the tree builder and keeps BUFx4 out of its buffer list. The
plan's Clock plan records the change.

Result
------

On the routed layout route-4 (the flow of this change, RTL of commit aa57367), the own
clock report passed in both modes at both corners:

======  ===================  =========  =====
Corner  Insertion (ps)       Skew (ps)  Limit
======  ===================  =========  =====
SS      302.6 to 340.8       38.3       60
FF      198.5 to 227.3       28.8       60
======  ===================  =========  =====
