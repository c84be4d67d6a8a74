RTL freeze
==========

The RTL of Bromo-RTE is frozen at commit aa57367. Nothing under ``rtl/`` has changed
since, and later commits touch only the testbench, the flow, the checks and the
documents. The last RTL change before the freeze armed the slice assertions at the
first reset. With Verilator's random start state (seeds 1 to 3) the runs reset,
workload, ordering and edges then passed with assertions on, where the completion and
invalid-block assertions had fired at the first clock edges before.

What the frozen RTL gives
-------------------------

=========================================  ===========================================
Item                                       Figure
=========================================  ===========================================
slices, connections, macros                2, 512, 22
synthesized cells, registers               106,067, 28,653
cell area with macros, synthesized         45,678 um2
coverage (sign-off, mutants-3)             100% of lines, 99.5% of branches
mutants caught (sign-off, mutants-4)       28 of 30, 18 of 20 in control logic
=========================================  ===========================================

Outline
-------

The outline was computed once from that synthesis at 63% starting utilization, with
cells and macros counted over the core and the core 1.3 times as wide as it is high,
and ``flow/floorplan.tcl`` now holds it as fixed numbers of sites and rows. The plan's
Floorplan section gives the derivation.

=======  ======================  =========
Outline  Width x height (um)     Area (um2)
=======  ======================  =========
core     322.218 x 247.860       79,865
die      326.538 x 252.180       82,346
=======  ======================  =========
