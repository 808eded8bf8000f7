Runs 30 and 31, the slew miss of ``cowbell_sch`` at release 1.3's RTL
=====================================================================

Run 30, a clean build of ``edd586d``
------------------------------------

Run 30 was ``make signoff`` (``BLOCK=cowbell_sch``, ``THREADS=4``, the defaults) in a fresh clone of ``edd586d``
with ``build/`` linked to an empty folder: the RTL of release 1.3, which the 48-user block had not been built
with. Sign-off failed on ``electrical`` alone, beside the two items that the pending list holds open:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 170 s
           fail slew/func/SS: 2 pins over; worst _62438_/B 0.3592 ns (at most 0.32), _62269_/B 0.3588 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst _62438_/B 0.3252 ns (at most 0.32), _62269_/B 0.3248 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst _62438_/B 0.3592 ns (at most 0.32), _62269_/B 0.3588 ns (at most 0.32)
           fail slew/shift/TT: 2 pins over; worst _62438_/B 0.3252 ns (at most 0.32), _62269_/B 0.3248 ns (at most 0.32)
   SIGNOFF FAIL cowbell_sch (not signed off): 26 passed; failed: electrical; open: rebuilt, record; not applicable:
   lock, frozen, antenna, levels, faults

The own scripts that ``make signoff`` runs after the sign-off all passed on run 30: clock report (insertion delay and
skew 304.31 / 67.22 ps at SS, 183.54 / 37.85 ps at FF), path classes, Liberty check, abutment, flat array of four,
scan shift (8 chains, 10,015 flops), four-state run, register names and floorplan check.

Both pins are the B inputs of two AND2 cells in the west leg below the notch top. Read on the stage databases with
their own extraction at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Net into the two pins
     - Driver and place
     - Slew at ``_62438_/B``
   * - detailed route
     - ``net4863``, from the east leg round the notch
     - ``place4864``, BUFx3 LVT at (159.2, 15.4) um
     - 292.1 ps
   * - ECO stage
     - ``net7350``, the same wire less its first 9 um
     - ``wire7359``, BUFx2 SLVT at (150.6, 10.8) um, inserted by ``repair_design``
     - 359.2 ps

The ECO stage made BUFx6f every BUFx2 that drove a net with pins in both legs below the notch top, but this net's
driver was a BUFx3. At 292.1 ps the net was over the stage's slew target (10% margin, 288 ps), so ``repair_design``
buffered it. It judges a net on a Steiner tree, which runs straight across the notch where the route goes round it,
and it put a BUFx2 near the driver and left it the whole detour. The hold round, started by one endpoint at -2.82 ps
at FF, repaired hold only, so the miss reached sign-off.

Run 30's ECO stage also stopped once on a pin without access (DRT-1231 on the scan input of
``u_matcher.fill_score[38][4]``); the retry in the same session rerouted the 168 nets round that flop and ended with
0 router violations after 16,869 at its first pass. A trial that routed the same database in a fresh session, stopped
at 60% of its first pass, showed the same counts at 30% and 60% (5,413 and 9,632) as the retry in the same session.
The retry in the same session is therefore kept, and run 29's stall at 2,561 violations is not explained.

The fix, ``3b55a49``
--------------------

- The notch rule (``flow/notch.tcl``) makes BUFx6f every BUFx2, BUFx3, BUFx4, BUFx4f or BUFx5 that drives a net with
  pins in both legs below the notch top. The ECO stage applies it before ``repair_design`` and again after the setup
  repair, for the buffers that the repairs insert.
- The hold round counts the pins over the slew and capacitance limits at both loaded corners (SS and FF) on its own
  extraction. A miss starts the round, which then runs ``repair_design`` with the ECO stage's margin and the notch
  rule; the hold repair runs only where hold or setup missed, as before.

The round was run once on a bad input, run 30's ECO database, with the scripts of ``3b55a49``:

.. code-block:: text

   eco_hold: worst hold at ff -2.82 ps, 1 endpoints below 0
   eco_hold: worst setup at ss 29.02 ps, 0 endpoints below 0
   eco_hold: worst slew slack -39.18 ps, 2 pins over the slew limit, 0 over the capacitance limit
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 15 cells new or changed
   eco: 814 nets routed again

It routed with 0 violations, and on that database's own extraction no pin was over the slew or capacitance limit at
SS or FF (worst slew slack +33.4 ps), with setup +29.0 ps at SS and hold +5.12 ps at FF. This trial is not a run
of its own; run 31 is the build.

Run 31, the build with the fix
------------------------------

