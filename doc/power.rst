Cowbell-SCH power and IR drop
=============================

Cowbell-SCH has one supply pair, VDD and VSS, at 0.7 V nominal. Its supply pins are the M9 straps, where the SoC
feeds it. The grid below them is sized so that the static drop from those pins to any cell or macro pin stays within
2% of the supply on each rail, with margin, at the workload power.

Power figure
------------

The sign-off power is computed on the final netlist with extracted parasitics and the activity of the sustained
workload (bench run ``test=workload``) at 1.0172 ns. It contains:

* the Liberty power of every standard cell,
* the Liberty power of each SRAM view: 1.345 pJ per clock edge on the macro clock pin, charged only on the edges that
  the macro's clock gate lets through, and the views' leakage,
* the assumed SRAM power of the specification, added to every instance: 1.5 mW for each fakeram_256x128 and 0.8 mW for
  each fakeram7_128x64 and fakeregfile_64x64 (4.5 + 1.6 + 0.8 = 6.9 mW at 48 users).

The access energy of a macro therefore appears twice, once from its view and once in the assumed figure. The sum is
kept because it is the larger and the drop limit is a bound. Each macro clock is gated by its own access enable, so an
idle macro adds no clock energy from its view. Every figure that rests on the SRAM views is an estimate, because the
views are typical only and abstract.

Power by group
--------------

``scripts/stage_power.py`` (``make -f flow/flow.mk stage_power``) divides the power of a stage's database by group.
It runs the bench's workload on the netlist written from the database, under Verilator with Liberty cell models, reads
the activity as SAIF into OpenSTA with the TT views and the extracted parasitics, and sums every instance into exactly
one row. The flop clock pins' row is the clock nets' switching power, split from the nets' drivers in proportion to the
flops' pin capacitance. Figures in mW, release 1.0 from run 17 (a rebuild of run 16's flow), release 1.1 from run
18 and the derivative ``cowbell_sch_u64`` of release 1.2 from run 25, each on the final database; the derivative's
assumed SRAM power is 8.4 mW (four fakeram_256x128 at 1.5 mW, three others at 0.8 mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Derivative, 1.2
   * - clock root and trunk buffers
     - 1.604 (160 cells)
     - 0.969 (268)
     - 1.085 (346)
   * - clock leaf buffers
     - 5.346 (995)
     - 1.820 (1,090)
     - 1.819 (1,266)
   * - delay-trim buffers
     - 0.130 (12)
     - 0.224 (19)
     - 0.256 (22)
   * - clock gates
     - 0.060 (86)
     - 0.103 (182)
     - 0.117 (217)
   * - macro clock buffers
     - 0.028 (7)
     - 0.023 (7)
     - 0.023 (8)
   * - dummy loads of the tree builder
     - 0.267 (798)
     - 0.161 (687)
     - 0.129 (761)
   * - clock nets into the flop clock pins
     - 1.466
     - 0.648
     - 0.700
   * - flops (9,998), internal power mostly at the clock pin
     - 8.692
     - 4.684
     - 5.013 (11,640 flops)
   * - hold buffers
     - 0.067 (1,907)
     - 0.046 (963)
     - 0.050 (1,435)
   * - logic
     - 3.097
     - 3.064
     - 3.124
   * - repair and port buffers
     - 1.164
     - 1.144
     - 1.223
   * - SRAM views, clock energy and leakage
     - 4.715
     - 4.715
     - 4.950
   * - sum of the groups (Liberty power)
     - 26.638
     - 17.599
     - 18.490
   * - assumed SRAM power
     - 6.900
     - 6.900
     - 8.400
   * - total
     - 33.538
     - 24.499
     - 26.890
   * - sign-off figure
     - 33.600
     - 24.528
     - 26.933

Each sum agrees with OpenSTA's own total of the session within 0.005%. What is left against the sign-off figure (0.062
and 0.029 mW, under 0.2%) is the window: the script counts the 50,028 cycles after the bench's reset, the sign-off its
whole run of 51,153 ns. Of the leakage (0.914 and 0.921 mW), 0.773 mW is the SRAM views', 0.076 and 0.069 mW the LVT
cells' and 0.064 and 0.079 mW the SLVT cells'. Switching is 23% and 26% of the Liberty power, internal power the rest.

For the derivative (run 25, ``make stage_power BLOCK=cowbell_sch_u64``), the sum agrees with OpenSTA's total within
0.0034%, and 0.043 mW (0.16%) is left against the sign-off figure, for the same window. Its leakage is 1.082 mW: 0.902
mW the SRAM views', 0.084 mW the LVT cells' and 0.096 mW the SLVT cells'. Switching is 26.9% of the Liberty power. By
unit it draws 5.32 mW in the beam projection, 0.98 mW in the top-level registers, 0.43 mW in the configuration tables,
0.27 mW in the matcher, 0.18 to 0.22 mW in each of the four score lanes and 0.14 mW in the rate history, by the same
heuristic as below. Against release 1.1 at 48 users, the seventh macro and the fourth lane add 1.5 mW of assumed SRAM
power, 0.24 mW of SRAM views and 0.33 mW of flops; the matcher at 64 users draws about as much as at 48 (0.27 against
0.22 mW), since its candidate array is gated.

