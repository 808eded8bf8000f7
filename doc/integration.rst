Cowbell-SCH integration
=======================

The SoC places four instances of ``cowbell_sch``, one per 100 MHz carrier, abutted west to east. The report stream
enters the west edge of the first instance, and each instance repeats it on its east edge exactly 3 cycles later, so
the fourth instance sees a word 9 cycles after the first, and the east edge of the last instance may be left open.
Every instance sits over the precoder weight buffer, which fills the notch in its south edge. The figures below come
from run 18, the release 1.1 build (a fresh clone of commit ``7800e67``), unless a line names another; its status is in
the README. Release 1.0 (run 16, commit ``81120f4``) had the same outline, pins and pin table. The derivative at 64
users, ``cowbell_sch_u64``, is integrated the same way, four instances of its own kind; section Derivative
``cowbell_sch_u64`` gives what differs.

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

Each stream bit is registered next to its pin with no logic between. The ports' SDC counts every port delay from
the mean register clock arrival (``at_mean_arrival clk``), not from the clock edge at the ``clk`` pin. The mean
register clock arrival is the insertion delay later than the ``clk`` pin edge (section Clock: 307.39 ps at SS and
187.40 ps at FF for ``cowbell_sch``). The budgets, which two abutted instances meet through their models:

.. list-table::
   :header-rows: 1

   * - Budget
     - Value, counted from the mean register clock arrival
   * - west input, east output
     - 360 ps each (input and output delay -max)
   * - west input hold
     - a west input may change from the mean register clock arrival on (input delay -min 0)
   * - east output hold
     - the minimum clock-to-output of each east pin is at least 40 ps after the mean register clock arrival (output
       delay -min -40 ps)

At the ``clk`` pin, the west inputs' setup and hold are those of the Liberty models (section Liberty models). The
worst over the 65 west pins, rise and fall, is below; the early and late models of a corner carry the same values. A
negative setup lets the input arrive that long after the ``clk`` pin edge. A stream source other than an abutted
instance, such as the SoC logic that drives the first instance's west pins, must hold its outputs at least the hold
below after that instance's ``clk`` pin edge; a source that changes its outputs 40 ps after that edge misses hold.

