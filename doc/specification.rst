Cowbell-SCH specification
=========================

Cowbell-SCH is the proportional-fair, beam-domain user scheduler of a 64-antenna massive-MIMO baseband SoC. It is
hardened as one ASAP7 macro, ``cowbell_sch``, that the SoC places four times, one instance per 100 MHz carrier,
abutted west to east along a shared report stream. Each instance repeats the stream to its east neighbour, turns the
channel-estimate reports of its own carrier into beam profiles, and after every slot strobe grants up to 16 layers in
each of 16 subbands.

What is seen at the ports and configuration registers is given in the Cowbell-SCH interface, which is part of this
specification. This document gives the structure behind it: units, pipelines, memories, schedule, clocking, test and
floorplan, with the sizes and margins that follow from them.

Level, clock and modes
----------------------

================= ============================================================================
Item              Value
================= ============================================================================
Hardened blocks   ``cowbell_sch`` (48 users) and its derivative ``cowbell_sch_u64`` (64 users), each placed flat
Clock             ``clk``, 1.0172 ns in ``func`` (983.04 MHz, rounded down), 10 ns in ``shift``
Modes             ``func`` (``scan_en`` held 0) and ``shift`` (``scan_en`` held 1)
Reset             ``rst_n``, synchronous, active low, at least 4 cycles
Sizing parameter  ``NUM_USERS``, candidate users per subband (48, 64 or 80)
================= ============================================================================

There is no partition. A partition boundary would cut the matcher loop, and the block places flat in minutes, so flat
timing across a hierarchy does not arise. ``NUM_LANES = NUM_USERS / 16`` gives the number of score lanes and of profile
macros. Scoring takes 16 cycles per subband at every size.

Units
-----

Each unit is one module in one file. In the RTL, the SRAMs and clock gates are reached only through wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``stream_port``
     - Three register stages from west to east, at the west pins, at the centre and at the east pins. They have no reset, so the reset of one instance never cuts its neighbours' stream. The first stage is tapped for the parser.
   * - ``packet_parser``
     - Header decode, carrier check against ``carrier_id``, packet lengths, error and drop rules, the dropped and malformed counts, routing of samples and configuration words.
   * - ``config_regs``
     - Shadow and active SE table (64 x 16 bits), noise floor and active mask, the conflict-row holding register, the pending and active conflict bank.
   * - ``beam_projection``
     - Row ``dft8``, transpose buffer, column ``dft8``, ``beam_power`` (I² + Q² and the log power), ``top8_select``. One 128-bit profile per user and subband.
   * - ``profile_store``
     - The profile macros, a one-entry write buffer, read-over-write arbitration, clear after reset.
   * - ``score_lane``
     - One per lane: SNR index, SE lookup, 16 x 16 multiply in two stages, upper 16 bits, eligibility.
   * - ``matcher``
     - Candidate array in two banks, two-stage argmax, winner register, conflict macro, eligibility update.
   * - ``rate_history``
     - Served-rate accumulators, the 1/64 average and its saturated reciprocal by a serial divider, the rate macro and its bank swap.
   * - ``slot_sequencer``
     - Strobe acceptance, initialisation pass, subband sequence, status word, update start, overrun count.
   * - ``grant_port``
     - Grant FIFO of eight words and the valid/ready handshake.
   * - Wrappers
     - ``sram_256x128``, ``sram_128x64``, ``regfile_64x64``, ``clock_gate``.

Reset
~~~~~

``rst_n`` passes two register stages at the top (``rst_pin_q`` and ``rst``) and then reaches every unit as a
synchronous, active-high reset. Every clock-gate enable of the RTL includes ``rst``, so a unit behind a closed gate
still sees the reset. The gates that synthesis adds (section Clocking and test) clock only flops without a reset and
flops whose clear acts only while they are enabled, so none of them holds back ``rst``. The minimum length of 4 cycles covers the two stages, the latch of each clock gate and one edge at every
register. The stream stages have no reset.

Memories
--------

