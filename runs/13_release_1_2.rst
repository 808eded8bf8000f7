Runs 23 to 26, release 1.2: the hold round and the sign-off of the derivative
=============================================================================

Run 23, the derivative from a fresh clone of ``549a7f3``
--------------------------------------------------------

Run 23 was ``make signoff BLOCK=cowbell_sch_u64 THREADS=8`` in a fresh clone of ``549a7f3``, with ``build/`` linked
to an empty folder: the first run of the ECO stage of ``9ca7ef8``. Its placed and global-routed databases equal run
22's (SHA-256), as the flow is deterministic at a fixed thread count. The ECO stage padded the beam projection subtree
(register skew 80.2 to 66.0 ps), buffered ``buffer_valid``'s clock, made the 22 BUFx2 that drive nets round the notch
BUFx6f, and then repaired on the extracted routed block:

.. code-block:: text

   [INFO RSZ-0034] Found 228 slew violations.
   [INFO RSZ-0038] Inserted 341 buffers in 219 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -6.029 | ... | u_sch.u_profile_store.lane\[0\].profile_ram.macro/wd_in[49]
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |   10.742 | ... | u_sch.malformed_count\[7\]$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.694 |  -0.806 | u_sch.tap_data[28]$_DFF_P_/D
       final |       0 |      45 |            0 |    +0.0% |   5.170 |   0.000 | u_sch.g_lane[2].u_score_lane.beam_2[5]$_DFF_P_/SI
   eco: 0 router markers
   eco: 60026 nets routed again

