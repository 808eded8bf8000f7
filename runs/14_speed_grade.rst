Runs 27 to 29, the speed grade at 1228.8 MHz
============================================

Run 27, trial with the released RTL and flow
--------------------------------------------

Run 27 was ``make grt BLOCK=cowbell_sch_u64_f1229 THREADS=8`` on commit ``97d23b2`` before it was committed: the RTL
and flow of release 1.2, with the speed grade's SDC (813.8 ps, port budgets 288.1 and 408.1 ps) and the derivative's
held outline. Synthesis mapped the same 7,954.4 um² as the derivative, and the floorplan came out at 53.9%, as in run
25. Placement met the clock with the timing repair's own threshold-voltage swaps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Cells
     - SLVT
     - Utilisation
   * - placement (ideal clock)
     - -1.8 ps / -3.1 ps
     - -16 ps (ideal)
     - 67,612
     - 372 (0.6%)
     - 57.3%
   * - clock tree, repaired
     - -44.9 ps / -176 ps
     - +5 ps
     - 71,108
     - 2,841 (4.0%)
     - 60.5%
   * - global route, repaired
     - -75.7 ps / -922 ps
     - +5 ps
     - 71,451
     - 3,377 (4.7%)
     - 59.7%

The path classes at global route after repair (``make path_classes CLASS_STAGE=6_1_grt``) put every miss in two
classes and the clock-gate enables that the same straps feed. Every other class met the clock, the matcher loop by
0.9 ps:

.. code-block:: text

   class                            WNS, ps  failing    TNS, ps  worst path
   matcher loop                         0.9        0        0.0  u_sch.u_matcher.group_score[0][2] -> u_sch.grant_word[16]
   matcher loop, conflict address     233.2        0        0.0
   matcher loop, conflict read        496.7        0        0.0
   macro write                        -63.3        9     -182.1  u_sch.init_busy -> ...lane[3].profile_ram.macro/addr_in[1]
   beam projection                     -4.9       22      -36.7
   parser and straps                  -75.7       22     -641.1  carrier_id[1] -> u_sch.malformed_count[7]
   clock-gate enables                 -30.2        3      -61.8  carrier_id[1] -> _111043_/ENA
   all                                -75.7       56     -921.8  36298 end points timed

The strap path runs 13 levels from the ``carrier_id`` port through the header check to the malformed and dropped
counts, every cell already SLVT after repair, and starts at 408.1 ps of the period. The initialisation flag is one flop
whose fan-out reaches the address and write pins of all four profile macros in both legs; after repair its path still
had edges of 110 to 180 ps through LVT buffers and a 154 ps wire into the macro pin. The repair had already swapped
threshold voltage and sized on both, so the two RTL changes of the specification (section Speed grade at 1228.8 MHz)
follow: ``carrier_id`` is registered at the pin, and each profile macro takes its own initialisation flag.

.. image:: images/run27_place.png
   :width: 600px

Run 28, the first two RTL changes
---------------------------------

Run 28 was ``make route BLOCK=cowbell_sch_u64_f1229 THREADS=8`` in a scratch copy of the working tree at ``d93dd67``
(the strap register and the initialisation flag of each lane), with the tree changes of ``ac2319b``: gates whose
flops spread over more than 50 um are cloned (57 gates split, against 21 in run 27), and the builder's dummy loads no
longer stop the split of long leaf nets. Synthesis kept the four ``lane_init`` flops. The tree at the clock stage's
estimate spread 214.3 to 302.6 ps (88.3 ps), against 195.6 to 314.3 ps (118.8 ps) in run 27.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Cells
     - SLVT
   * - placement (ideal clock)
     - -0.0 ps / -0.0 ps
     - -15 ps (ideal)
     - 67,842
     - 515 (0.8%)
   * - clock tree, repaired
     - -1 ps / -4 ps
     - +5 ps
     - 71,775
     - 3,222 (4.5%)
   * - global route, repaired
     - -76.7 ps / -142 ps, 13 endpoints
     - +5 ps
     - 72,080
     - 4,014 (5.6%)

