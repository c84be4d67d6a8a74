Equivalence miss at a chain end
===============================

Sign-off's equivalence check failed on both routed layouts of the first full pass. On
route-2s-a (run full-1) three registers differed from the synthesized netlist, and on
route-2s-b one did: ``g_slice[0].u_slice.u_search.g_slot[1].match_hit``. The final
netlist really computed another next state for that register. The fault came from the
second scan stitch of the placement stage, not from timing repair.

Cause
-----

Each stage's netlist was compared with the synthesized one, register by register, with
``scan_en`` held at 0. The power grid stage's netlist was equal, and every netlist from
placement on differed at the same register. Replaying the placement stage command by
command put the change at the second stitch, which runs after the incremental
timing-driven placement.

That placement repairs the nets at the chain ends, and afterwards ``scan_out[2]`` and
``scan_out[3]`` reached their port buffers through inverters that also drove logic. The
stitch walks back from ``scan_out`` through every buffer and inverter to find the chain's
last flop, and reconnects the deepest repeater's input to the new last flop. It moved two
shared inverters:

===============  =================  ==============  ===================================
Chain end        Shared repeater    Other loads     Input moved from, to
===============  =================  ==============  ===================================
``scan_out[2]``  ``_117192_``       one gate        ``record_start[3]`` to a bit of
                                                    ``g_search_buffer[1]``
``scan_out[3]``  ``rebuffer22178``  three           ``slot_hole_start[4]`` to a bit of
                                                    ``g_search_buffer[0]``
===============  =================  ==============  ===================================

The change shows rarely: 4,096 random vectors found no difference in the cone, and the
equivalence checker's counterexample gave D = 1 in the synthesized netlist and 0 in the
placed one. The three registers of full-1 fit the same mechanism, but that layout no
longer exists, so this was not confirmed there.

Fix
---

The stitch now stops walking back at the first net that has other loads, and takes a
repeater there as the driver to keep (``flow/scan_stitch.tcl``). A replay of placement,
clock tree, routing and the final stage with the fix gave a final netlist equal to the
synthesized one register by register, and the RTL against routed netlist proof passed
in 38 s. Sign-off's equivalence check on a layout built with the fix is recorded in the
run table.
