Hand-off views of release 1.1
=============================

Run handoff-3 was ``make handoff`` at eight threads in the clean clone of commit 697e439
in which ``make signoff`` (run full-5) had built release 1.0's layout, the margin ECO
and its final GDS. It took about two minutes and wrote the 16 views of release 1.1
into ``build/bromo_rte_margin/handoff`` from the ECO's layout margin-9, each Liberty view
in a session of its own from that corner's SPEF. The SPEF is the ECO's own extraction,
made as sign-off makes it. Every check of the hand-off rules passed.

.. code-block:: text

   handoff: VDD has 149 M9 straps, 149 M9 port shapes in the abstract, 0 straps missing
   handoff: VSS has 149 M9 straps, 149 M9 port shapes in the abstract, 0 straps missing
   check_sdc: build/bromo_rte_margin/handoff/bromo_rte_func.sdc loads
   check_sdc: build/bromo_rte_margin/handoff/bromo_rte_shift.sdc loads
   check_views: LEF macro bromo_rte, 326.538 by 252.180 um, 1329 signal pins, supplies VDD VSS
   check_views: bromo_rte_ss.lib loads, its 1329 pins match the LEF
   check_views: bromo_rte_tt.lib loads, its 1329 pins match the LEF
   check_views: bromo_rte_ff.lib loads, its 1329 pins match the LEF
   manifest: build/bromo_rte_margin/handoff/manifest.txt, 16 views of release 1.1, run bromo_rte_margin, at 697e439918369d18948399613a8bf237e8e56ff9

Timing views read back
----------------------

``scripts/check_handoff_timing.tcl`` reads each Liberty view into a top of its own,
which holds one instance of ``bromo_rte`` with every pin on a port of the same name,
and times it with the block's functional constraints from the hand-off SDC. It then
times the routed netlist flat, with the same corner's SPEF and the same constraints, and
compares the worst setup and hold slack of each interface. Both sides count the port
budgets from the clock port, with the reference register's clock arrival at that corner
added to each budget, because the view has no inner pin to refer to. Both read the
block's global derates. The check fails when a view cannot be read, when an interface
or a port has a timed path on one side and none on the other, or when a figure cannot
be parsed, but not on a difference, which is recorded here. The same 35 of the 1,263
interface ports, unused data bits, are untimed on both sides.

=========  =========  ==================  ==================  ==================
Interface  Direction  SS setup, hold      TT setup, hold      FF setup, hold
=========  =========  ==================  ==================  ==================
``ack``    input      -0.2, +0.9          -0.1, +0.9          -0.2, +0.0
``ack``    output     +0.0, -0.2          -0.2, -0.2          -0.2, -0.2
``app``    input      -0.2, +1.1          -0.1, +1.2          -0.1, +1.0
``app``    output     +0.1, -0.4          -0.4, +0.0          -0.4, -0.1
``dreq``   input      -0.1, +0.1          +0.0, +0.0          +0.0, +0.0
``dreq``   output     +0.0, +0.0          -0.5, -0.2          -0.4, -0.2
``drsp``   input      -0.2, +0.2          -0.1, +0.1          -0.1, +0.0
``drsp``   output     +0.0, -0.4          -0.2, -0.2          -0.4, -0.1
``seg``    input      +0.0, +0.1          +0.0, +0.0          +0.0, +0.0
``seg``    output     +0.4, +0.0          +0.1, -0.2          -0.2, -0.2
``cpl``    input      +0.0, +0.1          +0.0, +0.0          +0.0, +0.0
``cpl``    output     +0.3, -0.4          -0.3, -0.2          -0.2, -0.2
``rst_n``  input      -0.1, +0.1          -0.1, +0.0          +0.0, +0.0
=========  =========  ==================  ==================  ==================

The differences are the view's slack less the flat slack, in ps. Every view is within
0.5 ps of flat timing on setup and within 1.2 ps on hold, and the view reads hold up to
1.2 ps better on the West inputs. The worst flat figures at FF are +12.6 ps of hold on
``ack`` inputs and +13.9 ps on ``app`` inputs, and at SS +18.5 ps of setup on ``cpl``
inputs and +18.8 ps on ``ack`` inputs.

Counting the budgets from the clock port takes away the clock path that a port register
shares with the reference register, so the outputs read less slack here than under
the block's own SDC, in which they count from the reference pin. A trial of that on
release 1.0's layout read the outputs 15 to 24 ps lower at SS and 10 to 16 ps lower at
FF, and the inputs equal. The comparison covers the worst slack of each interface, not
every port, and only the ``func`` mode, and it was made with a propagated clock, the
block's derates and the drivers and loads of its constraints. A top with other drivers,
loads or derates was not tried.
