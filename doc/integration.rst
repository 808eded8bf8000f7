Cowbell-SCH integration
=======================

The SoC places four instances of ``cowbell_sch``, one per 100 MHz carrier, abutted west to east. The report stream
enters the west edge of the first instance, and each instance repeats it on its east edge exactly 3 cycles later, so
the fourth instance sees a word 9 cycles after the first, and the east edge of the last instance may be left open.
Every instance sits over the precoder weight buffer, which fills the notch in its south edge. The figures below come
from run 18, the release 1.1 build (a fresh clone of commit ``7800e67``), unless a line names another; its status is in
the README. Release 1.0 (run 16, commit ``81120f4``) had the same outline, pins and pin table.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 200.664 x 134.46 um (26,981.3 um²)
   * - notch
     - 100.332 x 44.82 um, centred on the south edge (x = 50.166 to 150.498 um from the south-west corner)
   * - area without the notch
     - 22,484.4 um²
   * - layers used
     - M1 to M7 for signals, M8 and M9 for supply
   * - notch contents
     - nothing on any layer: no cell, wire, via or supply strap

The LEF abstract leaves the notch open, so the SoC may route and place the weight buffer in it on every layer. The
block's M9 straps stop 0.5 um above the notch top.

Pins
----

The pin table (``cowbell_sch_pins.csv`` of the hand-off, written by ``scripts/pin_table.tcl`` from the final database)
gives every pin's name, direction, edge, layer, offset from the south-west corner along its edge and width. It is the
pin order for integration. West and east carry the stream (65 pins each, on M4 and M6 at a 0.27 um step above the
notch top), north carries ``clk`` at the centre, the reset, the straps, the strobe, the grant port and the scan ports
(56 pins, M5 and M7). No pin sits on the south edge.

Every stream pin has the same layer and offset on the west and east edges, so the east pins of one instance touch the
west pins of the next when the instances abut without a gap. The floorplan check verifies this on every run. No wire
joins two instances, and no buffer may be put between them.

Clock
-----

The SoC's tree must deliver ``clk`` to the four instances' ``clk`` pins with a skew that leaves the stream budgets
below whole. Inside each instance the insertion delay from the pin to the registers is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew at registers
   * - SS
     - 307.39 ps
     - 58.51 ps
   * - FF
     - 187.40 ps
     - 36.72 ps

The insertion delay changed with release 1.1: it is 28.44 ps longer at SS and 11.25 ps longer at FF than release
1.0's (278.95 and 176.15 ps), because the tree now uses smaller LVT buffers at its leaves and more clock gates. A SoC
tree balanced to release 1.0's figures must be balanced again.

The Liberty models carry the stream ports' timing referred to the ``clk`` pin, with this insertion delay included, so
a top timed with the models sees it.

Stream budgets
--------------

Each stream bit is registered next to its pin with no logic between. The budgets of the ports' SDC, which two
abutted instances meet through their models:

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - west input, east output
     - 360 ps each, from the clock edge at the ``clk`` pin
   * - east output hold
     - the minimum clock-to-output of each east pin is at least 40 ps after the clock edge (output delay -min -40 ps)

The 40 ps lets each instance pad its own side of the abutted hold path, so the joined path holds at FF with both
instances at their worst permitted port-register skew. Two instances joined through the final models meet setup and
hold at SS and FF (``make check_abutment``): setup +664.3 and +814.7 ps, hold +168.1 and +76.7 ps at SS and FF over the 65
stream paths.

Liberty models
--------------

Each corner (SS, TT, FF) has an early and a late model in each mode:

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Read with
   * - ``cowbell_sch_<corner>_late.lib``
     - functional
     - ``read_liberty -max``
   * - ``cowbell_sch_<corner>_early.lib``
     - functional
     - ``read_liberty -min``
   * - ``cowbell_sch_<corner>_shift_late.lib``
     - scan shift
     - ``read_liberty -max``
   * - ``cowbell_sch_<corner>_shift_early.lib``
     - scan shift
     - ``read_liberty -min``