================== ==================== ================================================================================
Instance           Macro                Contents and access
================== ==================== ================================================================================
profile k          fakeram_256x128      users 16k to 16k+15, address {subband, user mod 16}, eight {beam, log power}
(k < NUM_LANES)                         entries, strongest first. Scoring reads win; a projection write waits in a
                                        one-entry buffer.
conflict           fakeram7_128x64      address {bank, beam}; bit b set where beam b conflicts with the addressed
                                        beam. The matcher reads the active bank at most once in five cycles; rows are
                                        written to the other bank from a one-row holding register in cycles without a
                                        read.
rate               fakeram7_128x64      two banks of 64 words. Words 0 to 15 are reciprocal words (word i holds users
                                        i, 16+i, 32+i and 48+i), words 16 onwards hold the averages, two users a word.
                                        Scoring reads the active bank, the update writes the other.
transpose          fakeregfile_64x64    two 8x8 blocks of 32-bit samples, two samples a word, written by half-word
                                        mask. The row DFT writes one block while the column DFT reads the other.
================== ==================== ================================================================================

At ``NUM_USERS = 80`` the reciprocals of users 64 to 79 sit in a 16 x 16-bit register table that the update writes,
because a rate word holds only four reciprocals.

The macros' Liberty views are typical only, so they take a 10% derate, and figures that rest on them are estimates.
Each macro clock is gated by its access enable, because the views charge clock power on every edge. The kit's
simulation model of fakeram_256x128 ORs a write into the old word, and fakeram7_128x64 and fakeregfile_64x64 ship
without a model that has their LEF's pins, so the project supplies its own models of all three.

No SRAM word is read before it is written: the initialisation pass writes every profile and conflict word and both rate
banks, and the transpose buffer is read only where the row DFT has written. Gate-level runs from random memory
contents therefore agree with the model.

Beam projection
---------------

Samples arrive one per cycle, port p = 8v + h. The row DFT collects the eight samples of a row and transforms them in
a pipeline of one butterfly stage per cycle, with the twiddle products in stages of their own. Its eight outputs are
written to the transpose buffer. When a block of 64 is complete, the column DFT reads the eight values of each column
kh, transforms them, and passes each output Y[kv][kh] to ``beam_power``, which squares and adds in two stages and forms
the log power. ``top8_select`` keeps a sorted list of eight {log power, beam} entries, inserting one beam per cycle,
and hands the profile to ``profile_store`` when the 64th beam is in. A channel-estimate packet cut short leaves its
block unfinished, and the next block overwrites it.

The buffer sustains back-to-back packets (65 cycles each), since the column transform of a block takes 64 cycles and
the row transform of the next block writes the other half of the buffer.

Schedule
--------

Scoring
~~~~~~~

At an accepted strobe the sequencer starts scoring subband 0. In cycle i of a subband's read burst, lane k reads
profile k at {s, i} and rate word i, so lane k scores user 16k + i. The score pipeline is SRAM read, SNR index, SE
lookup, two multiply stages, and the write of the candidate {score, se, beam, eligible} into the bank that matching is
not using. Scoring of subband s+1 overlaps matching of subband s. While a projection write is pending, the sequencer
leaves the profile macros idle for one cycle before the next read burst, so that no write waits longer than 17 cycles.
The next profile comes 65 cycles later at the earliest, so none is lost.

Matcher loop
~~~~~~~~~~~~

The matcher round is a loop: the argmax, the winner register, the conflict-row read and the eligibility update must
recur before the next argmax, so pipelining cannot remove it.

========== ===========================================================================================
Loop cycle Matcher round
========== ===========================================================================================
1          argmax stage A: masked scores, 64 to 8
2          argmax stage B: 8 to 1, winner register (user, beam), grant pushed
3          winner beam to the conflict macro address; same-beam compare across the array registered
4          conflict row registered (218 ps clock-to-output, 240 ps with derate)
5          each user clears its eligibility where the row bit of its own beam is set, its beam equals
           the winner's, or it is the winner
========== ===========================================================================================

