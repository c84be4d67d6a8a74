Layout of release 1.4
=====================

Run layout-14-1 was ``make final THREADS=8`` on a clean checkout of commit 40ed2b9, the
first commit with all six function mends, with an empty build folder. The flow is
release 1.3's, unchanged: synthesis at 640 ps, SLVT free to repair, pins placed from
release 1.2's final DEF, the ECO stage padding hold to 11 ps. The sign-off run full-8
took the same layout at commit 8e7731c, whose changes since 40ed2b9 reach synthesis
only through the bench's list of runs in ``design.json``: synthesis ran again, wrote
the same netlist, and no later stage ran. Run full-9 built the layout again from an
empty build folder at commit 1796c52, and it came out with the same final DEF.

Synthesis gave 26,760 registers against 26,919 for the RTL of commit 703c777 (release 1.3):
the append port lost its two-entry register slice and its dispatch register,
and the slices gained the search's entry marks and the counts of opens and closes. The
flow closed at its first attempt.

========================================  ===================  ===================
Figure                                    layout-13-5          layout-14-1
========================================  ===================  ===================
synthesized cells                         118,856              116,933
routed, setup at SS on the extraction     -12.9 ps             -11.0 ps
routed, hold at FF                        not kept             +4.4 ps
ECO stage, cells added and resized        not kept             262 and 95
final, setup at SS                        +13.5 ps             +7.7 ps
final, hold at FF                         +11.0 ps             +11.0 ps
cells placed and routed, spares included  145,955              140,957
SLVT share                                10.46%               13.22%
hold buffers, share of cell area          4.15%                3.66%
router violations, overflow               0, 0                 0, 0
final DEF SHA-256                         ce44ac4c             943d336d
========================================  ===================  ===================

The routed figures are on the flow's extraction of the routed DEF, and the final ones
on its extraction of the final DEF, one corner a session. The ECO stage took setup from
-11.0 to +8.1 ps in three passes (SLVT swaps and 262 buffers) and hold from +4.4 to
+11.0 ps, with 784 nets rerouted and 0 router violations.

.. code-block:: text

   eco: setup WNS at SS -11.0 -> 8.1 ps, hold WNS at FF 4.4 -> 11.0 ps
   corner: ss setup_wns_ps 7.7
   corner: ff hold_wns_ps 11.0

The worst setup paths at SS are inputs bound by their hold padding, as in release 1.3,
not the mended logic. The routed paths that the ECO stage mended were search compares
in slice 0 (``mid_union_end`` into ``sack_low_copy``).

=====================================================================  ==========
Worst setup paths at SS, layout-14-1                                   Slack (ps)
=====================================================================  ==========
``cpl_ready`` to ``u_cpl_port.out_data[39]``                           +7.7
``scan_in[4]`` to ``g_slice[0]...g_capture[3].received_ack[9]``        +7.8
``cpl_ready`` to ``u_cpl_port.out_data[28]``                           +8.0
=====================================================================  ==========

Setup keeps 5.8 ps less than in release 1.3. The worst paths are of the same class
and pass through no mended logic, and their slack moves with the hold buffers on those
inputs. It was left, since the goals are a 640 ps period and 10 ps of hold.

Scan enable
-----------

The shift mode now leaves ``scan_en`` free (the functional mode still holds it at 0),
so the switch between the last shift edge and capture is timed. ``make
scan-enable-report`` was run on this layout's final database and the flow's extraction,
one corner a session.

.. code-block:: text

   scan_enable: ss setup_endpoints 26919
   scan_enable: ss setup_tree_ps 353.9 564.4
   scan_enable: ss setup_slack_ps 1719.6
   scan_enable: ff hold_tree_ps 192.0 299.1
   scan_enable: ff hold_slack_ps 156.7

The 26,919 endpoints are the 26,785 scan flops' SE pins and 134 clock gate test enables.
The same report on release 1.2's final layout read 381.5 to 582.0 ps at SS, +1,681 ps
of setup and +164 ps of hold.
