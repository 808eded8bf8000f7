Run 11, closure of the grid, the tree and the register names
=============================================================

Run 11 rebuilt the block from synthesis on this checkout with the fixes below, routed it, and made a full
``signoff run`` in both modes followed by the own scripts. Every check that judges the design passed. The run still
ended in SIGNOFF FAIL, because the pending rows of run 10 no longer had anything under them (the command asks for
them to be removed) and because the power and wire length moved more than 2% from the recorded figures. The flow is
that of commit ``76c157e`` (the scan order of ``a3160d7`` came after it), with the RTL of ``f1b00d0``.

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 592 s
           fail pending/registers: nothing fails under the pending row cowbell_sch:rtl:registers: remove the row
   FAIL  ir           2 of 4 items passed, 780 s
           fail pending/drop/VSS: nothing fails under the pending row cowbell_sch:ir:drop/VSS: remove the row
           fail pending/drop/VDD: nothing fails under the pending row cowbell_sch:ir:drop/VDD: remove the row
   FAIL  drc          3 of 4 items passed, 884 s
           fail pending/rule/M5.W.3: nothing fails under the pending row cowbell_sch:drc:rule/M5.W.3: remove the row
   FAIL  record       13 of 15 items passed, 0 s
           fail power_mw: 33.699, recorded as 34.767 (within 0.695)
           fail wire_length_um: 3.6612e+05, recorded as 3.8225e+05 (within 7.65e+03)
   SIGNOFF FAIL cowbell_sch (not signed off): 25 passed; failed: rtl, ir, drc, record

The ``ir`` items themselves, from the run's report: ``drop/VSS 0.78543 % (at most 2), 5.5 mV at
u_beam_projection.transpose.macro (100.332, 60.936)`` and ``drop/VDD 0.829 % (at most 2), 5.8 mV`` at the same pins.

Power grid
----------

The grid was derived again from the region currents of run 10 (Cowbell-SCH power and IR drop, sections Budget and
Grid). Run 10's two drop misses had two structural causes. pdngen had cut the first VSS strap east of the notch below
the notch top, since it lay 0.48 um from the notch blockage, so the south-east leg's VSS rails ran 11.3 um from the
notch edge to their first stack (5.9 um for VDD). And every strap over the notch stopped 0.5 um above it, so the first
rail above the notch had no stack along its 100 um. Elsewhere the worst drop came from rows of ten or more BUFx12
clock buffers between stacks 10.8 um apart.

The M9 straps now come in VDD and VSS pairs 1.2 um apart at a 5.574 um pitch, the leg width over nine, so both notch
edges and both die edges fall midway between pairs and each leg foot has a strap of each net 1.6 and 3.4 um from the
notch edge. Two rows above the notch are left out of the rows. The stacks take four cuts a via layer, which brings
the M5 pads from 480 nm (an even multiple of 24 nm, M5.W.3) to 366 nm and the M7 pads to 374 nm. The pdn stage checks
every pad on M3 to M8 against the deck's W.2 and W.3 widths (``scripts/check_grid_pads.py``), including the pads in
the macros' own pins, and fails on any marker. On run 10's grid it reports 12,574 edges of M5.W.3; on run 11's, none.

The new grid left global routing free of overflow and slightly less crowded (gcells at 80% or more of capacity: 2.18%
against 3.15% in run 10), and doubled the supply pins on M9 to 50 a net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - drop VSS, worst instance
     - 6.36%, clock delay buffer at (151.2, 0.54) um
     - 0.79%, transpose buffer pins at (100.33, 60.94) um
   * - drop VDD, worst instance
     - 2.56%, same place
     - 0.83%, same place
   * - drop VSS / VDD, worst standard cell
     - 6.36% / 2.56%
     - 0.33% / 0.39%
   * - sign-off DRC markers judged (59 of 294 windows)
     - 3,620 of M5.W.3
     - 0

Drop maps (blue none, red at the 2% limit, magenta over it; north up):

.. image:: images/run10_drop_VSS.png
   :width: 45%
.. image:: images/run11_drop_VSS.png
   :width: 45%

Run 10 (left) and run 11 (right) on VSS. VDD: `run 10 <images/run10_drop_VDD.png>`_,
`run 11 <images/run11_drop_VDD.png>`_.

Clock tree
----------

An analysis of run 10's tree found that the builder's obstruction-aware buffering merged the macros and blockages
south of y = 86 um into one obstruction over the whole south half, the rows above the notch included, and moved 341 of
1,129 tree buffers to its edges: 17 of the 18 copies of the beam projection's clock gate had their root buffer 29 to
40 um away. Calibration alone did not remove the skew. The tree stage now builds without obstruction awareness
(buffers that land on a blockage are left to the legaliser), legalises before the delay trim so that the trim sees
legal positions, and estimates clock wires with values fitted per direction to run 10's extracted clock nets (M4
0.0195 kohm/um and 0.209 fF/um, M5 0.0179 kohm/um and 0.094 fF/um, against 0.172 fF/um both ways before). On run 10's
placement the calibrated estimate's error in register arrival against the extraction fell from +21.1 ps (standard
deviation 8.0) to +0.6 ps (3.8) at SS. Global-route parasitics predicted the clock worse than the placement estimate
(bias +25.7 ps), so the trim stays on the placement estimate.

