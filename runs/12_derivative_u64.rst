Runs 20 to 22, release 1.2: the derivative at 64 users
=======================================================

Release 1.2 hardens ``cowbell_sch_u64``, the frozen RTL at 64 users with seven macros, to the targets of
``cowbell_sch``, and keeps ``cowbell_sch`` at its release 1.1 content. One flow serves both blocks: ``BLOCK`` selects
the top, the build folder (``build/u64`` for the derivative) and the instance prefix (``u_sch.``), and the derivative
takes the width that 54% gives where ``cowbell_sch`` holds the outline of release 1.0. No RTL file changed.

Run 20, first pass of the derivative
------------------------------------

Run 20 built the derivative in the working checkout (``make final BLOCK=cowbell_sch_u64 THREADS=8``, flow inputs of
commit ``578bb66``) and then ran the views, the own scripts and ``signoff run`` on it.

Synthesis mapped 63,462 cells (7,954.4 um², 11,640 flops after scan), and the floorplan stage sized the outline at
210.384 x 140.94 um, 53.9% at the floorplan (specification, Derivative at 64 users). The floorplan check passed every
item. At placement the block held 65,503 cells at 56.1% with setup +5 ps at SS and no TNS, and no gcell reached 90%
of its capacity:

.. code-block:: text

   worst setup path by class at SS: slack (ps), start -> end
   matcher loop            324.4  u_sch.u_matcher.match_beam[1][2]$_DFF_P_/QN -> u_sch.u_matcher.match_eligible[1]$_SDFFCE_PN0P_/D
   macro read              258.6  u_sch.u_profile_store.lane[1].profile_ram.macro/rd_out[1] -> u_sch.g_lane[1].u_score_lane.snr_2[5]$_SDFF_PP0_/D
   macro write              59.6  u_sch.init_busy$_DFF_P_/QN -> u_sch.u_profile_store.lane[3].profile_ram.macro/addr_in[5]
   beam projection          35.1  u_sch.u_beam_projection.row_dft.stage_block[0].multiply.factor_imag[7]$_DFF_P_/QN -> ...
   other                     4.8  carrier_id[1] -> u_sch.malformed_count[7]$_SDFF_PP0_/D

The matcher loop, the known risk at 64 users, kept over 300 ps at placement and 220 ps after routing. The 19.2 um
channels between each leg's two profile macros leave 15.2 um between the halos, so, unlike at 48 users, they keep
their rows and take logic.

The tree stage put the latest register at 327 ps on placement estimates (303 ps at 48 users). Global routing ended
with no overflow and setup -20 ps at SS after repair. Every path short of it ran from ``init_busy`` to the write data
of profiles 0 and 1, through a buffer tree whose BUFx3 drove 45 loads with a 238 ps edge. Routed and extracted, five
such paths missed by up to 6.5 ps. The ECO stage now repairs setup before hold, and one threshold swap closed them:

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
          0* | ... |   -6.538 | ... | u_sch.u_profile_store.lane\[0\].profile_ram.macro/wd_in[49]
       final | ... |   10.742 | ... | u_sch.malformed_count\[7\]$_SDFF_PP0_/D
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT

The final database routed with 0 violations. Its clock report failed on skew, and sign-off failed two checks beside
``rebuilt`` and ``record`` (no views or figures of the derivative were committed yet):

.. code-block:: text

   PASS insertion delay, SS                   344.00 ps   limit  350.00 ps
   FAIL skew at registers, SS                  81.12 ps   limit   80.00 ps
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 98.638 ps (at most 60), u_sch.u_profile_store.buffer_valid$_SDFFE_PP0P_/CLK; 1 of 11640 pins over
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst place7336/A 0.3275 ns (at most 0.32), place7330/A 0.3217 ns (at most 0.32)
   SIGNOFF FAIL cowbell_sch_u64 (not signed off): 26 passed; failed: clocks, electrical, rebuilt, record

Each has its own cause, and each fix went into the ECO stage, the stage that sees extracted wires:

