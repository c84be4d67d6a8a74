Slice count from the first synthesis
====================================

The first synthesis of the full RTL at ``NUM_SLICES = 4`` (commit d84279a's parent
RTL, 07:12 and 07:40) gave far more cells than the plan's estimate of 84,000.

=====================================  ==========  ==========  =============
Run                                    Cells       Registers   Cell area
=====================================  ==========  ==========  =============
4 slices, first RTL                    213,138     52,173      30,570 um2
4 slices, queues cut to two entries    169,129     40,881      24,560 um2
=====================================  ==========  ==========  =============

The first netlist held a 16-entry resend queue (7,800 cells per slice), 4-entry
operation queues with wide read multiplexers (27,060 AO32 cells in all) and a
4-entry resend queue in the builder path. Cutting the queues to two entries, built as
register slices, took 44,000 cells off. Per slice the synthesis then counted about
33,500 cells, against the plan's 18,000: the SACK scoreboard's compare matrices
(about 15,000 cells, some 110 comparators of 31 bits) are the largest part, and the
plan had not counted them.

Four slices stay above the locked ceiling of 160,000 cells and well above the 110,000
cells that sign-off fits in one level on this machine. Three slices would give about
140,000. Two slices give about 100,000, which is the count nearest the 80,000-cell plan,
so ``NUM_SLICES`` is set to 2, within the accepted range of 2 to 4. The engine then
serves 512 connections with 22 macros.

The placed trial of the 4-slice netlist (07:25, ideal clock, scan flops, 5% OCV)
missed by 541 ps, and the one after the queue cut by 211 ps, at 76% utilization. Its
worst paths (merge 1 of the scoreboard, the record select into the resend queue, the
completion queue into the South merge, the port register slices) were fixed in the
RTL before the 2-slice layout; the 2-slice figures are in the run table.