Run 31 was ``make final`` and then ``make signoff`` (``THREADS=4``) in a clone of ``3b55a49`` whose build folder
took run 30's stage files up to detailed routing. ``3b55a49`` changes no input of those stages, and the flow checks
each stage's inputs by content, so it kept them and rebuilt from the ECO stage on: the same databases that a clean
checkout of ``3b55a49`` builds at the same thread count.

The ECO stage made 11 notch drivers BUFx6f before its slew repair, ten BUFx2 and ``place4864``, the BUFx3 of run
30's miss; after the repairs it found none more. The repair then buffered 51 nets (76 buffers, against 52 nets and
77 buffers in run 30) and inserted 54 hold buffers. Its reroute stopped once on the same pin without access as in run
30 and ended with 0 violations after the retry. The hold round read the rerouted block:

.. code-block:: text

   eco_hold: worst hold at ss 15.94 ps, 0 endpoints below 0
   eco_hold: worst hold at ff -2.96 ps, 1 endpoints below 0
   eco_hold: worst setup at ss 28.20 ps, 0 endpoints below 0
   eco_hold: worst slew slack 3.23 ps, 0 pins over the slew limit, 0 over the capacitance limit
   eco: 6 cells new or changed
   eco: 376 nets routed again

It repaired the one hold miss and routed with 0 violations. Sign-off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  ir           2 of 2 items passed, 699 s
   PASS  drc          3 of 3 items passed, 790 s
   OPEN  record       14 of 15 items passed, 0 s
           fail wire_length_um: 3.8488e+05, recorded as 3.5843e+05 (within 7.17e+03) [open: ...]
   figures: bench_slot_cycles=1274 synth_cells=53824 die_area_um2=26981 core_area_um2=26981 cell_area_um2=8312
            wire_length_um=3.8488e+05 power_mw=24.946 period_ns=1.0172 setup_slack_ns=0.028201 hold_slack_ns=0.00508
   SIGNOFF OPEN cowbell_sch (not signed off): 27 passed; open: rebuilt, record; not applicable: lock, frozen,
   antenna, levels, faults

``rebuilt`` and ``record`` fail as the pending list says: the committed views and recorded figures are release
1.1's, and this build's views are not committed. The worst slew is 0.3169 ns at SS against 0.32 ns, on the scan
input of ``u_matcher.fill_score[42][15]``, 3.1 ps inside the limit, and 0.2658 ns at TT; the worst capacitance is
14.81 fF against 23.04 fF.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 30 (``edd586d``)
     - Run 31 (``3b55a49``)
   * - Slew at SS, worst
     - 0.3592 ns, 2 pins over
     - 0.3169 ns, 0 pins over
   * - Setup at SS
     - +29.0 ps
     - +28.2 ps
   * - Hold at FF / TT, register paths
     - +5.13 / +11.0 ps
     - +5.08 / +8.99 ps
   * - Shift setup at SS
     - +9.01 ns
     - +9.01 ns
   * - Static IR drop, VSS / VDD
     - 0.79% / 0.83%
     - 0.79% / 0.83%
   * - Power at the workload
     - 24.945 mW
     - 24.946 mW
   * - Cell area
     - 8,311.9 um²
     - 8,312 um²
   * - Wire length
     - 384,852 um
     - 384,877 um
   * - Sign-off
     - SIGNOFF FAIL, 26 passed, ``electrical`` failing
     - SIGNOFF OPEN, 27 passed

.. image:: images/run31_final.png
   :width: 600px

Every own script that ``make signoff`` runs after the sign-off passed on run 31, and ``make signoff`` exited 0
(1 h 01 min for the views, the sign-off and the scripts, 9.0 GB peak):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make clock_report``
     - insertion delay and skew 304.11 / 66.81 ps at SS, 183.44 / 38.27 ps at FF; SLVT 3.26% (1,833 of 56,153 cells)
   * - ``make check_liberty``
     - models within 0.79 ps of the block at SS, TT and FF in both modes
   * - ``make check_abutment``
     - setup +663.44 / +814.91 ps, hold +155.59 / +75.45 ps at SS / FF over 65 stream paths
   * - ``make flat_array``
     - four instances and one alone, SS setup and FF hold, both modes: every session passes
   * - ``make scan-shift``
     - 8 chains, 10,015 flops, passes on the final netlist
   * - ``make xcheck``
     - the four-state run of ``reset_mid`` passes
   * - ``make check_register_names``, ``make check_floorplan``
     - pass (53.0% utilisation, notch and halos free of cells, pins and chains as planned)

``path_classes`` writes its report and has no verdict of its own. The commit after ``3b55a49``, ``81b84d6``, changes
only the comment of ``flow/notch.tcl``; since the stages hash their scripts, a build at that commit or later reruns
the ECO stage and the hold round, with the same commands.
