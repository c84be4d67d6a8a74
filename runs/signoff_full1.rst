First whole sign-off
====================

Run full-1 was the first whole ``signoff run`` of Bromo-RTE, in both modes (``func``
first, then ``shift``), on the first routed layout route-2s-a. That layout was built from
the RTL of commit c8d88ff with a change of the completion fence then under edit, so the
RTL checks compared it with sources one change ahead of it, and the bench was one fix
behind. The verdict was SIGNOFF FAIL after 71 minutes at four cores.

=================  =========  ==========================================================
Check              Verdict    What it showed
=================  =========  ==========================================================
lock, design,      pass
size, placement,
crossings, grid,
lvs, macros,
parasitics,
corners, drc,
exceptions,
constrained,
clocks, sdc
slack              pass       36 of 36 items, setup and hold, both modes, SS and FF
structure          fail       35 unread inputs: the reserved bits of the port words and
                              the DMA beat's position fields, which the builder does not
                              read
bench              fail       ordering: an ACK right behind the freeing ACK of a waiting
                              append was judged, which the specification leaves free
coverage, mutants  error      the same bench run
equiv              fail       3 of 28,709 registers differ from the synthesized netlist
rtl                fail       468 registers differ from the RTL: the fence registers of
                              the change under edit
gatesim            fail       the bench judged words in the first reset cycle from a
                              random start, and required scan_out to be 0 in a netlist
power, ir          error      the same scan_out check in the workload run
electrical         fail       32 scan enable pins at 342 ps of slew against 320 ps at SS;
                              ``app_data[8]`` had lost its port buffer to setup repair
=================  =========  ==========================================================

Lines from the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2352 s
   FAIL  electrical   10 of 13 items passed, 2342 s
           fail slew/func/SS: 32 pins over; worst u_builder.g_entry[4].stored_start[0]$_DFF_P_/SE 0.342 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: app_data[8]
   FAIL  equiv        5 of 6 items passed, 666 s
           fail registers: 3 of 28709 registers' next states differ from the synthesised netlist
   PASS  drc          3 of 3 items passed, 3548 s
           note: 234075 markers lie in 18 rules that stock blocks break too, and are not judged

What followed: the bench now leaves a gap wherever the two West ports are not ordered,
takes no output before the first reset has acted, and no longer checks ``scan_out``
(commits 8614976 and 5ef47b7), and all eight runs pass under sign-off. The flow keeps the
port buffers and repairs the scan enable tree with its case analysis lifted; on the
next routed layout (route-2s-b) 13 scan enable pins were still over, at 331 ps worst, by
the flow's own reading. Still to do: list the unread reserved inputs under
``[[allow]]`` with their reason, find the three registers that equivalence could not
match, and run the whole sign-off again on a layout built from one commit. The
equivalence miss has not been diagnosed.