Gate sizing and power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate sizing stage after the tree (``flow/size.tcl``, ``scripts/gate_size.py``, after Gate Sizing for Cell Library
Based Designs, section Algorithms) takes
area as its measure of power. It saves area but no power at the workload: in release 1.1, 152 um² and +0.02 mW; on the
derivative (run 20, ``make stage_power`` on 5_cts and 5_1_size), 1,826 cells resized, 174 um² saved, and the Liberty
power went from 18.402 to 18.410 mW, most likely because the smaller buffers' slower edges cost more internal power in the logic they
drive than their own capacitance saves. OpenROAD's power recovery (``repair_timing -recover_power``) was not run on
either block. Both stay open in the README.

By unit, the flops count by their names and the logic that synthesis names without hierarchy by the nearest register
or SRAM that it feeds, which is a heuristic (mW, flops and logic together):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0
     - Release 1.1
   * - beam projection
     - 5.224
     - 5.247
   * - matcher
     - 2.313
     - 0.217
   * - rate history
     - 1.509
     - 0.123
   * - top-level registers (reset, counts, stream taps)
     - 1.029
     - 0.927
   * - configuration tables
     - 0.410
     - 0.406
   * - score lanes 0, 1 and 2
     - 0.598
     - 0.602
   * - grant port
     - 0.313
     - 0.018
   * - profile store
     - 0.168
     - 0.013
   * - stream port, packet parser, slot sequencer, output ports
     - 0.225
     - 0.197

The matcher and the rate history drew 2.31 and 1.51 mW in release 1.0, most of it in flops that were clocked every
cycle and written in a few percent of them: the candidate array, whose twenty groups of 84 to 105 flops each have one
write enable, and the per-user rate sums. In release 1.1,
which gates every group of at least eight flops that share an enable, they draw 0.22 and 0.12 mW. The beam projection
(5.2 mW in both) runs behind its unit gate, open in 95% of the workload's cycles, and gains nothing. The RTL's other
unit gates (the matcher's and the active configuration tables') are open in under 0.3% of the cycles. The report lists
each gate's enable duty and the flops behind it.

Workload current by region
--------------------------