The loop takes five cycles. The sixth that the requirements allow is held in reserve for closure. A subband ends after
16 grants or when no user is eligible. A round starts only while the grant FIFO's free entries exceed the grants in
flight, so backpressure stalls the loop without loss.

Slot length
~~~~~~~~~~~

The worst subband takes 16 x 5 + 4 = 84 cycles of matching. The worst slot takes about 21 + 16 x 84 + 8 = 1,373
cycles from the strobe to the last grant, or 1,389 with one idle profile cycle per subband, against the requirement of
2,000. A six-cycle loop would give 1,645. The measured figure is ``bench_max_slot_cycles``, printed by the testbench
as ``FIGURE slot_cycles`` for the worst slot of the sustained workload.

Rate update
~~~~~~~~~~~

After the status word, the update reads each user's average from the active rate bank, adds the slot's served rate,
and writes the new average and its reciprocal to the other bank. One serial divider gives the 16 quotient bits, and
the update takes about 21 cycles a user, about 21 x ``NUM_USERS`` cycles in all (1,025 cycles at 48 users, see
Implementation notes). The banks swap at the next accepted strobe.

Minimum strobe spacing
~~~~~~~~~~~~~~~~~~~~~~

Scheduling, status word and update together take at most about 1,400 + 21 x ``NUM_USERS`` cycles with
``grant_ready`` held high: about 2,400 cycles at 48 users, 2,750 at 64 and 3,100 at 80. A strobe that comes 4,096
cycles or more after the previous accepted strobe is therefore always accepted in that case, at every size listed
here; one that comes sooner may find the update still running and be dropped. A slot at
30 kHz subcarrier spacing lasts 491,520 cycles.

Implementation notes
~~~~~~~~~~~~~~~~~~~~

A candidate entry holds {score, SNR index, beam, eligible}. The user index is its position, and the winner's SE is
looked up from the active table for the served rate. Stage A of the argmax needs no comparator in the loop: when a
candidate is written, it records which earlier entries of its group of eight rank at or above it, so stage A only
masks those bits by eligibility. Stage B compares the six group winners pairwise. The grant enters the FIFO from the
winner register in loop cycle 3. A subband with 16 grants takes 78 cycles of matching. The worst slot of the workload
run takes 1,274 cycles from strobe to last grant (run ``test=workload``), and the rate update takes 1,025 cycles at 48
users. The served rate is accumulated in two cycles, so the update starts one cycle after the status word.

Clocking and test
-----------------

One clock tree is built from the ``clk`` pin at the centre of the north edge. The RTL's clock gates sit at unit level:
beam projection, scoring with the matcher, the rate update and the configuration tables. Each macro clock passes
through its own clock gate, enabled by the access. Insertion delay must stay within 350 ps and skew within 80 ps at SS
and FF.

Synthesis adds a clock gate (ICGx1) for every group of at least eight flops on ``clk`` that share one enable, in place
of the hold multiplexer ahead of each flop, unless a flop's synchronous reset overrides its enable. At 48 users this gives 90 gates over 3,529 flops beside the 44 gates of the
RTL, mostly on the matcher's candidate registers, the rate history's per-user sums, the DFT's hold registers and the
grant FIFO entries, whose enables are high in a few percent of the workload's cycles (power notes). Flops inside a
unit's gated domain keep their multiplexer, because a second gate in series lengthened the latest branch of the tree by
70 ps. The RTL is unchanged, and the sign-off ``equiv`` check proves the gated netlist against it. The scan stage ties
the SE pin of each new gate to ``scan_en``.

Three unit gates (beam projection, the matcher, the active configuration tables) each enable over a thousand flops
spread across half the die. Before the tree is built, the flow clones each gate that drives more than 100 flops and
gives every copy one cluster of nearby flops, so that no gated subtree sets the latency that the rest of the tree is
padded to. The copies share the enable and test-enable nets, so the logic is unchanged, and those nets are buffered
again after cloning. Each macro clock pin is driven by a buffer beside it, with the macro's clock gate next to that
buffer. After the tree, a trim step removes the delay buffers by which the tree builder overshoots its own balance
(the run records give the figures).

