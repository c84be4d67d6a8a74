First ECO run on a failing layout
=================================

Run eco-5b was the first run of the ECO stage (``flow/eco.tcl``) on a layout that
missed timing: route-5b, the routed layout of the hold-off RTL of commit 98a4062, at
four threads. Route-5b missed setup at SS by 20.6 ps on 188 endpoints, nearly all from
the search's fresh flags through the record select into the hold-off check's compares.

=================================  ==============  ==============
Figure                             route-5b        after the ECO
=================================  ==============  ==============
setup WNS / TNS at SS              -20.6 / -1.20   -16.8 / -0.93
                                   ns              ns
failing setup endpoints            188             175
hold WNS at FF                     +3.4 ps         +6.3 ps
cells added, resized               0, 0            29, 82
nets rerouted                      0               259
router violations                  0               0
run time                           -               129 s
=================================  ==============  ==============

Lines from the stage's log:

.. code-block:: text

   eco: before, setup WNS -20.6 ps (TNS -1195.3) at SS, hold WNS 3.4 ps (TNS 0.0) at FF
   eco: pass 1, 29 cells added, 82 resized, 0 moved, 0 removed, 259 nets touched
   eco: pass 1, detailed route round 1 left 0 violations
   eco: after pass 1, setup WNS -16.8 ps (TNS -932.8) at SS, hold WNS 6.3 ps (TNS 0.0) at FF
   eco: pass 2, 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets touched
   eco: setup WNS at SS -20.6 -> -16.8 ps, hold WNS at FF 3.4 -> 6.3 ps
   Error: eco.tcl, 340 eco: setup WNS -16.8 ps at SS

The incremental route was clean in its first round, and the stage failed, as it
should, on the setup miss that repair could not close. Passes 2 and 3 found nothing more
to change and only routed and timed the layout again, which cost about a minute. The
miss was in the logic depth of cycle 7, so it was fixed in the RTL (commit 56c209e:
per-slot copies of the fresh flags, held holes on any hit), not by repair. The branch
that handles a router stop (DRT-1231) has not run on a real layout.