.. list-table::
   :header-rows: 1

   * - Block (models in the hand-off)
     - Setup at SS / TT / FF
     - Hold at SS / TT / FF
   * - ``cowbell_sch``, release 1.1
     - -88.4 / -83.7 / -77.4 ps
     - 145.5 / 121.1 / 108.9 ps
   * - ``cowbell_sch_u64``, release 1.2
     - -33.5 / -49.7 / -54.8 ps
     - 120.4 / 102.7 / 90.8 ps
   * - ``cowbell_sch_u64_f1229``
     - no released models yet; take them from its Liberty models once released
     - as setup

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
+16.3 ps at SS and hold +4.0 ps at FF and +10.3 ps at TT (release 1.0: +2.2, +2.5 and +10.8 ps). The flat run of four
instances below reads the same internal figures as the block alone, because it has no SoC wires over the blocks and
no coupling. The SoC's own flat run, with its wires and its tree, can read an instance's internal hold a few ps worse,
and should treat an internal hold miss of a few ps as a block fix (an ECO of the block's hold buffers), not as a port
budget matter.

Flat timing of four instances
-----------------------------

The four instances (``u_array_0`` to ``u_array_3``, west to east) are timed flat in OpenSTA from the block's final
netlist, each with its own copy of the corner's SPEF (``read_spef -path``). The east pins of each instance drive the
west pins of the next with no wire between, as the abutted pins do. Each instance's ``clk`` pin is fed from a top port
of its own, whose clock has the block's period and waveform and a source latency of its own, so the clocks are timed
against each other. The two trees of a joint share no path, so the 5% derate applies to both in full and no common
path is credited. The north ports of each instance, the west ports of the first and the east ports of the last keep
the budgets and drive of the ports' SDC, referred to the mean register clock arrival of their own instance, as in the
block's SDC. One corner is loaded in a session, SS for setup and FF for hold, in functional and in shift mode, with the
SDC's derates (0.95 and 1.05, 0.90 and 1.10 on the SRAMs), propagated clocks and uncertainty (30 ps setup, 10 ps hold).

Allowed skew between instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A skew between the ``clk`` pins of two abutted instances moves the joint's paths only, and one for one: a receiver
clocked later loses hold, and one clocked earlier loses setup. The internal paths and the port budgets follow each
instance's own clock and do not move. The allowed skew in each direction is the joint's margin through the models
(``make check_abutment``), less the on-chip variation of both trees, rounded down to 5 ps. The models are joined there
by one ideal clock, so that variation is missing from their margin. It is taken as 5% of each tree's insertion delay.

.. list-table::
   :header-rows: 1

   * - Receiver's clock
     - Limited by
     - Margin through the models
     - Variation of both trees
     - Allowed skew
   * - later than the sender's
     - hold at FF
     - +76.7 ps
     - 0.05 x 2 x 187.40 = 18.7 ps
     - 55 ps
   * - earlier than the sender's
     - setup at SS
     - +664.3 ps
     - 0.05 x 2 x 307.39 = 30.7 ps
     - 630 ps

The other corner leaves more in each direction (hold at SS 168.1 - 30.7 = 137.4 ps, setup at FF 814.7 - 18.7 = 796.0
ps), and shift mode, at 10 ns, leaves more setup and the same hold. The deduction errs on the safe side, because the
abutment check already derates the sender's clock-to-output arc, tree included. Timed flat with the clocks even, the
joints hold by +65.1 ps at FF and meet setup by +640.1 ps at SS, 11.6 and 24.2 ps under the models. The skew is
measured between the pins as the SoC's own timing sees them, so the SoC's tree variation must fit inside it.

Results
~~~~~~~

Release 1.1 (run 18) was timed in three runs a session: with the clocks even, with the source latency stepping up
55 ps from each instance to the next (0, 55, 110, 165 ps, every receiver later) and stepping down 630 ps (1890, 1260,
630, 0 ps, every receiver earlier). The block alone is the same script with one instance, and its figures equal
sign-off's. The models column is the abutment check's, which joins the functional models only. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Paths
     - Alone
     - Models
     - Even
     - Later 55 ps
     - Earlier 630 ps
   * - functional
     - setup, SS
     - inside ``u_array_0``, ``u_array_1``, ``u_array_2``, ``u_array_3``, each
     - +16.34
     -
     - +16.34
     - +16.34
     - +16.34
   * - functional
     - setup, SS
     - ``u_array_0`` to ``u_array_1``, ``u_array_1`` to ``u_array_2``, ``u_array_2`` to ``u_array_3``, each
     -
     - +664.33
     - +640.10
     - +695.10
     - +10.10
   * - functional
     - hold, FF
     - inside ``u_array_0``, ``u_array_1``, ``u_array_2``, ``u_array_3``, each
     - +4.03
     -
     - +4.03
     - +4.03
     - +4.03
   * - functional
     - hold, FF
     - ``u_array_0`` to ``u_array_1``, ``u_array_1`` to ``u_array_2``, ``u_array_2`` to ``u_array_3``, each
     -
     - +76.68
     - +65.10
     - +10.10
     - +695.10
   * - shift
     - setup, SS
     - inside ``u_array_0``, ``u_array_1``, ``u_array_2``, ``u_array_3``, each
     - +8999.14
     -
     - +8999.14
     - +8999.14
     - +8999.14
   * - shift
     - setup, SS
     - ``u_array_0`` to ``u_array_1``, ``u_array_1`` to ``u_array_2``, ``u_array_2`` to ``u_array_3``, each
     -
     - not run
     - +9622.90
     - +9677.90
     - +8992.90
   * - shift
     - hold, FF
     - inside ``u_array_0``, ``u_array_1``, ``u_array_2``, ``u_array_3``, each
     - +4.03
     -
     - +4.03
     - +4.03
     - +4.03
   * - shift
     - hold, FF
     - ``u_array_0`` to ``u_array_1``, ``u_array_1`` to ``u_array_2``, ``u_array_2`` to ``u_array_3``, each
     -
     - not run
     - +65.10
     - +10.10
     - +695.10

Every instance and every joint read the same figure to 0.01 ps, so each row stands for four instances or three
joints. Every joint has a path to each of its 65 stream inputs. The worst joint path in hold runs from
``east_data[39]`` of one instance to ``tap_data[39]`` of the next, and in setup from ``east_data[29]`` to
``tap_data[29]``. The worst internal paths are those of the block alone: ``u_rate_history.state[3]`` to
``u_rate_history.served_value[10]`` in setup, and ``u_matcher.match_score[1][7]`` to the scan input of
``u_matcher.match_score[6][6]`` in hold. No internal path reads worse in the array than alone, because each instance
keeps its own parasitics, its ``clk`` pin is driven as in the block's SDC, and nothing couples to it from outside. The
port paths also read their block-alone figures in every run. The worst are ``carrier_id[0]`` in setup (+23.34 ps at
SS, functional) and ``west_data[52]`` of the first instance in hold (+4.00 ps at FF).

The check passes only when every path of every run has a slack of zero or more, and when the worst slack of the whole
array equals the worst over these groups, so no path falls outside them. It fails at FF with the receivers' clocks
80 ps later (joint hold -14.90 ps at each joint), and it stops on a SPEF that leaves the block's nets without
parasitics.

Running the flat timing
~~~~~~~~~~~~~~~~~~~~~~~

The targets are in ``flow/flat.mk``. They take the final netlist from ``FLAT_FLOW_DIR`` and the SS and FF SPEFs and
the abutment logs from ``FLAT_VIEWS_DIR`` (by default the build's flow and views folders), and write into
``$(BUILD)/flat_array``. The run of release 1.1 took 13 minutes with two sessions at a time, each on two threads
(5.5 to 6 minutes a session of four instances, with 3 GB of memory), and ``flat_array_bad`` took 3 minutes:

.. code-block:: sh

   make flat_array -j2 THREADS=2
   make flat_array_bad

``flat_array.rpt`` holds the table of every group, ``<session>.log`` the session's lines and ``<session>_paths.rpt``
the worst path of each group. ``FLAT_LATER`` and ``FLAT_EARLIER`` set the skew steps. For the derivative, set
``BLOCK=cowbell_sch_u64``; its figures are in section Derivative ``cowbell_sch_u64``.

Not covered
~~~~~~~~~~~

The run has no SoC clock tree. The source latencies are ideal and step by the same skew at every joint, and each
``clk`` pin is driven by the SDC's driving cell. It has no SoC wires over the blocks and no coupling, which is where
other ASAP7 flat runs have found internal hold 4 to 6 ps worse than alone, so the SoC's own flat run with its routing
must still be read against the +4.03 ps. Setup was not timed at FF, nor hold at SS, nor anything at TT. The SRAMs
have typical views only, so paths through them are estimates. Clock pulse width, slew and capacitance limits, drop
and noise were not checked here.

Derivative ``cowbell_sch_u64``
------------------------------

``cowbell_sch_u64`` is the same RTL at 64 users, with four score lanes and seven SRAM macros, hardened as a block of its
own (Cowbell-SCH specification, section Derivative at 64 users). Its ports, clock, modes, reset, scan chains' count,
stream budgets, interface timing and protocol are those of ``cowbell_sch``, and everything in the sections above holds
for it except the figures below, which come from run 25, the derivative's release 1.2 build (a fresh clone of commit
``8cac005``, with two commits pulled before its hold stage, as its run record says). The derivative abuts only instances of its own kind: its outline, pin offsets and strap pitch differ
from ``cowbell_sch``'s, so an SoC uses four instances of one kind, never both in one array.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 210.384 x 140.94 um (29,651.5 um²)
   * - notch
     - 105.192 x 46.98 um, centred on the south edge (x = 52.596 to 157.788 um from the south-west corner); larger
       than ``cowbell_sch``'s 100.332 x 44.82 um in both directions, so it clears the same precoder buffer
   * - area without the notch
     - 24,709.6 um²
   * - layers used
     - M1 to M7 for signals, M8 and M9 for supply
   * - notch contents
     - nothing on any layer: no cell, wire, via or supply strap
   * - supply pins
     - M9 straps 0.6 um wide, in VDD and VSS pairs 1.2 um apart, at a 5.844 um pitch (``cowbell_sch``: 5.574 um)

The pin table is ``cowbell_sch_u64_pins.csv`` of the hand-off. It has the same pins as ``cowbell_sch``'s, with the same
names, directions, edges and layers, at other offsets: the 65 stream pins of each side lie from 86.796 to 104.076 um
above the south-west corner, at the same layers and offsets on west and east, and the 56 north pins from 94.416 to
115.548 um along the north edge, ``clk`` at 105.168 um on M7. The floorplan check of run 25 verified the stream pins'
match, the notch and the pin edges.

Clock
~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew at registers
   * - SS
     - 343.60 ps
     - 68.11 ps
   * - FF
     - 210.10 ps
     - 49.49 ps

The insertion delay is 36.21 ps longer at SS than ``cowbell_sch``'s, because the derivative is larger and its
latest registers sit behind the configuration's per-word clock gates, one gate level deeper than the rest. It stands
6.40 ps under the limit of 350 ps.

Stream budgets, Liberty models and abutment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are those of section Stream budgets, counted from the derivative's own mean register clock arrival, the
insertion delay above after the ``clk`` pin edge. The Liberty models are named ``cowbell_sch_u64_<corner>_late.lib``,
``cowbell_sch_u64_<corner>_early.lib`` and their ``_shift`` twins, read as in section Liberty models. Compared with the
routed block (``make check_liberty BLOCK=cowbell_sch_u64``), every arc agrees within 0.76 ps at SS, TT and FF in
both modes, against a limit of 5 ps. Two instances joined through the final functional models meet setup and hold
over the 65 stream paths (``make check_abutment BLOCK=cowbell_sch_u64``): setup +616.47 and +794.74 ps, hold
+194.10 and +103.45 ps at SS and FF.

Power
~~~~~

The static drop inside the block is 0.85% on VDD and 0.80% on VSS (limit 2% of 0.7 V per rail) at the workload power of 26.93 mW, which carries 8.4 mW of assumed SRAM
power (four fakeram_256x128 at 1.5 mW, three others at 0.8 mW). The SoC must hold every M9 pin within its own share of
the supply budget at 38.5 mA per rail and instance (26.93 mW at 0.7 V). As for ``cowbell_sch``, these are estimates.

Scan
~~~~

Eight chains of 1,455 flops each, 11,640 in all, with the same ports and protocol as ``cowbell_sch``'s.

Allowed skew between instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Derived as for ``cowbell_sch``, from the joints' margins through the models less 5% of both trees:

.. list-table::
   :header-rows: 1

   * - Receiver's clock
     - Limited by
     - Margin through the models
     - Variation of both trees
     - Allowed skew
   * - later than the sender's
     - hold at FF
     - +103.45 ps
     - 0.05 x 2 x 210.10 = 21.0 ps
     - 80 ps
   * - earlier than the sender's
     - setup at SS
     - +616.47 ps
     - 0.05 x 2 x 343.60 = 34.4 ps
     - 580 ps

Flat timing of four instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same script timed four instances of run 25's final netlist, each with its own SPEF, as in section Flat timing of
four instances, with the source latency stepping 80 ps up and 580 ps down. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Paths
     - Alone
     - Models
     - Even
     - Later 80 ps
     - Earlier 580 ps
   * - functional
     - setup, SS
     - inside each instance
     - +26.86
     -
     - +26.86
     - +26.86
     - +26.86
   * - functional
     - setup, SS
     - each joint
     -
     - +616.47
     - +587.18
     - +667.18
     - +7.18
   * - functional
     - hold, FF
     - inside each instance
     - +5.09
     -
     - +5.09
     - +5.09
     - +5.09
   * - functional
     - hold, FF
     - each joint
     -
     - +103.45
     - +89.95
     - +9.95
     - +669.95
   * - shift
     - setup, SS
     - inside each instance
     - +9009.66
     -
     - +9009.66
     - +9009.66
     - +9009.66
   * - shift
     - setup, SS
     - each joint
     -
     - not run
     - +9569.98
     - +9649.98
     - +8989.98
   * - shift
     - hold, FF
     - inside each instance
     - +5.09
     -
     - +5.09
     - +5.09
     - +5.09
   * - shift
     - hold, FF
     - each joint
     -
     - not run
     - +89.95
     - +9.95
     - +669.95

Every instance and every joint read the same figure to 0.01 ps. The worst port paths are ``carrier_id`` in setup
(+11.67 ps at SS, the block's worst path, which sign-off reads too) and the east outputs of the last instance in hold
(+10.30 ps at FF). No internal path reads worse in the array than alone. Internal setup inside the instances is +26.86
ps, since the block's worst setup path starts at a port. The run of ``make signoff`` on run 25 stepped 575 ps, the
value derived from run 20, and passed too; this table is the run with 580 ps (``make flat_array
BLOCK=cowbell_sch_u64`` at ``00b0bfd`` on run 25's build). Run 23's database, before the hold round, read -0.36 ps
inside every instance, alone and in the array, at the same scan input that sign-off named, and failed. The check
fails at FF with the receivers' clocks 130 ps later (``make flat_array_bad BLOCK=cowbell_sch_u64``, run on run 25's
database).


Speed grade ``cowbell_sch_u64_f1229``
-------------------------------------

``cowbell_sch_u64_f1229`` is the cell ``cowbell_sch_u64`` closed at 1228.8 MHz (0.8138 ns) for SoCs that clock the
baseband at ten times the sample rate (Cowbell-SCH specification, section Speed grade at 1228.8 MHz). It is a drop-in
for ``cowbell_sch_u64`` in the SoC floorplan: cell name, outline, notch, pins (names, edges, layers and offsets) and
LEF are those of release 1.2, and ``make check_dropin`` compares each build's LEF with the release 1.2 LEF. Drop-in
covers only these. Its timing and power figures differ, and the SoC's own figures must be checked again when it is
swapped in. The speed grade is not signed off yet: the figures below come from run 29, a development build, and are
marked where they differ from release 1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - Speed grade (run 29)
     - ``cowbell_sch_u64`` release 1.2
   * - stream budget in ``func``
     - 288.1 ps (35.39% of 0.8138 ns), changed
     - 360 ps
   * - north budget in ``func``
     - 408.1 ps (50.14% of 0.8138 ns), changed
     - 510 ps
   * - insertion delay at ``clk``, SS / FF
     - 309.68 / 188.33 ps, changed
     - 343.60 / 210.10 ps
   * - skew at registers, SS / FF
     - 67.80 / 49.40 ps
     - 68.11 / 49.49 ps
   * - current per rail at the workload
     - about 46.5 mA (32.54 mW at 0.7 V, bench at 0.8138 ns), changed
     - 38.5 mA
   * - static drop, VSS / VDD
     - 0.96% / 1.01%
     - 0.80% / 0.85%
   * - allowed skew, receiver later / earlier
     - 75 / 380 ps, changed
     - 80 / 580 ps

The bench plays its cycles at the shorter period while the assumed SRAM power stays 8.4 mW, so the current per rail
is higher than an SoC at 1228.8 MHz with the real sample rate will draw. The allowed skew between instances is to be
derived as for ``cowbell_sch``, from run 29's joints through its models less 5% of both trees: 75 ps receiver-later
(hold +98.15 ps at FF less 18.8 ps, changed from 80 ps) and 380 ps receiver-earlier (setup +412.90 ps at SS less
31.0 ps, changed from 580 ps), so an SoC built with 400 ps of receiver-earlier skew fails joint setup. Against run
29's routed block its Liberty models agree within 0.75 ps at SS, TT and FF in both modes, and two abutted instances
meet setup by +412.90 and +592.55 ps and hold by +204.42 and +98.15 ps at SS and FF. The flat run of four
instances with these skews had not finished when work stopped. Its functional SDC is
``constraints/cowbell_sch_u64_f1229_func.sdc``, which sets the period and the two budgets and reads the common
functional constraints; its budgets count from the mean register clock arrival, as in section Stream budgets.

Hand-off
--------

``make views`` writes, from the final database: the GDS, the LEF abstract with the notch open, the Liberty models
above, the final netlist, the SPEF of each corner, the SDC of each mode (``constraints/cowbell_sch_func.sdc`` and
``cowbell_sch_shift.sdc``) and the pin table.
