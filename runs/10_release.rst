Runs 13 to 16, from the ECO stage to the release build
======================================================

Run 12's clone (a fresh clone of ``a3160d7``, carried on from the ECO stage after ``8d3ae2b``) had its final database
but no sign-off verdict, and its ECO stage had been run with 8 threads against the 7 of the stages before it. Runs 13
and 14 finish that database with 7 threads throughout; run 15 repeats the whole flow from a fresh clone of the flow
that run 14 used; run 16 is the release build, a fresh clone of the commit that holds run 14's views and record.

Run 13: the slew limit at FF
----------------------------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in run 12's clone at ``ece77da`` (the flow of ``8d3ae2b``; the
ECO stage run again, with 7 threads). Synthesis, floorplan, grid, placement, tree, global route and detailed route
were taken from run 12, since the content of their inputs had not changed. The ECO stage added 2 buffers for slew
and 48 hold buffers, routed 40,858 nets again, and ended with 0 violations. The sign-off:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 206 s
           fail slew/func/FF: 16 pins over; worst _080705_/A1 0.327 ns (at most 0.32), _080707_/B 0.327 ns (at most 0.32)
           fail slew/shift/FF: 16 pins over; worst _080705_/A1 0.327 ns (at most 0.32), _080707_/B 0.327 ns (at most 0.32)
   SIGNOFF FAIL cowbell_sch (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` failed because the committed views were still run 11's. Every other check passed, ``ir``, ``drc`` and
``rtl`` included.

Diagnosis. All 16 pins are loads of one net, ``net7250``: a BUFx10 (``place7251``) at (170, 75) um driving 73 gates
up to 30 um away, 22.5 fF of wire and 37 to 48 fF of pins. Timed with the FF libraries alone on sign-off's parasitics,
the driver's output slew is 20 ps and the far loads see 327 ps. With the SS libraries alone, on the same parasitics,
the far loads see 309 ps, under the limit (320 ps at every corner in the kit's libraries). Timed on the routed
database before the ECO stage (``6_route.spef``), FF alone already showed 8 pins over (worst 323.5 ps), while SS
alone showed the SS misses of that database over 320 ps, which the ECO stage's ``repair_design`` did fix. With SS and
FF both loaded in one session, ``repair_design`` had judged the slew at SS and left the FF misses.

Fix (commit ``4950851``): the ECO stage's ``repair_design`` takes a slew margin of 10%, which covers the 6% by which
FF exceeded SS on that net. No other stage changed.

Run 14: the views of the release
--------------------------------

The same clone at ``4950851``, ``make signoff THREADS=7 SIGNOFF_FLAGS=--record``: only the ECO stage and what follows
it ran again (1 h 04 min of wall time, peak 26.6 GB by ``/usr/bin/time``). The ECO stage found 2 nets over the slew
target, added 3 buffers to them and 48 hold buffers, routed 43,509 nets again and ended with 0 violations. Before the
sign-off, a session with the FF libraries alone on the ECO database's own extraction found no pin over 200 ps of slew
beyond 241 ps.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 136 s
   SIGNOFF FAIL cowbell_sch (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The electrical items now read ``slew/func/FF: 0 pins over; worst _068468_/A 0.2406 ns (at most 0.32)`` and
``slew/func/SS: 0 pins over; worst place5950/A 0.2693 ns``. ``rebuilt`` failed only because ``handoff/`` still held
run 11's twelve Liberty models; the LEF, the pin table and the SDC were equal. Every own script passed (clock report,
worst paths by class, Liberty check, abutment check, scan-shift simulation, four-state run, register names,
floorplan check). Run 14's views were committed under ``handoff/`` with ``make handoff``, and ``runs/signoff.csv``
was renewed by ``--record`` (commit ``81120f4``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 14
   * - setup WNS at SS (func)
     - +2.5 ps
     - +2.2 ps (the rate history's write data into its SRAM)
   * - hold WNS at FF / TT
     - +3.0 / +7.8 ps
     - +2.5 / +10.8 ps
   * - placed cells, cell area
     - 63,514, 9,126.9 um²
     - 61,178, 8,889.2 um²
   * - hold buffers (final database, flow summary)
     - 4,247
     - 1,907
   * - wire length
     - 366,120 um
     - 359,645 um
   * - power (workload, estimate)
     - 33.70 mW
     - 33.60 mW
   * - IR drop VSS / VDD
     - 0.79% / 0.83%
     - 0.79% / 0.83%
   * - insertion / skew at SS
     - 281.4 / 44.7 ps
     - 278.95 / 45.16 ps
   * - insertion / skew at FF
     - 177.8 / 33.7 ps
     - 176.15 / 34.03 ps
   * - SLVT share
     - 2.48%
     - 2.57% (1,575 of 61,178)
   * - Liberty against the block, worst
     - 0.73 ps
     - 0.76 ps
   * - abutment setup SS / FF
     - +583.8 / +777.6 ps
     - +590.2 / +779.5 ps
   * - abutment hold SS / FF
     - +176.7 / +82.7 ps
     - +216.1 / +107.0 ps

Worst setup path by class at SS (``make path_classes``, run 14):

.. code-block:: text

   matcher loop            250.3  u_matcher.match_beam[21][2]$_DFF_P_/QN -> u_matcher.match_eligible[21]$_SDFFCE_PN0P_/D
   macro read              242.8  u_profile_store.lane[0].profile_ram.macro/rd_out[1] -> g_lane[0].u_score_lane.snr_2[3]$_SDFF_PP0_/D
   macro write               2.2  u_rate_history.average[7]$_DFFE_PP_/QN -> u_rate_history.rate_ram.macro/wd_in[57]
   stream pass-through     387.1  west_data[42] -> tap_data[42]$_DFF_P_/D
   beam projection          28.2  u_beam_projection.row_dft.stage_block[0].multiply.factor_real[7]$_DFF_P_/QN -> u_beam_projection.row_dft.link_real[29]$_DFF_P_/D
   other                    16.3  carrier_id[1] -> malformed_count[7]$_SDFF_PP0_/D

The macro write path rests on the SRAM's typical-only view, so its margin is an estimate.

Run 14 was not a clean build: its clone was carried on three times after changes to the ECO stage. It serves as the
source of the committed views; runs 15 and 16 are the clean builds.

Run 15: a clean build of the same flow
--------------------------------------

``make signoff THREADS=7`` in a fresh clone of ``4950851`` with ``build/`` linked to an empty folder, to see whether
a clean build repeats run 14. It took 2 h 04 min 48 s of wall time with a peak of 26.6 GB (``/usr/bin/time -v``,
with other runs beside it). Every stage's output equalled run 14's: the netlists of synthesis and of the final
database, and the databases of floorplan, grid, placement, tree, global route, detailed route, ECO and final stage,
had the same SHA-256 in both builds, and all 14 hand-off files were equal. The two GDS files have the same size and
differ only in the date fields of 125 library and structure header records. Its sign-off:

.. code-block:: text

   FAIL  rebuilt      2 of 14 items passed, 1 s
   FAIL  record       14 of 15 items passed, 0 s
           fail cell_area_um2: 8889.2, recorded as 9126.9 (within 183)
   SIGNOFF FAIL cowbell_sch (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Both failures compare the build with files that its commit still held from run 11 (the hand-off views and the
record); run 14's were committed after it started. Every own script passed, with the same figures as run 14.

Run 16: the release build
-------------------------

``make signoff THREADS=7`` in a fresh clone of ``81120f4`` (run 14's views and record committed over the flow of
``4950851``), with ``build/`` linked to an empty folder. It took 2 h 02 min 16 s of wall time with a peak of 26.5 GB
(``/usr/bin/time -v``), and ended with exit status 0. Its databases and views equal run 14's and run 15's, and every
figure of its sign-off report equals run 14's but the simulator's run time.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cowbell_sch: 30 passed; not applicable: frozen, antenna, levels, faults

Own scripts, in the order ``make signoff`` runs them, every one passing:

.. code-block:: text

   PASS insertion delay, SS                   278.95 ps   limit  350.00 ps
   PASS skew at registers, SS                  45.16 ps   limit   80.00 ps
   PASS insertion delay, FF                   176.15 ps   limit  350.00 ps
   PASS skew at registers, FF                  34.03 ps   limit   80.00 ps
   PASS SLVT share (1575 of 61178 cells)        2.57 %    limit   35.00 %
   PASS liberty check at ff in func mode: ... worst difference -0.73 ps (grant_data[8] min_fall), limit 5.0 ps, 0 failing
   PASS setup  ss: worst slack   590.19 ps over 65 stream paths
   PASS hold   ff: worst slack   106.95 ps over 65 stream paths
   scan shift: 8 chains, 9998 flops, PASS
   pass xcheck reset_mid
   PASS every flop of the arrays is inside its declaration
   PASS stream pins, west equals east      layers and offsets match, in file order

The Liberty check passed at SS, TT and FF in both modes, the worst difference over the six being 0.76 ps (SS, the
minimum clock-to-output of ``grant_data[9]``). The sign-off DRC judged its draw of 59 of the 294 windows; four more
draws on run 14's layout (``signoff run --only drc --seed`` 2 to 5, each with its own ``--out``), whose database is
identical, passed too. How many distinct windows the five draws covered was not counted.

Release run
-----------

``make release`` (``signoff run signoff/cowbell_sch.toml --release -j 8``) on run 16's build, in the same clone
brought to ``fed36ea`` (which adds the records of runs 13 to 16 and empties ``signoff/pending``; no input of the flow
changed), took 12 min 24 s of wall time:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  drc          3 of 3 items passed, 662 s
   PASS  ir           2 of 2 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 731 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cowbell_sch: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives the verdict ``SIGNOFF PASS`` with the release flag set and no check left unrun. Release 1.0 of
``cowbell_sch`` is this build: the flow of ``4950851``, the RTL of ``f1b00d0``, and the hand-off views committed in
``81120f4``.

Drop maps of run 16 (``scripts/drop_map.py`` on the sign-off ``ir`` check's instance voltages; blue none, red at the
2% limit; north up): worst 0.79% on VSS and 0.83% on VDD, both at the transpose buffer's pins, no bin over 2%.

.. image:: images/run16_drop_VSS.png
   :width: 45%
.. image:: images/run16_drop_VDD.png
   :width: 45%
