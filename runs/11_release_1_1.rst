Runs 17 to 19, release 1.1: power recovery
==========================================

Release 1.0 drew 33.60 mW at the workload (run 16). Release 1.1 had to come in at 30.2 mW or less with no growth in
cell area and every other target of 1.0 held.

Where the power went
--------------------

Run 17 rebuilt release 1.0 from commit ``9900ef4`` in a fresh clone (``make -f flow/flow.mk final THREADS=7``, 1 h 31
min, 26.6 GB). Its final database has run 16's figures (1,907 hold buffers, setup +2 ps at SS, hold +2 ps at FF in the
flow's report), and ``signoff run --only power`` on it gave 33.60 mW, as run 16 did. ``scripts/stage_power.py`` divided
that power by group (power notes, Power by group). The Liberty power of the standard cells was 19.7 mW, and three rows
held most of it:

* the flops, 8.69 mW, almost all internal power at the clock pin, on every edge for the 4,564 flops that no gate
  served;
* the leaf buffers of the clock tree, 5.35 mW, 995 SLVT BUFx12 cells driving 10 to 15 flops each;
* the clock nets' switching into the flop clock pins, 1.47 mW.

The clock gates' duty at the workload showed that the RTL's unit gates were already closed most of the time (the
matcher's and the active configuration's copies under 0.3%), while the largest ungated registers were written in a
few percent of cycles: the matcher's candidate array (``fill_*``, 20 groups of 84 to 105 flops, one write enable
each), the rate history's per-user sums (48 groups of 20 flops), the DFT's hold registers and the grant FIFO entries.
In run 17 the matcher's flops drew 2.25 mW and the rate history's 1.47 mW, whatever their enables.

Clock gates in synthesis
------------------------

Synthesis now gates every group of at least eight flops on ``clk`` that share an enable (Yosys ``clockgate`` with
ICGx1, before flop mapping), and the scan stage ties each new gate's SE to ``scan_en``. A first trial gated the flops
inside the RTL's gated domains too, with a second gate in series, and moved the latest branch of the tree from 269 to
340 ps at the tree stage:

.. code-block:: text

   natural 353.4 u_matcher.fill_snr[28][5]$_DFFE_PP_/CLK
      clkbuf_0_clk(BUFx12 44) > clkbuf_1_0_0_clk(BUFx6f 28) > clkbuf_2_1__f_clk(BUFx12 40) > clkbuf_leaf_7_clk(BUFx3 41)
      > _93379_(ICGx1 24) > clkbuf_0__49985_(BUFx12 35) > clkbuf_2_0_0__49985_(BUFx6f 32) > clkbuf_3_0__f__49985_(BUFx12 43)

The flops inside a gated domain now keep their multiplexer (``dffunmap -ce-only`` on the flops not clocked from
``clk``), so no gate sits behind another, and 3,529 flops are gated against 4,195 in that trial. The final synthesis has 90 new gates over 3,529 flops, 53,450 cells against 58,805, and 6,764.8
um² of cells against 7,198.7 um². The outline of release 1.0 is held, so the utilisation at the floorplan fell from
53.9% to 51.0% (specification, RTL freeze).

The tree by level
-----------------

The trials below ran the tree stage on one placement of the gated netlist and read ``scripts/clock_report.tcl`` on
its estimated parasitics. The limits are 350 ps of insertion delay and 80 ps of skew.

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist
     - Tree
     - Insertion / skew, SS
     - Insertion / skew, FF
   * - run 17 (1.0)
     - 1.0
     - SLVT BUFx12 everywhere
     - 298.3 / 43.4 ps
     - 183.5 / 31.2 ps
   * - A
     - gates in series allowed
     - SLVT BUFx12 everywhere
     - 367.3 / 80.8 ps
     - 228.5 / 52.2 ps
   * - A2
     - gates in series allowed
     - LVT: BUFx12 root, BUFx6f trunk, BUFx3 leaves
     - 425.6 / 86.9 ps
     - 234.0 / 44.7 ps
   * - B
     - no gate in series
     - as A2
     - 375.7 / 63.6 ps
     - 211.6 / 35.8 ps
   * - C1
     - no gate in series
     - as A2, leaves BUFx6f over 25 flops within 40 um
     - 371.7 / 74.1 ps
     - 217.4 / 49.8 ps
   * - C2
     - no gate in series
     - as C1, root and trunk SLVT
     - 327.4 / 59.0 ps
     - 195.4 / 36.1 ps

