Run 12, clean build from a fresh clone
======================================

Run 12 was meant as the release build: ``make signoff THREADS=7`` in a fresh clone of commit ``a3160d7`` (run 11's
flow with the scan order by clock gate), with ``build/`` linked to an empty cache folder as DEVELOPERS.md describes.
It did not complete.

Stages
------

Synthesis to detailed routing took 54 minutes 41 seconds of wall time, with a peak of 20.8 GB (``/usr/bin/time``).
The scan order by clock gate left 1,859 hold buffers after global route, against 4,130 in run 11, with global
routing free of overflow (2.14% of gcells at 80% of capacity or more, against 2.18%). Detailed routing ended with 0
violations.

The ECO stage then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_beam_projection.row_dft.stage_block\[0\].hold_real\[1\]\[16\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 96 DRT-1231
   make: *** [flow/flow.mk:96: build/flow/6_2_eco.odb] Error 1

The pin belongs to a flop that no repair had moved, on a net that was routed again. Its access was covered by the
wires of an untouched neighbour. Commit ``fa5b2d3`` caught the error and routed the whole block again in the same
session, on its global routes; continued from the ECO stage in the same clone, that reroute ran 64 iterations and
stopped at 2,427 violations (1,163 shorts, 937 end-of-line keep-outs, 172 spacing), spread over the north and middle
bands. That fallback was removed. The ECO stage of commit ``8d3ae2b`` instead routes again the nets around every pin
of every net that it routes again, which took in 40,858 of the block's nets on run 12's database.

Continued once more from the ECO stage in the same clone with that commit, the ECO stage routed the 40,858 nets
again in 23 minutes to 0 violations (peak 21.3 GB). Before the ECO the routed block read setup +20 ps at SS and hold
0 ps at FF with its extracted parasitics.

Result
------

The run was still in its final stage when the work stopped, so no final database, views or sign-off verdict came
from run 12. Since the clone was continued twice after a change to the ECO stage, it would not have counted as one
clean build in any case. The release, the committed
hand-off views and the renewed record wait for a clean build that completes.