The buffers are chosen by level from their loads. Internal energy grows with a buffer's size (at TT about 0.8 fJ a
cycle for BUFx3, 1.5 fJ for BUFx6f and 2.8 fJ for BUFx12), and SLVT leaks ten times as much as LVT for about a tenth
less delay, so SLVT is kept to the few buffers above the leaves.

.. list-table::
   :header-rows: 1

   * - Level
     - Load
     - Cell
   * - root at ``clk``, and the root of each gated net
     - trunk wire and the first branches
     - BUFx12, SLVT
   * - trunk levels
     - a few branches or leaves
     - BUFx6f, SLVT
   * - leaves
     - at most 25 flops within 40 um (about 20 fF)
     - BUFx6f, LVT
   * - SRAM clock pins
     - 25 fF
     - BUFx6f, LVT
   * - clock gates
     - at most 100 flops a copy
     - ICGx1, LVT

With all levels in LVT the latest branch was 40 ps slower at SS and the tree missed its 350 ps limit (run records,
Release 1.1).

Scan is full. The flow swaps every flip-flop for an SDFH cell after the floorplan and stitches eight chains by
location after global placement, because the tool's scan replacement fails on ASAP7. SDFH cells have only an inverted
output, so chains invert, and the shift simulation accounts for it. Shift runs at 100 MHz with ``scan_en`` held at 1.
The clock gates take ``scan_en`` as their test enable, so every register shifts in ``shift`` mode. Each chain ends in
an AND gate with ``scan_en``, so ``scan_out`` stays 0 in functional mode as the RTL's tie gives it. Every other port
meets a buffer first, placed by the flow after global placement.

``scan_en`` is a static mode pin. It must change only while no capture is under way, and stays settled for at least ten
cycles of 1.0172 ns before the next functional capture edge. The flow times the paths from ``scan_en`` with a setup
multicycle of 10 and a hold multicycle of 9 for that reason, so that shift paths still get hold repair. Sign-off holds
``scan_en`` at 0 in ``func`` and at 1 in ``shift`` by case analysis and never reads the multicycle. The SRAMs are
clocked during shift (the gates are open), so their contents are undefined after a scan test, and a reset with its
initialisation pass must follow.

Floorplan
---------

The bounding box is W x H with W = 1.5 H. A notch of W/2 by H/3, centred on the south edge, is left out, because the
precoder weight buffer of the SoC sits under every instance. OpenROAD takes only a rectangular die, so the die is the
W x H rectangle with a placement blockage and a routing blockage on every layer over the notch, and the LEF abstract
leaves the notch open.

Utilisation is the standard-cell area, taps included, over the placeable area: the die less the notch, the macro
footprints and their halos and channels. It is 54% at the floorplan, so

    (5/6) W H = A_sc / 0.54 + A_m + A_k

with A_sc the synthesised standard-cell area with scan cells, A_m the macros' area and A_k that of their halos and
channels. Each leg of width W/4 must hold two profile macros and their shared channel of at least 12.3 um,
so W is at least 4 x (2 x 16.72 + 12.3) = 183 um.

The trial synthesis (run 1) counted 58,992 cells at 48 users, 70,320 at 64 and 82,807 at 80. The plan of about
50,000 placed cells is not reached at any accepted size: 48 users is the smallest, and its synthesis alone exceeds
the plan by 18%. Scan, taps, the clock tree and the repair buffers add about 5,300 cells, so the corrected plan is
about 64,000 placed cells at 48 users (run 10 placed 64,272). A block of 50,000 cells would need about 14,000 fewer,
which only a cut in function could give, such as fewer candidate users or score lanes. The units' shares come from a
synthesis that keeps the hierarchy (``make unit_cells``). Its total is 2% above the flat netlist, which optimises
across the units' boundaries:

.. include:: unit_cells.rst