The strap and initialisation paths left the table. At global route one path class remained, from the sequencer's
burst state through the read-enable logic to the address select of each profile macro:

.. code-block:: text

   -76.7   9  u_slot_sequencer  u_profile_store  u_sch.u_slot_sequencer.burst_active -> ...lane[3].profile_ram.macro/addr_in[1]
   -30.2   9  u_slot_sequencer  u_profile_store  u_sch.u_slot_sequencer.burst_active -> ...lane[2].profile_ram.macro/addr_in[1]
   -17.7  19  g_lane[2].u_score_lane  top        u_sch.g_lane[2].u_score_lane.sum_4[8] -> u_sch.cand_score[46]
    -5.4  19  u_beam_projection  u_beam_projection  ...column_dft.stage_block[0].multiply.factor_imag[5] -> ...link_imag[33]

The repair at global route read this path at -5.4 ps inside its incremental routing, and -76.7 ps once the new
buffers were routed: the select leaves the sequencer with a 170 ps edge and crosses the die to the south-east leg
through two long-wire buffers (110 and 137 ps). The read enable is a function of four flops, so each lane now rebuilds
it from copies of them (``a96b524``), and run 29 starts from there.

The first try of the power recovery pass in this run, ``repair_timing -recover_power 100`` after setup repair,
started from that -76.7 ps and kept it, but took 367 endpoints down to it (setup TNS -34.1 ns), since the tool
accepts any change that keeps the worst slack. The pass was taken out of the stage before routing, and the stage
crashed twice on the project's own power figures before that (a path object read after a second search had freed
it). The flow's own recovery by threshold voltage replaces it.

Run 29, the per-lane read enable
--------------------------------

Run 29 was ``make signoff BLOCK=cowbell_sch_u64_f1229 THREADS=8`` in a scratch copy of the working tree with the RTL
of ``a96b524`` (all three changes) and the tree of ``ac2319b``. Its global-route stage ran without the power recovery
pass, which was still being written, and its ECO and hold stages were restarted with the fixes below as they were
found. It is a development build, not a release build. Synthesis mapped 8,028.2 um² (73.8 um² more than the
released RTL), held at the derivative's outline: 54.4% at the floorplan against the 54% target, and 23 lane copies
(five flags in each of four lanes, and the three burst-state copies of the sequencer counted there) kept apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Cells
     - SLVT
   * - placement (ideal clock)
     - -1 ps / -2 ps
     - (ideal)
     - 67,651
     - 189 (0.3%)
   * - clock tree, repaired
     - -2 ps / -6 ps
     - +5 ps
     - 71,581
     - 2,649 (3.7%)
   * - global route, repaired
     - -2 ps / -8 ps
     - +5 ps
     - 71,908
     - 3,195 (4.4%)
   * - detailed route, extracted
     - -21.4 ps / -58 ps
     - -7 ps
     - 71,908
     - 3,195 (4.4%)

Global routing used no gcell over its capacity (42 of 55,982 at 90% or more), and detailed routing ended with 0
violations. The placed timing stayed within 2 ps of the period before detailed routing, inside the 5% (40.7 ps)
aimed at. Routing cost 19 ps on the matcher loop's last cycle (``conflict_row`` to ``match_eligible``), as the plan
expected of the loop's routed margin.

The ECO stage's narrow reroute stopped twice with DRT-1231 on the scan input of an untouched flop
(``u_sch.u_rate_history.served_sum[41][11]``), a pin that its neighbours' kept wires left without access. The
stage now reroutes the nets within 2 um of such a pin's cell and routes again (``2f01f34``); the first version of
that retry read the pin from the stage's log, which is written late, and stopped as well.

The ECO stage padded two early clock subtrees (register skew 78.0 to 68.8 ps at SS), inserted 359 slew buffers,
resized one cell for setup and inserted 80 hold buffers, all on the routed block's extraction:

