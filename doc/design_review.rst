Cowbell-SCH design review
=========================

The plan was read against the requirements by readers who had no part in it, working concrete cases through it. A
second reading added the cases R-1 to R-6, and a third, of the clock-gate cloning and the channel pocket that the
clock-tree runs brought in, added R-7 to R-11. A fourth, of the clock gates that synthesis adds, the held outline and
the tree by level of release 1.1, added R-12 to R-15. A fifth, of the plan's derivative at 64 users, added DR-13 to
DR-16, and a sixth, of the speed grade at 1228.8 MHz, added DR-17 to DR-20. Each row gives the failing case as it stood in the plan, the fix now in the
specification, and the bench run or flow check that covers it. Bench runs are named as in the testbench
(``test=NAME``).

.. list-table::
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A registered ``grant_ready`` hands a word over twice when ready rises and skips one when it falls; with ready low the ninth grant of a 16-layer subband finds the FIFO full.
     - ``grant_ready`` drives the output register's load enable and the FIFO pop through one gate. A round starts only while free FIFO entries exceed the grants in flight.
     - ``backpressure`` (random ready, FIFO full), bench handshake check
   * - DR-2
     - serious
     - With every user on one beam, scoring reads the profile macros for 256 cycles in a row and profiles completed meanwhile are lost.
     - While a write is pending, the sequencer leaves the profile macros idle for one cycle before each 16-cycle read burst.
     - ``profile_contention``
   * - DR-3
     - serious
     - At 80 users lane 4 has no rate word, and the legs hold only four profile macros.
     - Reciprocals of users 64 to 79 in a 16 x 16-bit register table; the fifth profile macro on the notch's top edge.
     - Not built: ``NUM_USERS`` is 48 after the trial synthesis. The RTL elaborates at 80 with the register table; the five-macro floorplan is not drawn.
   * - DR-4
     - serious
     - An idle unit behind a closed clock gate sees no edge during reset and keeps random state.
     - Every clock-gate enable includes the unit's reset; the minimum length covers that path.
     - ``reset_random``, ``reset_mid``, four-state Icarus run
   * - DR-5
     - serious
     - A reset of one instance cuts its neighbours' stream, and headless words decode as headers.
     - The stream stages have no reset; the parser drops words until the next header.
     - ``reset_mid``, bench stream check, ``stream``
   * - DR-6
     - serious
     - Back-to-back conflict rows overflow a one-row holding register while the matcher reads.
     - Two payload words a row, so rows come at most every other cycle; the select waits for the next strobe with no row pending.
     - ``config`` (64-row packet during matching)
   * - DR-7
     - serious
     - Both profile macros of a leg in MY put profile 1's pins against the notch.
     - The two macros of a leg are mirror images, pin edges facing one shared channel. At 48 users profile 0 is placed in R180 and profile 1 in MX (the flips bring read data up), and profile 2 alone in the south-east leg in MX, pins facing the centre.
     - Floorplan check (macro orientation)
   * - DR-8
     - serious
     - At FF, east registers early and west registers late fail the joined hold by about 20 ps.
     - East outputs hold until 40 ps after the mean clock arrival (output delay -min -40 ps).
     - ``make check_abutment`` (two instances joined through the final Liberty models, setup and hold at SS and FF) and ``make flat_array`` (four instances timed flat)
   * - DR-9
     - serious
     - The stated outline gave 49.9% utilisation and too little room for halos and channels.
     - Utilisation over the die less notch, macros, halos and channels; outline from synthesis.
     - Floorplan check (utilisation)
   * - DR-10
     - serious
     - Alternating +32767/-32768 gives bin 4 = 32768, which does not fit 16 bits.
     - Butterfly outputs saturate to 16 bits.
     - ``projection``, model self-test
   * - DR-11
     - minor
     - The six-cycle slot figure was wrong.
     - Corrected to 1,645 with idle profile cycles.
     - Specification, Slot length
   * - DR-12
     - minor
     - Ungated macro clocks count macro power twice.
     - Macro clocks gated by their access enable.
     - Cowbell-SCH power and IR drop, section Power figure; the macro clock gates are in the RTL
   * - DR-13
     - serious
     - A flat array run with one ideal clock source gives every ``clk`` pin the same arrival, so it cannot show a joint hold miss. With the pins 80 ps apart and 5% OCV on both trees (about 19 ps at FF), the joint hold of +76.7 ps through the models becomes about -20 ps.
     - The integration notes state the skew allowed between two abutted instances' ``clk`` pins in each direction, from the joints' margins through the models less both trees' OCV. The flat run gives each instance pin a clock of its own with its own source latency and applies that skew in both directions at every joint.
     - ``make flat_array`` (integration notes, Flat timing of four instances); ``make flat_array_bad`` fails at FF with 80 ps
   * - DR-14
     - moderate
     - The assumed SRAM power at 64 users was given as 9.1 mW, where four 256x128 at 1.5 mW and three others at 0.8 mW make 8.4 mW, the figure that sign-off's power and IR checks take from the locked table.
     - 8.4 mW everywhere, and the current per rail from the same workload power as the ``ir`` check.
     - Specification, Derivative at 64 users; integration notes of the derivative; sign-off ``power`` and ``ir``
   * - DR-15
     - moderate
     - The plan stated about 50,000 cells at 64 users, where the trial synthesis counted 70,320.
     - The size plan at 64 users rests on the release 1.1 flow's synthesis, unit by unit, against the ceiling of 100,000.
     - Specification, Derivative at 64 users, section Size; sign-off ``placement``
   * - DR-16
     - moderate
     - The bench instantiated ``cowbell_sch`` without a parameter and read one case folder, so a 64-user bench could not be built without changing locked files, and its gate-level runs could not link a netlist whose top is ``cowbell_sch_u64``.
     - The define ``COWBELL_U64`` selects ``cowbell_sch_u64`` and the cases in ``tests/cases/u64``, which the model writes. The 48-user cases stay as locked.
     - ``make bench BLOCK=cowbell_sch_u64``; the derivative's sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants``
   * - DR-17
     - serious
     - The plan gave the speed grade a top module of its own, chosen by the bench's define. The locked bench knows only ``cowbell_sch`` and, under ``COWBELL_U64``, ``cowbell_sch_u64``, so a third top could not be bound, and a top whose changes sat behind a parameter would be simulated at the released depths.
     - The speed grade's top module and cell are ``cowbell_sch_u64``, from the same RTL and file list. There is one RTL and no speed parameter, so an RTL change reaches every block, must pass the locked bench, and the released blocks are built and signed off again.
     - The speed grade's design description (top ``cowbell_sch_u64``, define ``COWBELL_U64``); ``make bench`` at 48 and 64 users; the drop-in LEF check (``make check_dropin``)
   * - DR-18
     - moderate
     - A duplicated initialisation register, named as the fix for its fan-out to the profile macros' write pins, would be merged back into one flop by Yosys's equal-flop merge, leaving the path as it was.
     - Each profile macro takes its own flag, and its own copies of the sequencer's burst state and of the write buffer's valid bit. Synthesis keeps copies and originals apart and asserts one copy of each flag per profile macro.
     - Synthesis stage (``synth_lane_flags.rpt``); sign-off ``equiv``; the speed grade's path classes at global route
   * - DR-19
     - moderate
     - A power recovery pass after closure resizes cells after the last hold repair. Run 23 showed that a wide reroute after repair moved hold by up to 5.5 ps, and more SLVT makes hold tighter.
     - The recovery pass runs in the global-route stage, after setup repair and before the hold repair, the ECO stage and the hold round, and writes power, setup and hold before and after it.
     - ``6_1_grt_recovery.rpt`` of each build; sign-off ``slack``
   * - DR-20
     - moderate
     - "Drop-in" read as the figures too. The receiver-earlier skew allowed between instances falls from 580 ps to about 375 ps, and the current per rail rises from about 38.5 mA, so an SoC built to release 1.2's figures fails joint setup.
     - Drop-in covers the cell name, outline, pins and LEF. The speed grade's integration notes give its own allowed skew, insertion delay and current per rail, marked as changed from release 1.2.
     - ``make flat_array BLOCK=cowbell_sch_u64_f1229``; integration notes of the speed grade
   * - R-1
     - serious
     - With a reciprocal of 65536/average, a user served full SE gets a score of 0 and becomes ineligible for about 13 slots.
     - Reciprocal scaled by 2^28 (2^34 over the average times 64); eligibility rests on a nonzero SE, not on the truncated score.
     - ``rate``, model self-test
   * - R-2
     - serious
     - Conflict rows sent after a bank select but before the strobe overwrite the table about to become active.
     - Conflict-row packets are dropped whole and counted while a select is pending; the status word reports the bank each slot used.
     - ``config``
   * - R-3
     - serious
     - The 45-degree twiddle of a full-scale difference reaches 46,339 and wraps in 16 bits.
     - Twiddle outputs are carried at 17 bits into the next butterfly, which saturates; one rounding of the product is specified.
     - ``projection``, model self-test
   * - R-4
     - serious
     - An active user without a report reads log power 0 and can be granted beam 0.
     - A stored log power of 0 means no report and makes the user ineligible; every real report stores at least 1.
     - ``matcher``, ``reset_mid``
   * - R-5
     - serious
     - An SE table written during a slot scores the slot with a half-written table.
     - SE table, noise floor and active mask are shadowed and copied at an accepted strobe with no such packet partly received.
     - ``config``
   * - R-6
     - serious
     - Dropped strobes and packets are counted but no port reports them, and synthesis removes the counters.
     - A status word after every accepted slot carries the overrun, dropped and malformed counts, the slot number and the active bank.
     - Every run (expected status words), ``errors``
   * - R-7
     - medium
     - The pocket's rails reach the grid only through M9 straps that cross its 12.7 um. A strap pitch that misses one
       net there leaves the macro clock buffers unpowered.
     - The M9 pairs (VSS and VDD straps 1.2 um apart, at a pitch of the leg width over nine: 5.574 um in
       ``cowbell_sch``, 5.844 um in ``cowbell_sch_u64``) put four straps wholly inside the pocket of ``cowbell_sch``
       (18.72 to 31.446 um): VDD at x = 20.409 and 25.983 um, VSS at x = 24.183 and 29.757 um. Each pocket of
       ``cowbell_sch_u64`` (18.72 to 33.876 um and 176.508 to 191.664 um) holds three whole pairs. Strap centres
       from the power-grid stage's database.
     - Sign-off ``grid`` (each supply net in one piece)
   * - R-8
     - medium
     - After cloning, each unit gate's enable net reaches up to 18 copies. On the global-routed database of that flow
       their enable pins saw 736 ps edges against the 320 ps limit.
     - ``repair_design`` runs right after cloning and again after global routing.
     - ``report_check_types`` on the global-routed database (no violation), sign-off ``electrical``
   * - R-9
     - low
     - Clusters were formed before the macro clock gates moved to their pins, so a copy could serve a gate 85 um away.
     - Macro clock pins are buffered first, then the unit gates are cloned.
     - Clock report of run 9
   * - R-10
     - low
     - The macro clock buffers were LVT while the tree was SLVT, so the macros' latency drifts apart between corners.
     - Macro clock buffers are SLVT BUFx12 too.
     - Clock report of run 9
   * - R-11
     - low
     - The specification called 12.8 um rows too short for taps, while the pocket rows of 12.7 um end in taps.
     - The channel is blocked because the legs' rule merges gaps under 14 um into the blocked box, not for lack of taps.
     - Floorplan check
   * - R-12
     - medium
     - With the outline of release 1.0 held, the gated synthesis (6,764.8 um² of cells against 7,198.7 um²) starts at
       51.0% utilisation against the 54% of the requirements, and the placed utilisation passes the floorplan check's
       52% lower bound by under a point.
     - The outline stays, since the LEF, the pin table and the SoC floorplan rest on it, and the specification and the
       README state the 51.0%. The floorplan stage reports the width that 54% would give beside the held one.
     - Floorplan stage and floorplan check of run 18
   * - R-13
     - medium
     - The integration notes gave the insertion delay, current per rail and Liberty figures of release 1.0, which the
       new tree and gates change.
     - The notes are rewritten from run 18's sign-off and views.
     - Integration notes, run 18
   * - R-14
     - medium
     - The reset section said that every clock-gate enable includes ``rst``, which the new gates' enables do not. A
       gate whose flops had a reset that overrides the enable would hold that reset back.
     - Synthesis gates no flop whose synchronous reset overrides its enable (124 such flops keep their
       multiplexer), and the reset section says so. The installed Yosys leaves them out by itself, and the sign-off
       ``equiv`` check would fail a netlist that tied such a reset to an enable.
     - Sign-off ``equiv`` and ``gatesim`` of run 18
   * - R-15
     - low
     - R-10 made the macro clock buffers SLVT BUFx12 to match an SLVT tree. Release 1.1 makes them LVT BUFx6f, 5.5 ps
       slower into 25 fF at SS with a 54 ps edge.
     - The macro clock buffers now match the LVT leaves that clock the registers, so their latency tracks the
       registers' across corners as R-10 intended.
     - Clock report and sign-off ``clocks`` of run 18

Cases read and found sound in the fourth reading: every new gate's SE reaches ``scan_en``, and an unknown enable
leaves the clock running in shift; no new gate sits behind another; the new gates' enables have over 300 ps of setup
slack in the synthesised netlist with 80 ps of clock advance at the gate, and their hold grows with that advance. Not
reached in the fourth reading: routed timing of the enables, which the run records give.

Cases read and found sound in the first reading: the transpose buffer's word layout and ping-pong at one sample a
cycle with back-to-back packets, the five-cycle matcher loop with the derated conflict read, the 1,373-cycle worst
slot, the 3-cycle stream latency, and the memory address widths. Not reached in either reading: the strobe pulse width
(the specification now defines a strobe as a rising edge), SRAM writes during scan shift, and the width of the
rate-update arithmetic (now 26 bits for the average, derived in the interface specification).