The late model carries the block's maximum clock-to-output and the early model its minimum, which is up to 21.1 ps
earlier at SS (10.2 ps at FF) on the same register and path (the timer takes the low end of the cells' pin capacitance ranges in the
min analysis). Input setup and hold are the same in both. The models contain no derates: the SoC applies its own.
Each model was compared with the routed block at its corner and mode (``make check_liberty``): every input's setup
and hold and every output's minimum and maximum clock-to-output, rise and fall, agree within 0.79 ps, against a
limit of 5 ps. In the functional models ``scan_out`` is untimed, since it is held at 0 while ``scan_en`` is low, and
``scan_en`` is untimed in both modes, being a static mode pin.

Power
-----

The block's supply pins are its M9 straps: 0.6 um wide, in VDD and VSS pairs 1.2 um apart, at a 5.574 um pitch across
the whole width, running the full height (above the notch top in the notch's columns). The SoC's grid or bumps may
land on any of them. The static drop inside the block, from the M9 pins to the cells, is 0.83% on VDD and 0.79% on
VSS at the workload power of 24.53 mW (limit 2% of 0.7 V per rail). The SoC's grid and package add their drop on top, so
the SoC must hold every M9 pin of each instance within its own share of the supply budget, at 35.0 mA per rail and
instance (48.0 mA in release 1.0, at 33.60 mW). The derivation is in the Cowbell-SCH power and IR drop document, section Budget.

The power and drop figures rest on the assumed SRAM power (1.5 mW per fakeram_256x128, 0.8 mW per fakeram7_128x64 and
fakeregfile_64x64, 6.9 mW in all) and on the SRAMs' abstract, typical-only views, so they are estimates. So are the
timing figures of paths through the SRAMs.

Scan
----

Eight chains per instance run from ``scan_in[k]`` to ``scan_out[k]`` with ``scan_en`` high, at 100 MHz. They hold
9,998 flops, 1,249 or 1,250 a chain. The chains invert, because the scan flip-flops have only an inverted output.
Each chain ends in an AND gate with ``scan_en``, so ``scan_out`` is 0 while ``scan_en`` is low. ``scan_en`` must be
settled at least ten cycles before the first functional capture edge after a shift. Every clock gate is open while
``scan_en`` is high, so the SRAMs are clocked during shift and their contents are undefined after a scan test; a reset
must follow.

Reset and first access
----------------------

``carrier_id`` of instance n is tied to n and must be static from before the reset ends. ``rst_n`` is synchronous and
must stay low for at least 4 cycles. Each instance may be reset alone: its stream stages have no reset, so the words
passing it reach its neighbours unchanged, and the parser of each neighbour resynchronises on the next header if a
packet was cut short upstream. Counting cycle 0 as the first in which ``rst_n`` is sampled high again, the instance
drops headers and strobes up to cycle 255 and takes them from cycle 300 (Cowbell-SCH interface, section Reset and
initialisation).

Grants and status
-----------------

After each accepted slot strobe the instance offers the slot's grant words on ``grant_data`` with ``grant_valid``,
held until ``grant_ready``, followed by one status word (bit 31 set) with the conflict bank, the slot number and the
overrun, dropped-packet and malformed-packet counts (Cowbell-SCH interface, section Grant port). With ``grant_ready``
held high, the slot's last grant word is taken at most 2,000 cycles after the strobe (1,274 cycles in the sustained
workload of the bench).

Margins inside the block
------------------------

The block's internal paths are closed inside it and do not appear in the Liberty models. Its margins are thin: setup
+16.3 ps at SS and hold +4.0 ps at FF and +10.3 ps at TT (release 1.0: +2.2, +2.5 and +10.8 ps). Timing the four instances flat, with each instance's SPEF,
can read an instance's internal hold a few ps worse than the block alone (different clock arrival at the pin,
coupling to the SoC's wires over it). Flat timing of the four instances was not run here; the SoC should run it at FF
and treat an internal hold miss of a few ps as a block fix (an ECO of the block's hold buffers), not as a port budget
matter.

Hand-off
--------

``make views`` writes, from the final database: the GDS, the LEF abstract with the notch open, the Liberty models
above, the final netlist, the SPEF of each corner, the SDC of each mode (``constraints/cowbell_sch_func.sdc`` and
``cowbell_sch_shift.sdc``) and the pin table.