In trial B the BUFx3 leaves took 41 ps into the gates' clock pins and every gated net had three levels below its
gate. Leaves of 25 flops removed a level, and the SLVT root and trunk took 40 ps off the latest branch for 268 cells.
C2 became the flow (specification, Clocking and test). At global route, on the same database as run 18's,
``scripts/stage_power.py`` read 24.90 mW with the assumed SRAM power, against 34.12 mW for run 17 at the same stage,
so detailed routing went ahead.

Gate sizing
-----------

The sizing stage after the tree (``flow/size.tcl``, ``scripts/gate_size.py``) follows Gate Sizing for Cell Library
Based Designs, section Algorithms: a continuous solution, then rounding by dynamic programming level by level, with
node pruning on (D, W) and stage pruning on the distance to the continuous solution. On run 18's tree it met the
matcher loop's constraint and the other logic's 40 ps guard and resized 1,505 cells:

.. code-block:: text

   group          cells  resized  area before (um2)  area after (um2)  constraint
   matcher loop    7876      125             634.46            630.38  met
   other logic    23851     1380            2174.07           2026.63  met

It saved 152 um² of cells, mostly repair buffers (513 BUFx12f, 313 BUFx3 and 214 BUFx5 to BUFx2), but no power: at
the workload ``stage_power`` read 17.590 mW before it and 17.608 mW after it (Liberty power). The smaller buffers
saved 0.018 mW themselves and slowed the edges into the logic they drive, whose internal power rose by 0.036 mW. Area
is the method's measure of power, and on this library it misses the short-circuit power of slow edges. The dynamic
program kept one or two solutions a stage, so on this design it came close to rounding guided by the continuous
solution. The matcher loop had 211 ps of setup slack at SS after routing, so its constraint never bound. OpenROAD's
own power recovery (``repair_timing -recover_power``) was not run.

Run 18, the release 1.1 build
-----------------------------

