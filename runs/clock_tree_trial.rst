Clock tree trial
================

The clock plan splits the 380 ps insertion budget at SS into 130 ps for the trunk,
115 ps for the H-tree, 95 ps for the clock gate and leaf, 17 ps of late derate and 23 ps
of margin (design review, R6). This trial builds the tree on the placed two-slice
netlist (104,896 cells, 28,709 registers, 132 clock gates, 22 memories) and reads the
insertion at SS at each level, in a fresh session on the tree's database with estimated
wires. The tree uses SLVT buffers (BUFx4 to BUFx16f) and prices clock wires as M5.

The tree builder makes its own levels in place of a hand-placed H-tree. The trunk runs
from the pin at the southwest corner through three single buffers before it first
branches, and these four nets get the double-width, double-spacing rule on M6 and M7.

=====================================  ===========  ==============  ============
Point                                  Mean (ps)    Range (ps)      Plan (ps)
=====================================  ===========  ==============  ============
trunk end, first branch (level 4)      140.5        138.8 to 143.3  130
clock gate inputs (132 gates)          249.1        228.3 to 301.3  245
leaf buffer inputs (1,126 buffers)     299.5        285.8 to 324.0
register clock pins                    328.5        317.3 to 350.2  340
memory clock pins                      309.1        291.1 to 323.9  315
=====================================  ===========  ==============  ============

The trunk takes 10 ps more than planned and the upper levels 6 ps less, so the gates
are reached within 4 ps of the plan. The gate and leaf share is 79 ps on average. The
latest registers (350 ps) are the builder's slot and sequence registers in the north
strip above slice 1, where setup repair moved their clock later. With the 5% late
derate the latest pin reads about 368 ps, under the 380 ps budget, so the plan's split
holds with 12 ps of margin left on estimated wires.

After routing and extraction the trunk and tree are faster than estimated, and the
figures at every corner are these (the middle of early and late, ps):

======  ==========  =====  ==========  =========  ====
Corner  Registers   Mean   Memories    Memories   Skew
                                       vs. mean
======  ==========  =====  ==========  =========  ====
SS      286 to 323  301    263 to 297  -19        60
FF      189 to 216  201    173 to 199  -14        44
TT      222 to 252  235    204 to 232  -16        48
======  ==========  =====  ==========  =========  ====

On the routed tree the trunk ends at 119 ps at SS, 21 ps sooner than estimated.
The worst clock pin slew over all corners is 40 ps against the 60 ps limit at TT.

The memories' clock pins are taken off the tree before it is built, because the tree
builder would put them on a tree of their own far ahead of the registers. Each then
gets its own BUFx8 next to its pin (the pin is 25 fF), fed from the ungated tree net
whose arrival puts the memory 25 ps ahead of the register mean. Setup repair moves the
tree's arrivals (the register mean fell by about 75 ps in the repair session), so the
feeds are chosen again twice after it. The memories end 14 to 19 ps
ahead of the mean instead of 25, and the spread among them (34 ps at SS) brings the
skew at SS to the 60 ps limit. Hold buffers take 3.9% of the cell area against the 7%
limit, so the smaller lead costs no more than the plan allows.

The outline can stay as it is, but the skew at SS has no margin. A lead of
20 ps, or feeds from the leaf nets themselves for the memories that end earliest
(slice 0's records), would bring it down. The register spread of 37 ps at SS is the
tree builder's own and the repair's useful skew.