``NUM_USERS`` is 48. The block then has three profile macros, six macros in all (A_m = 5,170 um²). The outline at
54%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - A_sc, synthesised cells
     - 7,199 um²
   * - scan flop growth (9,998 flops)
     - 729 um²
   * - A_sc with scan and taps
     - 8,072 um²
   * - A_m, six macros
     - 5,170 um²
   * - A_k, halos and channels
     - 2,210 um²
   * - W x H
     - 200.664 x 134.46 um (W = 1.492 H, rows of 0.27 um)
   * - notch
     - 100.332 x 44.82 um
   * - utilisation at the floorplan
     - 53.9% (run 11)

The width follows from the 54% target (200.5 um) and is snapped to the placement grid; the 183 um leg rule does not
bind. The south-west channel between profiles 0 and 1 is 16.7 um wide. It is blocked for placement, since the legs'
blocked boxes take in any gap under 14 um, and its pins need the tracks. A pocket of four rows is left at its foot
between the two halos. The flips put both macros' clock pins there, over 80 um from the channel's mouth, and the
pocket holds their clock buffers and gates. A soft blockage keeps other cells out of it during global placement. The
rows end in tap cells on both sides, and the M9 pairs put one VDD and one VSS strap across it.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South-west leg
     - Profiles 0 and 1, bottoms on the south edge, profile 0 flush with the west edge. Profile 0 is placed in R180 and profile 1 in MX, so that both pin edges face one shared channel and the read data lie at the top, near the stream band and the score lanes.
   * - South-east leg
     - Profile 2 (at 48 users the only one), flush with the east edge in MX, pins facing the centre. At 64 users profile 3 would join it as the mirror image of the south-west leg.
   * - Centre, on the notch's top
     - Transpose buffer and beam projection
   * - North centre
     - Conflict and rate macros flush with the north edge on either side of the grant pins, with the candidate array, argmax, score lanes, SE table and grant port between and below them
   * - Stream band
     - Above the profile macros' tops: input registers at the west pins, middle registers at the centre, output registers at the east pins

Macros are placed in R0, MY, MX or R180, never rotated, so that their M4 pins stay on horizontal tracks. Stream pins
sit on M4 and M6 at identical layers and offsets on west and east, above the notch. North pins sit on M5 and M7, with
the clock at the centre. No pin sits on the south edge. Signals route on M1 to M7. Power uses M8 (horizontal) and M9
(vertical) straps over M1 and M2 followpins, with via stacks to the macros' M4 supply pins and block supply pins on M9.
LVT is the base library, and SLVT is limited to 35% of cells. About 200 tied-off spare cells, spread by region, are
placed for later metal-only changes.

Derivative at 64 users
----------------------

``cowbell_sch_u64`` is the frozen RTL at ``NUM_USERS`` = 64, hardened as a second block beside ``cowbell_sch``. Its
top module (``rtl/u64/cowbell_sch_u64.sv``) instantiates ``cowbell_sch`` as ``u_sch`` with the parameter set and adds
nothing, so clock, modes, reset and every port name, width, edge and budget are those of ``cowbell_sch``. The extra
level prefixes every instance path with ``u_sch.``, and the flow takes that prefix from one variable
(``INST_PREFIX``). An SoC places four instances of one kind, never both kinds in one array.

At 64 users the block has four score lanes and four profile macros, seven macros in all. The matcher argmax reduces
64 candidates to eight groups and then to one, the winner's beam fans out to 64 users, and the eligibility update
covers 64 users, in the same five-cycle loop. Scoring still takes 16 cycles a subband, so the slot length is unchanged.
With four 256x128 macros at 1.5 mW and three others at 0.8 mW, the assumed SRAM power is 8.4 mW.

Size
~~~~

The release 1.1 flow (clock gates from synthesis, scan, sizing) synthesises 63,462 cells at 64 users, against the
70,320 of the release 1.0 trial. Scan, taps, the tree and the repair buffers add about 5,700, so about 69,000 placed
cells are expected with this flow, against the ceiling of 100,000. The plan of about 66,000 is exceeded by about 5%,
mostly by the hold buffers of the larger tree. The units' shares at 64 users, from the same synthesis that keeps the
hierarchy (``make unit_cells BLOCK=cowbell_sch_u64``), are below. The matcher grows by 6,500 cells and the score lanes
and rate history by one lane's worth, while beam projection and the tables keep their size.