The sign-off power of run 10 (34.77 mW) divides over the regions of the floorplan as follows. The current is the
power over the 0.7 V at which the ``ir`` check solves the grid.

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Power
     - Current
   * - North band (above the profile macros' tops, y > 85.9 um), with the score lanes, matcher and grant port
     - 37,612
     - 13.63 mW
     - 19.5 mA
   * - Middle band (beside the transpose buffer, between the profile macros)
     - 21,150
     - 7.35 mW
     - 10.5 mA
   * - South-east leg, rows beside the notch
     - 5,484
     - 2.05 mW
     - 2.9 mA
   * - South-west pocket (macro clock buffers and gates)
     - 26
     - 0.07 mW
     - 0.1 mA
   * - Six SRAM macros, at their M4 pins
     - 6
     - 11.67 mW
     - 16.7 mA

Averaged over its rows, the north band draws 0.6 uA per um of row, so each rail, shared by two rows, carries
1.2 uA per um. The current is not uniform: the clock tree is 9.8 mW of the total, and its BUFx12 buffers, at 12 to
17 uW each, stand in rows of ten or more where the tree's levels meet (run 10 placed one such row at y = 86.4 um across
the middle band, and the root's delay buffers at the foot of the south-east leg). A row of ten such buffers draws
about 0.2 mA from a few microns of one rail pair.

Budget
------

The ``ir`` check takes the M9 straps as ideal sources, so the block's drop is that of the stacks and the rails. The
rails are the 18 nm followpins on M1 and M2, joined along their length, at 70.4 and 46.2 ohm per um in the kit's
figures, 27.9 ohm per um together. A stack from M2 to M9 has four cuts on each via layer except V5, which takes one,
so it measures about 29 ohm (4.3 + 4.3 + 3.0 + 11.8 + 2.1 + 2.1 + 1.6 ohm for V2 to V8).

For a rail fed by stacks at a spacing s and loaded uniformly with j per um, the worst drop is j r s² / 8 midway, and
for a load I at distance d from the nearest stack it is about I r d / 2 on the rail plus I R_stack / 2 in the two
stacks that share it. At the north band's average load the rail term is under 0.02% for any spacing below 11 um, so
the grid is sized by the clusters. Ten clock buffers (0.2 mA) at d = s / 2 give:

.. list-table::
   :header-rows: 1

   * - Same-net spacing s
     - Rail
     - Stacks
     - Total
   * - 10.8 um (run 10)
     - 7.5 mV
     - 2.9 mV
     - 10.4 mV, 1.5%
   * - 5.57 um
     - 3.9 mV
     - 2.9 mV
     - 6.8 mV, 1.0%

Run 10 measured 2.00% on VSS at that row of buffers, so the simple model is low by about a third; the 5.57 um spacing
still leaves the cluster near 1.3% against the 2% limit. The second term of the table is the reason for the four-cut
stacks: one more cut per layer would matter less than halving the spacing.

A free rail end, where the rows meet the notch or the die edge, has stacks on one side only, and its drop grows with
the square of its distance to the last stack for a uniform load. In run 10 the first VSS strap east of the notch was
0.48 um from the notch edge. pdngen cut it below the notch top to keep its spacing to the notch blockage, so the
south-east leg's VSS rails ran 11.3 um from the notch edge to their first stack, against 5.9 um for VDD. With the
root's delay buffers at the leg's foot this gave 6.36% on VSS and 2.56% on VDD. The same spacing stopped every M9
strap over the notch 0.5 um above it, so the first rail above the notch had no stack at all along its 100 um.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - followpins, 18 nm, joined by V1 along their length
   * - M8
     - 0.24 um horizontal straps centred on rails of their own net, every 42 rows (11.34 um) for each net
   * - M9
     - 0.6 um vertical straps in VDD and VSS pairs 1.2 um apart, at a pitch of 5.574 um (the leg width over nine)
   * - stacks
     - M2 to M9 at every crossing of a rail and an M9 strap of its net, M4 to M9 on the macros' supply pins, four cuts
       a via layer at a 0.114 um pitch

The pair pitch divides the leg width, so both notch edges and both die edges fall midway between two pairs. Each leg
foot beside the notch then has a strap of each net 1.6 um and 3.4 um from the notch edge, running the whole height.
The two rows above the notch are left out of the placement rows, since the straps over the notch start 0.5 um above
it. The centre pairs cross the transpose buffer, so both nets reach its M4 pins from above.

Four cuts a via layer keep every pad that a stack leaves on M3 to M8 at an allowed width. The deck limits the
horizontal width of M5 and M7 and the vertical width of M4 and M6 to 480 and 640 nm, and forbids even multiples of
the minimum width (24 and 32 nm) up to that limit. Five cuts at the 0.114 um pitch gave 480 nm pads on M5 (M5.W.3,
run 10), and the 0.8 um straps of run 9 gave 716 nm pads on M7 (M7.W.2). With four, the pads are 366 nm on M5 and
374 nm on M7. The pdn stage checks every pad with ``scripts/check_grid_pads.py`` and fails on any marker; on run 10's
grid it reports 12,574 edges of M5.W.3.

Integration
-----------

The block's own drop, at most 2% of 0.7 V (14 mV) per rail, is measured from its M9 pins. The SoC's grid and package
add their drop on top, so the SoC must hold every M9 pin of each instance within its own share of the supply budget,
at the instance's current: 35.0 mA per rail at the workload (run 18, 24.53 mW; release 1.0 drew 48.0 mA), of which
16.7 mA feeds the SRAMs. The M9 straps
run the full height of the block at the pitch above, so bumps or an SoC grid on M9 or a pad layer above can land on
any of them.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (grid of 10.8 um pairs)
     - Run 11 (this grid)
     - Run 16 (this grid, release 1.0)
     - Run 18 (this grid, release 1.1)
   * - power at the workload
     - 34.77 mW
     - 33.70 mW
     - 33.60 mW
     - 24.53 mW
   * - drop VSS, worst pin
     - 6.36%, clock delay buffer at the south-east leg's foot
     - 0.79%, transpose buffer's supply pins
     - 0.79%, transpose buffer's supply pins
     - 0.79%, transpose buffer's supply pins
   * - drop VDD, worst pin
     - 2.56%, same place
     - 0.83%, same place
     - 0.83%, same place
     - 0.83%, same place
   * - drop VSS / VDD, worst standard cell
     - 6.36% / 2.56%
     - 0.33% / 0.39%
     - 0.36% / 0.39%
     - 0.55% (conflict SRAM's clock gate) / 0.30%

The worst pins of run 11 are the transpose buffer's, which carry its assumed 0.8 mW through its M4 supply pins. The
standard cells drop at most 0.39%, a third of what the cluster model of section Budget predicts for run 10's rows of
clock buffers. The tree of run 11 was built without obstruction-aware buffering, which had drawn those rows, so part
of the gain is the tree's rather than the grid's; the two were not separated. In run 18 the worst standard cell is the
conflict SRAM's clock gate, at 0.55% on VSS, beside the SRAM's own supply pins. All of these are estimates, because
the SRAM views are abstract and typical only, and the SRAM power is the specification's assumption.
