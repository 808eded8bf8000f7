# Cowbell-SCH

Cowbell-SCH is the proportional-fair, beam-domain user scheduler of a 64-antenna massive-MIMO baseband SoC, hardened
at 983.04 MHz as an ASAP7 macro that the SoC places four times, one instance per 100 MHz carrier, abutted west to east
along a 64-bit report stream. Each instance repeats the stream east 3 cycles later, projects every channel estimate of
its carrier onto 64 beams with an 8x8 two-dimensional DFT, keeps the eight strongest beams per user and subband in
profile SRAMs, and after each slot strobe grants up to 16 layers in each of 16 subbands on a 32-bit valid/ready port.

One design gives two hardened blocks from the same RTL, frozen at `f1b00d0`. They have the same ports, clock, modes
and budgets, and an SoC uses four instances of one kind, never both in one array.

| Block | Users per subband | Score lanes, profile macros | SRAM macros | Outline | Status |
|---|---|---|---|---|---|
| `cowbell_sch` | 48 | 3 | 6 | 200.664 x 134.46 um | release 1.1, signed off (run 18) |
| `cowbell_sch_u64` | 64 | 4 | 7 | 210.384 x 140.94 um | release 1.2, signed off (run 25) |

![routed layout of cowbell_sch_u64](runs/images/final_u64.png)

**Release 1.2 of `cowbell_sch_u64` is signed off.** Run 25 is its build: `make signoff BLOCK=cowbell_sch_u64 THREADS=8` in a fresh clone of `8cac005`, with `build/` linked to an empty folder (`9a32abf`, the scan-shift bench's top, and `ba9178a`, the date of the hold round's unchanged copy, were pulled before its hold stage; neither changes what that stage does on the derivative). Its sign-off gave SIGNOFF OPEN with 28 passed and only `rebuilt` and `record` open, and every own script passed. Its views were committed in `f96ee71`, its figures were recorded by `signoff run --record` on its build in `e105fa9` (SIGNOFF PASS, 29 passed), and `make release BLOCK=cowbell_sch_u64` on that build, with the checkout at `e105fa9`, gave **SIGNOFF PASS** under the release bars (30 passed). The flat run of four instances was run again on its build with the allowed skew derived from it (`00b0bfd`) and passed. Run 23, the same build before the hold round (a fresh clone of `549a7f3`), missed hold at FF by 0.36 ps on one scan input after the ECO stage's reroute; the hold round of `8cac005` closed it (run record, runs 23 to 26).

**Release 1.1 of `cowbell_sch` is signed off.** It recovers power from the clock network, with every target of
release 1.0 held: 24.53 mW at the workload against 33.60 mW (estimates, see below). Synthesis gates every group of
eight or more flops that share an enable, the clock tree takes its buffers by level from their loads, and a gate
sizing stage follows the tree. Run 18 is the release 1.1 build: `make signoff THREADS=7` in a fresh clone of commit
`7800e67`. Its views were committed in `4c78d2c`, and its figures were recorded by `signoff run --record` on its build
in `d015eae`. `make release` on run 18's build, with the checkout at `d015eae`, gave **SIGNOFF PASS** under the
release bars (30 passed). Run 19, a second fresh clone, gave SIGNOFF PASS from one `make signoff` with databases equal
to run 18's. Release 1.2 leaves this block's content as it was: run 21 rebuilt it with the release 1.2 flow, and every
database from synthesis to the final one equals run 18's (SHA-256). Runs 21, 24 and 26 ran `make signoff` on that build with the flows of `0855f2a`, `549a7f3` and `8cac005` (the hold round): each wrote run 18's databases again and gave **SIGNOFF PASS**, 30 passed, with the flat run of four instances passing.

Release 1.0 stays buildable from its commit: `make signoff` in a clone of `81120f4` rebuilds it (run 16 did). Its
sign-off at release gave SIGNOFF PASS under the release bars.

## Targets and results

`cowbell_sch` release 1.1 figures from run 18 (fresh clone of `7800e67`) and release 1.0 figures from run 16 (fresh
clone of `81120f4`); `cowbell_sch_u64` figures from run 25 (fresh clone of `8cac005`), unless a row names another run.

