Bromo-RTE integration notes
===========================

You place one Bromo-RTE block per 400GbE port. This page lists what the chip around the
block must do and what you receive with it. The port behaviour is specified in the
Bromo-RTE interface page, and the block's construction in the Bromo-RTE plan.

Neighbours
----------

============================  ==========================================================
Neighbour                     Connects to
============================  ==========================================================
receive parser                ``ack_`` (West): ACKs and in-band configuration words
transmit framer               ``app_`` (West) and ``seg_`` (East)
NIC DMA read channel          ``dreq_`` and ``drsp_`` (North)
NVMe target controller        ``cpl_`` (South)
NIC clock spine               ``clk`` at the southwest corner
reset controller              ``rst_n`` (South)
scan controller               ``scan_en``, ``scan_in``, ``scan_out`` (South)
============================  ==========================================================

Rules for the neighbours
------------------------

- Reset the receive parser, the transmit framer and the DMA read channel with the
  block. The engine restarts its fetch tags at 0 after a reset, so a response to a
  fetch from before the reset must never arrive after it.
- Hold ``rst_n`` low for at least four cycles, and wait for a ready output before the
  first transfer. The sweep takes about 256 cycles.
- The DMA read channel must return fetches in request order, as 32-byte aligned host
  words, with the tag of the request.
- The transmit framer must append a connection's PDUs in sequence order, each starting
  where the previous one ended, and must keep taking ``seg_`` beats while an append
  waits for ``app_ready``. An append can wait for an ACK that waits for the East port,
  so a framer that stops ``seg_ready`` while an append waits can stop both for good.
- The target controller may free a command's buffer as soon as its completion arrives.
  The engine holds each completion until every earlier resend of its slice has left the
  East port.
- Open a connection before its first append, and close it only after its last command
  has completed or been abandoned. A close discards the connection's records without
  completions and drops the appends that were accepted before it and not yet stored.
  Open a connection again only after the response to its close.
- Program HOLDOFF to the network's round trip plus the resend path's queue. The engine
  repeats a lost resend only on an ACK that arrives after the hold-off, so keep the
  transmit side's retransmit timer or probe for a resend that draws no ACK.
- After scan shift, reset the block before functional traffic.

Timing at the boundary
----------------------

Every input enters a port register and every output leaves one, so the block asks
only for the budgets below, counted from the mean clock arrival at its registers.

=========  =============================  ======
Interface  Delay outside the block        Edge
=========  =============================  ======
``ack_``   340 ps                         west
``app_``   270 ps                         west
``dreq_``  305 ps                         north
``drsp_``  305 ps                         north
``seg_``   270 ps                         east
``cpl_``   370 ps                         south
``rst_n``  370 ps                         south
``scan_``  370 ps (func), 2.5 ns (shift)  south
=========  =============================  ======

Each input is driven by the equivalent of ``BUFx4_ASAP7_75t_R`` and each output drives
5 fF.

Power
-----

The block's supply pins are its M9 straps (VDD and VSS). Feed them from the chip's
mesh along their length. The static drop inside the block is held to 3% of each rail at
TT with 5 mW for each 256x128 macro and 3 mW for each 256x64 macro.

Hand-off views
--------------

``make final`` writes the GDS, the final DEF and database, the netlist and the SPEF into
``build/bromo_rte/final``. ``make handoff`` writes the block's abstract
(``bromo_rte.lef``), a Liberty timing view for each corner (``bromo_rte_ss.lib``,
``bromo_rte_tt.lib``, ``bromo_rte_ff.lib``), the constraints of each mode, the clock
report per sink group at SS and FF, and copies of the final netlist, DEF, GDS and SPEF
into ``build/bromo_rte/handoff``. Each timing view is written with only its own corner
loaded, from the functional constraints without their driving cells, so its arcs leave
out the port driver, and you give your own drivers at the top. The kit has one set of
RC rules, so one SPEF serves every corner. Paths through the memories rest on their
typical-only timing view and are estimates.