``make signoff THREADS=7`` in a fresh clone of ``7800e67``, with ``build/`` linked to an empty folder, took 1 h 49
min and peaked at 19.9 GB. The ECO stage added 42 hold buffers and routed 42,921 nets again to 0 violations. The
sign-off gave 28 passed and failed only ``rebuilt`` and ``record``, whose committed views and figures were still
release 1.0's:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       12 of 15 items passed, 0 s
   figures: ... cell_area_um2=8206.3 ... power_mw=24.528 ... setup_slack_ns=0.01634 hold_slack_ns=0.004003 ...
   SIGNOFF FAIL cowbell_sch (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Every own script passed: the clock report (SS 307.39 ps and 58.51 ps, FF 187.40 ps and 36.72 ps), the worst paths by
class, the Liberty check (within 0.79 ps), the abutment check, the scan-shift simulation, the four-state run, the
register names and the floorplan check (52.8% placed, allowed 52 to 62%). Its views went under ``handoff/`` in
``4c78d2c``. The LEF differs from release 1.0's only in one VSS rectangle at x = 96.345 um, listed twice in 1.0's pin
and once now; the strap and the pin's shape are the same.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 16)
     - Release 1.1 (run 18)
   * - power at the workload (sign-off)
     - 33.60 mW
     - 24.53 mW
   * - clock / sequential / combinational / macros (sign-off groups)
     - 8.89 / 8.71 / 4.33 / 11.67 mW
     - 3.94 / 4.67 / 4.25 / 11.67 mW
   * - leakage (inside the above)
     - 0.92 mW
     - 0.92 mW
   * - synthesised cells
     - 58,799
     - 53,444
   * - placed cells, cell area (sign-off ``placement``)
     - 61,178, 8,889.2 um²
     - 55,570, 8,206.3 um²
   * - clock gates (synthesis, after cloning)
     - 44, 86
     - 134, 182
   * - clock buffers
     - 1,155
     - 1,358
   * - insertion delay and skew, SS
     - 278.95 / 45.16 ps
     - 307.39 / 58.51 ps
   * - insertion delay and skew, FF
     - 176.15 / 34.03 ps
     - 187.40 / 36.72 ps
   * - setup at SS, hold at FF and TT
     - +2.2 ps, +2.5 ps, +10.8 ps
     - +16.3 ps, +4.0 ps, +10.3 ps
   * - hold buffers
     - 1,907
     - 963
   * - IR drop VSS / VDD
     - 0.79% / 0.83%
     - 0.79% / 0.83%
   * - wire length
     - 359,645 um
     - 358,433 um
   * - SLVT share
     - 2.57%
     - 3.06%

Hold buffers of the final databases by the end points they serve (``make -f flow/flow.mk hold_classes``):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 17 (1.0)
     - Run 18 (1.1)
   * - functional paths
     - 972
     - 411
   * - SRAM pins
     - 347
     - 271
   * - scan hops
     - 316
     - 208
   * - output ports
     - 64
     - 60
   * - more than one class
     - 208
     - 13
   * - total
     - 1,907
     - 963

The scan chains are still ordered by clock gate, so a hop crosses gates only where a chain moves from one gate's flops
to the next.

What was not checked
--------------------

The gated netlist changes no RTL, so the bench, coverage and mutant figures are 1.0's, and sign-off ran them again.
The power figures rest on the SRAMs' typical-only views and on the assumed SRAM power, so they are estimates, and both
releases carry the same 6.9 mW of assumed SRAM power. Flat timing of four instances was not run.

Drop maps of run 18 (``scripts/drop_map.py`` on the sign-off ``ir`` check's instance voltages of the record run; blue
none, red at the 2% limit; north up): worst 0.79% on VSS and 0.83% on VDD, at the transpose buffer's pins, no bin over
2%.

.. image:: images/run18_drop_VSS.png
   :width: 45%

.. image:: images/run18_drop_VDD.png
   :width: 45%

Record and release
------------------

With run 18's views committed (``4c78d2c``), ``signoff run --record`` on its build gave SIGNOFF PASS (29 passed,
``record`` not compared while it writes) and wrote ``runs/signoff.csv`` (``d015eae``). ``make release`` on the same
build, with the checkout at ``d015eae``, gave:

.. code-block:: text

   SIGNOFF PASS cowbell_sch: 30 passed; not applicable: frozen, antenna, levels, faults

with the release flag set and nothing unrun, in 13 min 48 s. The ``rtl`` check passed with the note that 47 of 31,261
compare points (bits of the column DFT's ``link_imag``) rest on 20,000 random cycles rather than a proof.

Run 19, a clean build with the renewed views and record
-------------------------------------------------------

``make signoff THREADS=7`` in a fresh clone of ``4c78d2c``, with ``build/`` linked to an empty folder, and
``d015eae`` (``runs/signoff.csv`` and documents, no input of the flow) pulled into the clone before its sign-off step,
took 2 h 00 min beside other runs and peaked at 19.9 GB. Every stage's database from synthesis to the final one had
the SHA-256 of run 18's (the GDS differs only in its date records, as in runs 14 and 15), and the fourteen views were
equal. Its sign-off and every own script passed:

.. code-block:: text

   SIGNOFF PASS cowbell_sch: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS insertion delay, SS                   307.39 ps   limit  350.00 ps
   PASS insertion delay, FF                   187.40 ps   limit  350.00 ps
   scan shift: 8 chains, 9998 flops, PASS
   all items pass