.. include:: unit_cells_u64.rst

Outline
~~~~~~~

The outline follows from the definition of section Floorplan at 54% starting utilisation, with the first synthesis at
64 users (run 20):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - A_sc, synthesised cells
     - 7,954.4 um²
   * - scan flop growth (11,640 flops)
     - 848.6 um²
   * - A_sc with scan and taps
     - 8,960.7 um²
   * - A_m, seven macros
     - 6,574.3 um²
   * - A_k, halos and channels
     - 1,395.0 um²
   * - width at 54%
     - 210.3 um (the leg rule needs 183 um)
   * - W x H
     - 210.384 x 140.94 um, snapped to the placement grid
   * - notch
     - 105.192 x 46.98 um
   * - utilisation at the floorplan
     - 53.9%

The bounding box is 29,651.5 um², which sets the derivative's outline goal of at most 29,652 um². The notch is
larger than the 48-user block's 100.332 x 44.82 um in both directions, so it clears the same precoder buffer.

The regions are those of section Floorplan. Profiles 0 and 1 fill the south-west leg in R180 and MX, and profiles 2
and 3 the south-east leg as its mirror image (R180 and MX, profile 3 flush with the east edge), so each leg's pin edges
face one shared channel. The channels are 19.2 um wide, which leaves 15.2 um between the halos. That is above the
14 um below which rows get no tap, so the channels keep their rows, take logic, and hold the clock buffers at the
macro clock pins at their feet, and the pocket of the 48-user block is not needed. Stream and north pins keep the order
and layers of ``cowbell_sch`` at the derivative's own offsets.

Speed grade at 1228.8 MHz
-------------------------