| Target | Limit | `cowbell_sch` 1.0 | `cowbell_sch` 1.1 | `cowbell_sch_u64` 1.2 | Source |
|---|---|---|---|---|---|
| Stream repeated east | exactly 3 cycles | 3 cycles in every bench run | same | same | sign-off `bench`, eleven runs |
| RTL against the model | bit for bit | every grant and status word equal in all eleven runs | same | same, on the 64-user cases | sign-off `bench` |
| Slot scheduled after the strobe | at most 2,000 cycles | 1,274 cycles | 1,274 cycles | 1,274 cycles | `test=workload` (`bench_slot_cycles`) |
| Power at the workload (estimate) | 1.1 goal: at most 30.2 mW | 33.60 mW | **24.53 mW** (clock 3.94, sequential 4.67, combinational 4.25, macros 11.67) | 26.93 mW (clock 4.12, sequential 5.00, combinational 4.40, macros 13.42), with 8.4 mW assumed SRAM power | sign-off `power`, `goals` |
| Cell area | 1.1 goal: at most 8,889 um² | 8,889.2 um² | **8,206.3 um²** | 9,728.2 um² (no goal) | sign-off `placement`, `goals` |
| Size | ceiling 100,000 placed cells; plan about 64,000 at 48 users and 66,000 at 64 (specification) | 61,178 placed (58,799 synthesised) | 55,570 placed (53,444 synthesised) | 66,485 placed (63,455 synthesised) | sign-off `placement`, `size` |
| Outline | 3:2, notch W/2 x H/3; bounding box at most 27,011 um² (48 users) and 29,652 um² (64 users) | 200.664 x 134.46 um (26,981 um²) | same outline, pins and pin table | 210.384 x 140.94 um (29,651.5 um²), notch 105.192 x 46.98 um | sign-off `goals`, `rebuilt`, floorplan check |
| Setup at SS, 5% OCV | 1.0172 ns (983.04 MHz) | +2.2 ps, shift +8.99 ns | +16.3 ps, shift +9.00 ns | +11.7 ps, shift +8.99 ns | sign-off `slack` |
| Hold at FF and TT | no violation | +2.5 ps at FF, +10.8 ps at TT | +4.0 ps at FF, +10.3 ps at TT | +5.1 ps at FF, +11.4 ps at TT | sign-off `slack` |
| Slew and capacitance | Liberty limits at SS, TT and FF | pass | pass | pass | sign-off `electrical` |
| Uncertainty, derates, port budgets | 30/10 ps, 5% OCV, 360/510 ps | as set in the SDC | same | same SDC | sign-off `sdc` |
| Clock insertion delay, skew | at most 350 ps, 80 ps, at SS and FF | SS 278.95 / 45.16 ps, FF 176.15 / 34.03 ps | SS 307.39 / 58.51 ps, FF 187.40 / 36.72 ps | SS 343.60 / 68.11 ps, FF 210.10 / 49.49 ps | `scripts/clock_report.tcl`; sign-off `clocks` |
| Starting utilisation | 54% | 53.9% at the floorplan | 51.0% at the floorplan, with the outline of 1.0 held | 53.9% at the floorplan | floorplan stage |
| SLVT share | at most 35% of cells | 2.57% | 3.06% (1,701 of 55,570) | 3.15% (2,091 of 66,485) | `scripts/clock_report.tcl` |
| Static IR drop | at most 2% per rail | 0.79% VSS, 0.83% VDD | 0.79% VSS, 0.83% VDD | 0.80% VSS, 0.85% VDD | sign-off `ir` |
| Scan | full scan, 8 chains | 9,998 flops in 8 chains | same; shift simulation passes on the final netlist | 11,640 flops in 8 chains; shift simulation passes on the final netlist | `make scan-shift` |
| Liberty against the routed block | within 5 ps | within 0.76 ps | within 0.79 ps | within 0.76 ps | `make check_liberty` |
| Two abutted instances | setup and hold at SS and FF | setup +590.2 / +779.5 ps, hold +216.1 / +107.0 ps | setup +664.3 / +814.7 ps, hold +168.1 / +76.7 ps | setup +616.47 / +794.74 ps, hold +194.10 / +103.45 ps | `make check_abutment` |
| Four abutted instances, flat, with the allowed skew between them | setup and hold at SS and FF in both modes | not run | every run passes (allowed skew 55 ps receiver later, 630 ps earlier) | every run passes (allowed skew 80 ps receiver later, 580 ps earlier) | `make flat_array` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lines 100%, branches 99.4%; 28 of 30 and 19 of 20 | same (same RTL) | lines 100%, branches 99.4%; 28 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |
| Routing, DRC, LVS | no violation | no overflow, 0 router violations, 0 judged DRC markers, LVS passes | same | no overflow, 0 router violations, 0 judged DRC markers, LVS passes | sign-off `routing`, `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, run 16 | **SIGNOFF PASS** under the release bars on run 18's build, 30 passed | **SIGNOFF PASS** under the release bars on run 25's build, 30 passed | `make signoff` |

Figures that rest on the SRAM views (paths through the macros, power, IR drop) are estimates, because the views are
abstract and typical only. `cowbell_sch` carries 6.9 mW of assumed SRAM power, `cowbell_sch_u64` 8.4 mW.

## What is closed and what is open

Closed: the specification (size plan corrected unit by unit at 48 and 64 users), interface, integration notes of
both blocks, power and IR drop derivation with the power by group of both releases, review table; the reference model
and its eleven cases at 48 users and at 64 users; the frozen RTL and the derivative's top; the self-checking
testbench, which serves both blocks, with coverage and mutants; the constraints by mode; one flow from synthesis to
GDS for both blocks (`BLOCK=cowbell_sch` or `BLOCK=cowbell_sch_u64`), with its clock gates in synthesis, its tree by
level, its gate sizing stage, its scripted ECO stage and the hold round after it; the hand-off views of both blocks, with the LEF, the Liberty
models and the pin table committed under `handoff/` and compared with the views of each build by the sign-off
`rebuilt` check; the own scripts (floorplan check, pad check of the power grid, register names, scan-shift simulation,
four-state run, clock report, Liberty check, abutment check, flat timing of four instances, worst paths by class) and
the stage reports (power by group at the workload, hold buffers by class); CI (`make ci`). `signoff/pending` lists the derivative's open checks.

Open, and weaknesses known:

- Margins are thin: `cowbell_sch` setup +16.3 ps at SS and hold +4.0 ps at FF, `cowbell_sch_u64` setup +11.7 ps and hold +5.1 ps (run 25). The flat run of four
  instances has no SoC wires over the blocks, so the SoC's own flat run can read an instance's internal hold a few ps
  worse (integration notes, Margins inside the block).
- `cowbell_sch_u64` reaches an insertion delay of 343.60 ps (run 25) at SS against 350 ps. Its latest registers sit behind
  the configuration's per-word clock gates, one ICG level deeper than the rest.
- With the outline of release 1.0 held, `cowbell_sch` starts at 51.0% utilisation against the requirements' 54%.
- The gate sizing stage saves area but no power (release 1.1: 152 um² and +0.02 mW at the workload): it takes area
  as the measure of power, as its method does, and the slower edges of the smaller buffers cost more internal power
  in the logic they drive. OpenROAD's own power recovery (`repair_timing -recover_power`) was not run on either
  block. On the derivative the stage resized 1,826 cells and saved 174 um², and the workload power went from 18.402 to 18.410 mW (Liberty part, `stage_power` on 5_cts and 5_1_size of run 20).
- The ECO stage routes again every net within reach of a changed cell, about 60,000 on the derivative, which moved
  hold by up to 5.5 ps after its repair (run 23: -0.36 ps at FF). The hold round after it repairs only what misses and
  routes only the nets round its buffers (run 25: 11 buffers, 622 nets, hold +5.1 ps); a narrower ECO reroute was not
  tried.
- The ECO stage of the derivative takes a 20% slew margin where `cowbell_sch` takes 10%, because two of its nets run
  round the notch between the legs' channels (run records, runs 20 to 22).
- The power report by group (`scripts/stage_power.py`) assigns the logic that synthesis names without hierarchy to a
  unit by the nearest register it feeds, which is a heuristic.
- Both blocks place more cells than the requirements' estimate of about 50,000; the specification's size plans
  explain the gap unit by unit.
- The sign-off DRC judges a sample of windows, so not every window has been judged.
- Profile entries 1 to 7 are stored but no port shows them, so no bench can check them; mutants survive for the same
  kind of reason (specification, Verification). The conflict sweep and the reset sweep that closed two mutants of the
  64-user draw exist only in the 64-user cases, because the 48-user cases are locked.
- Power, IR drop and the paths through the SRAMs rest on the SRAMs' abstract, typical-only views and on the
  specification's assumed SRAM power, so they are estimates.

## Hand-off

`make views` (part of `make signoff`) writes the hand-off views of the block that `BLOCK` names into `build/views/`
(`build/u64/views/` for the derivative) from the final database: the GDS, the LEF abstract with the notch open, early
and late Liberty models at SS, TT and FF in functional and scan-shift mode (read with `read_liberty -min` and `-max`),
the final netlist, the SPEF of each corner, the SDC of each mode and the pin table (`<block>_pins.csv`, written by
`scripts/pin_table.tcl`). The integration notes give what chip integration needs, with the figures of each run; the
assumed SRAM power (1.5 mW per fakeram_256x128, 0.8 mW per fakeram7_128x64 and fakeregfile_64x64) is in the locked
limits and the power notes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, power and IR drop, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; SRAMs and clock gates behind wrappers; `rtl/u64/` holds the derivative's top |
| `models/` | simulation models of the three SRAM macros and of the clock-gate cell |
| `model/` | bit-exact Python reference model, case generator, model self-test |
| `tb/` | self-checking testbench and its make rules |
| `tests/cases/` | bench cases generated by `model/gen_cases.py`, at 48 users; `tests/cases/u64/` at 64 users |
| `constraints/` | SDC by mode (`func`, `shift`) and the shared port budgets |
| `flow/` | the block's Tcl flow (Yosys, OpenROAD) and its make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each block and the locked limits; `signoff/pending` lists open items |
| `runs/` | run table and run records |

## Use

Tools: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, the ASAP7 kit as
installed under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.

Every target takes `BLOCK=cowbell_sch` (the default) or `BLOCK=cowbell_sch_u64`, which selects the top, the
configuration `signoff/<block>.toml`, the build folder (`build/` or `build/u64/`) and the bench's cases.

| Command | What it does |
|---|---|
| `make ci` | the test command run by CI: model self-test, case check of both sizes, bench, four-state run, `signoff run --only lock,design,bench,coverage,mutants` of `cowbell_sch`, `--only lock,design,bench` of `cowbell_sch_u64`, flow through placement, floorplan check, scan-shift simulation, `signoff run --early` on the placed database |
| `make bench` | the eleven bench runs under Verilator |
| `make place` | synthesis, floorplan, power grid, placement into `build/flow/` |
| `make final` | clock tree, gate sizing, global and detailed route, ECO stage, hold round, fillers, DEF, netlist, SPEF and GDS (`6_final.*`) |
| `make stage_power hold_classes` | power by group at the workload and hold buffers by class, on `POWER_STAGE` and `HOLD_STAGE` (default `6_final`) |
| `make clock_report` | clock insertion delay, skew and SLVT share against their limits, at SS and FF |
| `make views check_liberty check_abutment` | hand-off views, Liberty against the routed block, two abutted instances |
| `make flat_array` | four instances timed flat with their SPEF, with the allowed skew between them in both directions |
| `make path_classes check_register_names` | worst setup path by class on the final database; RTL names of the arrays' flops |
| `make unit_cells` | cells and area by unit, for the specification's size plan |
| `make signoff` | every stage from a clean checkout to GDS and views, then the full `signoff run` and every own script |
| `make handoff`, `make release` | copy the views to `handoff/`; `signoff run --release` on the build |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