* Skew. 61 beam projection flops in the south-west channel hang under one clone of the unit's gate and were clocked
  at 263 ps, 14 ps before the next register, while the configuration's word gates ended at 344 ps. The tree builder
  balances on estimated wires. Where the extracted skew at the registers exceeds 70 ps, the ECO stage now puts a delay
  buffer at the root of the largest subtree whose registers all clock earlier than the latest less 70 ps. On run 20's
  routed database that is one BUFx2 after the beam projection gate, and the skew fell from 80.2 to 66.0 ps. A block
  within 70 ps is left as it is (``cowbell_sch``: 59.0 ps).
* Clock edge. ``buffer_valid`` hangs on an upper level of the register tree, 66 um from its driver, and saw 109 ps at
  SS. Every register clock pin over 64 ps at SS (TT edges are about 0.9 of SS ones) now gets a leaf buffer beside it.
  ``cowbell_sch``'s worst is 52.8 ps at SS.
* Data slew. Two BUFx2 in the south-east channel drive 143 um to the south-west channel, round the notch. The ECO
  reroute lengthened those nets by 12% after the ECO had judged their slew (274 and 287 ps before, 328 and 322 ps
  after). The derivative's ECO slew margin is 20%, ``cowbell_sch`` keeps 10%.

Everything else passed in run 20: DRC, LVS, IR drop (0.85%), setup +9.7 ps at SS and hold +0.7 ps at FF in both
modes, the bench, gate-level runs, coverage, mutants, equivalence, power (26.93 mW), the Liberty check (within
0.76 ps), the abutment check (hold +104.59 ps at FF, setup +613.65 ps at SS) and the flat run of four instances.

Run 21, cowbell_sch unchanged
-----------------------------

Run 21 rebuilt ``cowbell_sch`` in a fresh clone of ``60fddd4`` (the block variable, ``make final THREADS=7``).
Every database from synthesis to the final one equals run 18's by SHA-256; the final SPEF differs only in its date
line. Pulling the later commits (path classes by prefix, then the ECO changes) reran placement to global routing,
whose databases again equal run 18's, skipped routing, whose inputs were unchanged, and reran the ECO stage, which
found the skew at 59.0 ps, no register clock pin over 64 ps and no setup miss, and so did as in run 18.

Run 22, the derivative from a fresh clone
-----------------------------------------

Run 22 was ``make signoff BLOCK=cowbell_sch_u64 THREADS=8`` in a fresh clone of ``5b14e38``, with ``8895dad``,
``fd30d18`` and ``0855f2a`` (the ECO stage and the flat run's skew only) pulled before its ECO stage. Its databases
equal run 20's from synthesis to global routing. Its detailed routing was killed for memory while a ``cowbell_sch`` ECO
stage and run 20's sign-off shared the machine, and the same make was started again from the route stage. The ECO
stage padded the beam projection subtree and buffered ``buffer_valid``'s clock, as planned, and sign-off passed the
clocks this time (skew 66.2 ps, clock edges within 44.1 ps):

.. code-block:: text

   PASS insertion delay, SS                   347.00 ps   limit  350.00 ps
   PASS skew at registers, SS                  71.36 ps   limit   80.00 ps
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place7429/A 0.3596 ns (at most 0.32)
   SIGNOFF FAIL cowbell_sch_u64 (not signed off): 27 passed; failed: electrical, rebuilt, record

The 20% margin made repair_design act on the net round the notch, but it put the new buffer next to the driver, so the
detour stayed on a BUFx2. Commit ``9ca7ef8`` makes the driver of every such net a BUFx6f before repair_design (on run
22's routed database, 11 drivers, and the pin's edge falls from 302 to 202 ps at SS on route parasitics; none in
``cowbell_sch``). Its run was started and stopped by the end of the session, so it is not yet shown at sign-off. The
own scripts after the Liberty check, the views' record and ``make release`` were not run on run 22.

Setup is +2.1 ps at SS and hold +0.67 ps at FF in run 22, so the derivative's margins are thinner than
``cowbell_sch``'s. Run 21 gave ``cowbell_sch`` SIGNOFF PASS (30 passed) with the flow of ``0855f2a``.

.. image:: images/final_u64.png