``cowbell_sch_u64_f1229`` is the 64-user block closed at 1228.8 MHz, ten times the 122.88 Msps sample rate, for SoCs
that clock the baseband at that rate. It is the cell ``cowbell_sch_u64`` from the same RTL and file list, with the
derivative's outline, notch and pins, so that it replaces ``cowbell_sch_u64`` in an SoC floorplan built on the release
1.2 LEF. Its level, configuration (``signoff/cowbell_sch_u64_f1229.toml``), design description, build folder
(``build/f1229``) and hand-off files are its own. The bench binds it through the 64-user define, as it binds the
derivative.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` in ``func``
     - 0.8138 ns (1228.8 MHz, rounded down); 10 ns in ``shift``
   * - uncertainty, derate
     - 30 ps setup, 10 ps hold, 5% OCV
   * - stream port budget in ``func``
     - 35.39% of the period, 288.1 ps
   * - north port budget in ``func``
     - 50.14% of the period, 408.1 ps
   * - ``shift`` port budgets
     - 360 and 510 ps, as at 983.04 MHz
   * - other targets
     - those of ``cowbell_sch_u64``: insertion delay at most 350 ps and skew at most 80 ps at SS and FF, SLVT at
       most 35% of cells, IR drop at most 2% per rail, slot at most 2,000 cycles, bounding box at most 29,652 um²

The port budgets keep the shares of the period that 360 and 510 ps are of 1017.2 ps, so that an abutted neighbour or
the SoC's north logic keeps the same fraction of the cycle. The functional SDC of the speed grade sets the period and
the two budgets and then reads the common functional constraints.

The assumed SRAM power stays 8.4 mW. The sample rate fixes the work of a slot, so the macro accesses per second do not
change with the clock. The bench, however, plays its cycles at the shorter period, so the power at the workload and the
IR drop computed from it come out higher than an SoC at 1228.8 MHz will see. Both remain estimates.

The levers for closure were taken in this order, each from the path report by class: SLVT on the failing paths within
the 35% limit (the timing repair swaps threshold voltage before it sizes), sizing, buffering and placement of the named
paths, and RTL only for a path that the report showed the flow could not close. The trial with the released RTL met
timing at placement (-1.8 ps at SS) and missed by 75.7 ps after repair at global route in exactly two classes:

* the ``carrier_id`` straps, 13 levels from the port through the header check to the malformed and dropped counts,
  already all SLVT, against a 408.1 ps budget;
* the initialisation flag, one flop whose fan-out reached the address and write pins of all four profile macros in
  both legs (-63.3 ps).

Two RTL changes follow from them, and reach every block (run 27):

* ``carrier_id`` is registered at the pin (``carrier_strap``), and the parser compares the header's carrier with the
  register. ``carrier_id`` is static from before the reset ends (interface specification), and the parser takes no
  word until the initialisation pass has ended, so the extra cycle is never seen.
* Each profile macro takes the initialisation from a flag of its own (``lane_init`` in each lane of
  ``profile_store``), set by the reset and cleared in the last initialisation cycle, exactly as ``init_busy``.

With these two, run 28 missed at global route only on the read enable: one copy of the sequencer's burst state fed
the address select of every profile macro, and its cross-die wire to the south-east leg cost 76.7 ps. A third change
follows from that path:

* Each lane rebuilds the read enable from its own copies of the sequencer's burst state (``lane_bursts_left``,
  ``lane_burst_active``, ``lane_fill_free``) and of the write buffer's valid bit (``lane_pending``), which follow the
  originals exactly. The lane's address select, chip enable and write enable then come from flops beside its macro,
  and only the address and data bits cross the die.

Synthesis keeps every copy and every original apart (Yosys's equal-flop merge would fold them together) and stops
unless it finds one copy of each flag per profile macro. The matcher loop keeps its five cycles. None of the changes
touches the slot length or the rate update.

Verification
------------

The Python reference model (``model/cowbell_model.py``) follows the interface specification bit for bit. Its
generator writes the eleven bench cases into ``tests/cases/``, and the self-checking testbench plays them and compares
every grant and status word, while checking the stream repetition, the handshake, the reset window and the grant-word
rules on its own. The model's self-test compares the DFT with a floating-point DFT and the worked values of the
interface specification.

Profile entries 1 to 7 are written to the profile macros but never read, so no port shows them and no bench can check
them. Three mutants of the sign-off draw survive because no port shows their effect: one changes only profile entries
5 to 7, one only runs the transpose buffer's read clock while idle, and one lengthens the column DFT's drain so that it
writes a second, equal copy of a profile.

RTL freeze
----------

The RTL is frozen at commit ``f1b00d0``, the last that changed ``rtl/``, and the first full pass (runs 7 to 10) was
built from it. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the
change and its reason are recorded in the run records. No result of the first full pass called for an RTL change: each
fault it found lay in the flow.

The outline that the 54% starting utilisation gives for the frozen RTL, from the floorplan stage of run 11. Run 10's
synthesis, before the register names were kept, mapped 24 um² more cells and gave W = 200.88 um (27,010.3 um²
bounding box), which set the outline goal of at most 27,011 um².

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - width W, height H
     - 200.664 um, 134.46 um
   * - notch (W/2 x H/3, centred on the south edge)
     - 100.332 um x 44.82 um
   * - die area, without the notch
     - 22,484.4 um² (26,981.3 um² bounding box)
   * - standard-cell area it rests on
     - 8,072.4 um² (7,198.7 um² synthesised, 728.9 um² of scan growth, the taps)

Release 1.1 keeps the RTL of the freeze and holds this outline, since the LEF and the SoC floorplan rest on it. Its
synthesis gates the enabled registers and maps 6,764.8 um² of standard cells, so the utilisation at the floorplan falls
to 51.0% (run 18). The floorplan stage still reports the width that 54% would give (196.4 um) beside the held one.

Release 1.3 changes the RTL for the first time since the freeze, with the three changes of section Speed grade at
1228.8 MHz, each with its failing path as the reason. They reach ``cowbell_sch`` and ``cowbell_sch_u64`` too, which are
therefore built and signed off again from the same commit. Releases 1.1 and 1.2 stay buildable from their commits.