.. code-block:: text

   eco: worst setup at ss after repair 1.45 ps
   eco: worst hold at ss after repair 19.10 ps
   eco: worst hold at ff after repair 5.02 ps
   eco: 452 cells new or changed
   eco: 13383 nets routed again

13,383 nets were routed again, against 60,026 in run 25's ECO stage of the derivative. After the pin-access retry
(183 nets round the flop) the router stopped improving at 2,561 violations, 1,163 of them shorts and end-of-line
spacing against the supply rails all over the die, so the retry in the same session after a stopped route is not
sound. The hold round, which routes again the nets at the router's markers, took them to 0:

.. code-block:: text

   eco_hold: worst hold at ff 0.87 ps, 0 endpoints below 0
   eco_hold: worst setup at ss -1.70 ps, 1 endpoints below 0
   eco: 7 cells new or changed
   eco: 2561 router markers
   eco: 1871 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The final stage read setup +5.8 ps at SS (a beam projection multiply) and hold +5 ps at FF on its own extraction.

.. image:: images/run29_final.png
   :width: 600px

Sign-off of run 29 gave SIGNOFF FAIL with 27 checks passed and two failing: ``record``, since the speed grade has no
recorded figures yet, and ``electrical``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 159 s
   FAIL  electrical   7 of 13 items passed, 157 s
           fail slew/func/SS: 33 pins over; worst _074386_/B 0.4106 ns (at most 0.32), _074217_/B 0.4091 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 759 s
   PASS  drc          3 of 3 items passed, 776 s
   figures: bench_slot_cycles=1274 synth_cells=64279 die_area_um2=29652 cell_area_um2=10020 power_mw=32.544
            period_ns=0.8138 setup_slack_ns=0.005779 hold_slack_ns=0.003649
   SIGNOFF FAIL cowbell_sch_u64_f1229 (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold are met at every corner in both modes at 1228.8 MHz. The slew misses lie on nets that the hold round
routed again to clear the ECO stage's 2,561 markers, after the ECO stage's own slew repair; the hold round repairs
no slew. The fix is to avoid the stalled retry (route again in a fresh session) or to repair slew in the hold round,
and it is the next run. The clock report on the final database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew at registers
     - Release 1.2 (run 25)
   * - SS
     - 309.68 ps
     - 67.80 ps
     - 343.60 / 68.11 ps
   * - FF
     - 188.33 ps
     - 49.40 ps
     - 210.10 / 49.49 ps

SLVT is 4.92% of 68,942 cells (3,393). The power at the workload is 32.54 mW at TT with the bench at 0.8138 ns (clock
5.80 mW, sequential 6.22, combinational 6.08, macros 14.45), which gives about 46.5 mA per rail at 0.7 V, and the
static drop is 0.96% on VSS and 1.01% on VDD. The LEF written from run 29 matches release 1.2's LEF of the derivative
in outline, notch and every pin (``make check_dropin``). The Liberty models agree with the routed block within
0.75 ps at SS, TT and FF in both modes, and two abutted instances meet setup by +412.90 and +592.55 ps and hold by
+204.42 and +98.15 ps at SS and FF, which sets the allowed skew between instances at 75 ps receiver-later and 380 ps
receiver-earlier. The flat-array, scan-shift and four-state scripts had not finished when work stopped, so they are
not reported for run 29.

Checks of the level outside the layout
--------------------------------------

Until ``8cc9333`` the four-state run and the bench of this level compiled the bench without the 64-user define, so
``make xcheck BLOCK=cowbell_sch_u64_f1229`` simulated the 48-user ``cowbell_sch`` on the 48-user cases, and its
early check read the 48-user block's placed database. No figure of this record came from either. At ``8cc9333`` the
four-state run simulates the 64-user cell on the 64-user case ``reset_mid`` and passes (28 words compared, 3 slots,
16,399 cycles), and ``signoff run --early`` on the level's synthesized netlist gives SIGNOFF PARTIAL with lock,
exceptions, constrained (19 items) and sdc (20 items) passed; CI now runs that early check at every landing.