.. list-table::
   :header-rows: 1

   * - ``scripts/clock_report.tcl``, final database
     - Run 10
     - Run 11
   * - insertion, SS
     - 328.3 ps
     - 281.4 ps
   * - skew at registers, SS
     - 88.9 ps (FAIL)
     - 44.7 ps
   * - insertion, FF
     - 226.6 ps
     - 177.8 ps
   * - skew at registers, FF
     - 77.0 ps
     - 33.7 ps
   * - SLVT share
     - 2.56%
     - 2.48%

Hold buffers of run 10's final database by the path they fix (4,645 buffers, 474.0 um²): shift paths between a gated
and a free flop 1,914 (195.3 um²), between two different gates 861 (87.9), between two copies of one gate 185 (18.9),
between two free flops 165 (16.8), under one gate copy 44 (4.5), and functional paths 1,476 (150.6). 4,200 of the 9,990
chain hops (42%) crossed from one gate or gate copy to another, so the shift paths took most of the buffers. Run 11
still used that order; the order by clock gate came after it and is judged in run 12.

Register names
--------------

read_slang turns every unpacked array into a Yosys memory. Inside ``synth``, the memory step merged the 16
constant-address writes of each lane into one wide port and packed 16 entries into each word, and memory_map named the
flops by word: the netlist's ``fill_beam[0][10]`` was RTL entry 1, bit 4. The coarse stage is now written out with
``memory -nomap -nowiden``. Every flop of the 25 unpacked arrays carries the RTL's entry and bit
(``make check_register_names``, seen to fail on run 10's netlist with 2,418 flops outside their declaration), the flat
netlist has 58,799 cells against 58,986, and the ``rtl`` check found nothing under its pending row.

Timing and the ECO stage
------------------------

Detailed routing took 32 minutes at 7 threads and ended with 0 violations. The ECO stage inserted 117 hold buffers
and routed 6,261 nets again, to 0 violations in 15 minutes. Worst setup path of each class at SS on the final
database (``make path_classes``, slack in ps):

.. code-block:: text

   matcher loop            237.7  u_matcher.match_beam[21][2]$_DFF_P_/QN -> u_matcher.match_eligible[21]$_SDFFCE_PN0P_/D
   macro read              241.3  u_profile_store.lane[0].profile_ram.macro/rd_out[1] -> g_lane[0].u_score_lane.snr_2[3]$_SDFF_PP0_/D
   macro write             111.4  u_rate_history.average[7]$_DFFE_PP_/QN -> u_rate_history.rate_ram.macro/wd_in[55]
   stream pass-through     385.6  west_data[14] -> tap_data[14]$_DFF_P_/D
   beam projection          28.4  u_beam_projection.row_dft.stage_block[1].slot$_DFF_P_/QN -> u_beam_projection.row_dft.stage_block[1].result_real[17]$_DFF_P_/D
   other                    13.1  carrier_id[1] -> malformed_count[7]$_SDFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 10
     - Run 11
   * - setup WNS, SS, func
     - +6.3 ps
     - +2.5 ps (``carrier_id[1]`` to ``malformed_count[7]``)
   * - hold WNS, FF / TT, func
     - +3.3 / +9.2 ps
     - +3.0 / +7.8 ps
   * - placed cells (clock report), cell area
     - 64,272, 9,239.9 um²
     - 63,514, 9,126.9 um²
   * - wire length
     - 382,253 um
     - 366,120 um
   * - power at the workload
     - 34.77 mW
     - 33.70 mW
   * - router violations after the ECO stage
     - 0
     - 0
   * - passed checks
     - 25
     - 25 (every check that judges the design)

The worst setup path is the ``carrier_id`` strap into the packet parser and the counters, at 2.5 ps. It is a static
strap in use, but the SDC times it as a port at the north budget, and no exception is taken on it.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report, SS and FF
     - PASS, figures above
   * - Liberty against the block (early and late models, both modes)
     - PASS at SS, TT and FF in both modes, worst difference 0.73 ps (``grant_data[21]`` minimum
       clock-to-output), limit 5 ps
   * - two abutted instances
     - PASS, setup +583.8 / +777.6 ps, hold +176.7 / +82.7 ps at SS / FF over 65 stream paths
   * - scan-shift simulation, final netlist
     - PASS, 8 chains, 9,998 flops
   * - floorplan check
     - PASS (chains of 1,249 and 1,250)
   * - register names
     - PASS, 9,998 flops

What was not run on run 11: the four-state run (RTL only, unchanged since run 10, run in CI), and ``signoff run
--release``. The sign-off DRC runs its deck on 59 of the die's 294 windows; two more draws (``--seed 1`` and ``--seed 2``) on run 11's layout also passed, so
177 window draws in all were judged clean, not every window.

Sign-off after the record
-------------------------

With the pending rows removed, the figures recorded (``signoff run --record``) and run 11's views committed under
``handoff/`` (commit ``f22ec47``), a full ``signoff run`` on run 11's layout gave:

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cowbell_sch: 30 passed; not applicable: frozen, antenna, levels, faults

The layout was built on this checkout, not from a fresh clone, so it is not the release build (run 12).