The fix of ``9ca7ef8`` closed the slew miss of run 22: ``electrical`` found no pin over its limit, and failed only
because its pending row was still listed. Sign-off failed on hold:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 172 s
           fail pending/*: nothing fails under the pending row cowbell_sch_u64:electrical: remove the row
   FAIL  slack        34 of 36 items passed, 175 s
           fail hold/func/FF: -0.000362 ns (at least 0), u_sch.u_matcher.match_eligible[40]$_SDFFCE_PN0P_/QN to u_sch.g_lane[1].u_score_lane.live_3$_DFF_P_/SI; 1 of 24335 endpoints miss, by 0.000362 ns in all
           fail hold/shift/FF: -0.000362 ns (at least 0), u_sch.u_matcher.match_eligible[40]$_SDFFCE_PN0P_/QN to u_sch.g_lane[1].u_score_lane.live_3$_DFF_P_/SI; 1 of 24335 endpoints miss, by 0.000362 ns in all
   SIGNOFF FAIL cowbell_sch_u64 (not signed off): 26 passed; failed: slack, electrical; open: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every other check passed, and so did the clock report (insertion delay 343.73 ps at SS and 210.12 ps at FF, skew
68.21 and 49.49 ps, SLVT 3.15%), the Liberty check and the abutment check (setup +616.63 ps at SS, hold +103.34 ps at
FF). The flat run of four instances read the same -0.36 ps inside each instance, alone and in the array, and failed.

The cause is the ECO stage's own reroute. It repairs hold with a 5 ps margin on the routed block's parasitics, then
routes again every net within 1 um of a changed cell and every net round the pins of those, 60,026 nets on the
derivative, clock leaves among them. The missed path is a scan input fed straight from the matcher's eligibility flop
on another clock leaf, and it had at least +5.17 ps before that reroute. A larger margin would only move the drift.
Commit ``8cac005`` adds a stage after the ECO stage, ``6_3_hold``: it extracts the rerouted block and, only where an
endpoint misses hold at SS or FF, repairs hold with the same margin, legalises the new buffers with every other cell
locked, and routes again only the nets of the new buffers and of the cells within 1 um of them, clock nets kept. A
block without a miss is passed on byte for byte. A trial on run 23's database (four threads) showed the wider reach
of the ECO stage would have taken 29,673 nets for 11 buffers; with the narrow one:

.. code-block:: text

   eco_hold: worst hold at ss 15.59 ps, 0 endpoints below 0
   eco_hold: worst hold at ff -0.36 ps, 1 endpoints below 0
   [INFO RSZ-0032] Inserted 11 hold buffers.
   max displacement            1.7 u
   eco: 11 cells new or changed
   eco: 622 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Extracted again, that trial database held hold at +5.09 ps at FF and +15.53 ps at SS, with setup +10.88 ps at SS.

Run 24, cowbell_sch with the flow of ``549a7f3``
------------------------------------------------

Run 24 ran ``make signoff THREADS=7`` in run 21's clone, pulled to ``549a7f3``. The ECO stage ran again with the
changes of ``9ca7ef8`` and wrote a database equal to run 18's (SHA-256 ``a10cbe98...``), so every later stage was
skipped by its input hash, and sign-off gave:

.. code-block:: text

   SIGNOFF PASS cowbell_sch: 30 passed; not applicable: frozen, antenna, levels, faults

with the own scripts passing, the flat run of four instances among them.

Run 25, the derivative's release build
--------------------------------------

Run 25 was ``make signoff BLOCK=cowbell_sch_u64 THREADS=8`` in a fresh clone of ``8cac005``, with ``build/`` linked to
an empty folder. ``9a32abf`` (the scan-shift bench takes its top from the script, since run 23 found it hard-wired to
``cowbell_sch``) and ``ba9178a`` (the hold round dates the copy it passes on) were pulled before its hold stage; no
earlier stage reads either, and the second touches only the branch that the derivative does not take. Its databases
equal run 23's up to the ECO stage (``6_2_eco.odb``, SHA-256 ``0b4fa229...``). The hold round then found the miss and
closed it:

.. code-block:: text

   eco_hold: worst hold at ss 15.59 ps, 0 endpoints below 0
   eco_hold: worst hold at ff -0.36 ps, 1 endpoints below 0
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco: 11 cells new or changed
   eco: 622 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Sign-off passed every check, with only the views and the record still open:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        36 of 36 items passed, 233 s
   PASS  clocks       10 of 10 items passed, 431 s
   PASS  ir           2 of 2 items passed, 778 s
   PASS  drc          3 of 3 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 926 s
   figures: bench_slot_cycles=1274 synth_cells=63455 die_area_um2=29652 core_area_um2=29652 cell_area_um2=9728.2 wire_length_um=4.4966e+05 power_mw=26.933 period_ns=1.0172 setup_slack_ns=0.01167 hold_slack_ns=0.005089 timed_endpoints=48874 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN cowbell_sch_u64 (not signed off): 28 passed; open: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every own script passed on its build:

.. code-block:: text

   PASS insertion delay, SS                   343.60 ps   limit  350.00 ps
   PASS skew at registers, SS                  68.11 ps   limit   80.00 ps
   PASS SLVT share (2091 of 66485 cells)        3.15 %    limit   35.00 %
   PASS insertion delay, FF                   210.10 ps   limit  350.00 ps
   PASS skew at registers, FF                  49.49 ps   limit   80.00 ps
   PASS liberty check at ss in func mode: ... worst difference -0.76 ps (grant_data[7] min_rise), limit 5.0 ps, 0 failing
   PASS setup  ss: worst slack   616.47 ps over 65 stream paths
   PASS hold   ss: worst slack   194.10 ps over 65 stream paths
   PASS setup  ff: worst slack   794.74 ps over 65 stream paths
   PASS hold   ff: worst slack   103.45 ps over 65 stream paths
   PASS flat array, every session and run
   scan shift: 8 chains, 11640 flops, PASS
   PASS every flop of the arrays is inside its declaration
   all items pass

The flat run inside ``make signoff`` stepped the clocks by 80 and 575 ps, the values derived from run 20. Derived from
run 25's own abutment and insertion figures, the allowed skew is 80 and 580 ps (integration notes, section Derivative
``cowbell_sch_u64``), so ``00b0bfd`` sets 580 ps and ``make flat_array BLOCK=cowbell_sch_u64`` ran again on run 25's
build; it passed every session and run. Its table is in the integration notes.

Sign-off's other figures: hold +11.4 ps at TT, setup +8.99 ns in shift mode at SS, drop 0.85% on VDD and 0.80% on VSS,
power 26.93 mW (clock 4.12, sequential 5.00, combinational 4.40, macros 13.42 mW, with 8.4 mW of assumed SRAM power).
Equivalence passed with 69 of 36,417 compare points (bits of the column DFT's ``link_imag``) resting on 20,000 random
cycles rather than a proof, and three mutants survived of the draw (survivors 9, 12 and 93: a beam-selection key bit,
lane 1's profile macro enable held on, and the selection's first-entry condition), within the bars.

Record and release
~~~~~~~~~~~~~~~~~~

``make handoff BLOCK=cowbell_sch_u64`` copied the fourteen views, committed in ``f96ee71`` with the derivative's pending
rows removed. ``signoff run signoff/cowbell_sch_u64.toml --record`` on run 25's build gave SIGNOFF PASS (29 passed,
``record`` not compared while it writes) and wrote ``runs/signoff.csv`` (``e105fa9``). ``make release
BLOCK=cowbell_sch_u64`` on the same build, with the checkout at ``e105fa9``, gave:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cowbell_sch_u64: 30 passed; not applicable: frozen, antenna, levels, faults

Hold buffers of run 25's final database by the end points they serve (``make hold_classes BLOCK=cowbell_sch_u64``):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 25
   * - functional paths
     - 860
   * - SRAM pins
     - 295
   * - scan hops
     - 224
   * - more than one class
     - 56
   * - total
     - 1,435

Power by group at the workload (``make stage_power BLOCK=cowbell_sch_u64``, 18.490 mW from Liberty and 8.4 mW
assumed) is in the power notes, section Power by group. The script first stopped on the ECO stage's two clock buffers
(``clock_pad_0``, ``clock_leaf_0``), which fitted no group; ``b96c6f7`` counts them as delay-trim and leaf buffers.

Drop maps of run 25 (``scripts/drop_map.py`` on the release run's instance voltages; blue none, red at the 2% limit;
north up): worst 0.80% on VSS and 0.85% on VDD, at the transpose buffer's pins, no bin over 2%.

.. image:: images/run25_drop_VSS.png
   :width: 45%

.. image:: images/run25_drop_VDD.png
   :width: 45%

Layout of run 25's final database:

.. image:: images/final_u64.png

Run 26, cowbell_sch with the hold round
---------------------------------------

Run 26 ran ``make signoff THREADS=7`` in the same clone, pulled to ``8cac005``. The ECO stage, whose reroute code
moved to ``flow/reroute.tcl``, ran again and wrote run 18's database once more (SHA-256 ``a10cbe98...``). The hold
round found no miss on its own extraction and passed that database on:

.. code-block:: text

   eco_hold: worst hold at ss 20.39 ps, 0 endpoints below 0
   eco_hold: worst hold at ff 2.67 ps, 0 endpoints below 0
   eco_hold: no hold miss, 6_2_eco passed on unchanged

The final stage, whose script now reads the hold round's database, ran again and wrote a database equal to run 18's
(``8f92905b...``), as is its netlist; the GDS differs only in the dates of its library and structure records. Sign-off and every own
script passed:

.. code-block:: text

   SIGNOFF PASS cowbell_sch: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS flat array, every session and run
   scan shift: 8 chains, 9998 flops, PASS

The copy kept the ECO database's date, so every later make ran the hold round again; ``ba9178a`` dates the copy, and
with it a second ``make final`` in that clone found every stage up to date.
