# Cowbell-SCH

Cowbell-SCH is the proportional-fair, beam-domain user scheduler of a 64-antenna massive-MIMO baseband SoC, hardened
as one ASAP7 macro (`cowbell_sch`) at 983.04 MHz. The SoC places four instances, one per 100 MHz carrier, abutted west
to east along a 64-bit report stream. Each instance repeats the stream east 3 cycles later, projects every channel
estimate of its carrier onto 64 beams with an 8x8 two-dimensional DFT, keeps the eight strongest beams per user and
subband in profile SRAMs, and after each slot strobe grants up to 16 layers in each of 16 subbands on a 32-bit
valid/ready port. It is sized for 48 candidate users per subband (three score lanes, three profile macros, six SRAM
macros in all).

![routed layout](runs/images/final.png)

**Release 1.1 is signed off.** It recovers power from the clock network, with every target of release 1.0 held:
24.53 mW at the workload against 33.60 mW (estimates, see below). Synthesis gates every group of eight or more flops
that share an enable, the clock tree takes its buffers by level from their loads, and a gate sizing stage follows the
tree; the RTL is release 1.0's, frozen at `f1b00d0`. Run 18 is the release 1.1 build: `make signoff THREADS=7` in a
fresh clone of commit `7800e67`, with `build/` linked to an empty folder. Its sign-off passed 28 checks and failed only
`rebuilt` and `record`, which compare with the committed views and figures, then still release 1.0's; every own script
passed. Its views were committed in `4c78d2c`, and its figures were recorded by `signoff run --record` on its build
(SIGNOFF PASS, 29 passed) in `d015eae`. `make release` (`signoff run --release`) on run 18's build, with the checkout
at `d015eae`, then gave **SIGNOFF PASS** under the release bars (30 passed; not applicable: frozen, antenna,
levels, faults; release flag set, nothing unrun) in 13 min 48 s. Run 19, a second fresh clone, of `4c78d2c` (run 18's
views committed), into which `d015eae` (the record and documents only, no flow input) was pulled before its sign-off
step, gave **SIGNOFF PASS** from one `make signoff THREADS=7` (30 passed) with every own script passing, in 2 h 00 min
at 19.9 GB. Its databases equal run 18's stage by stage (SHA-256, synthesis to the final database) and its views equal
the committed ones.

Release 1.0 stays buildable from its commit: `make signoff` in a clone of `81120f4` rebuilds it (run 16 did, and run
17 rebuilt its final database from `9900ef4` with the same figures). Its sign-off at release, on run 16's build with
the checkout at `fed36ea`, gave SIGNOFF PASS under the release bars.

## Targets and results

Release 1.1 figures from run 18 (fresh clone of `7800e67`), release 1.0 figures from run 16 (fresh clone of
`81120f4`), unless a row names another run.

| Target | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Stream repeated east | exactly 3 cycles | 3 cycles in every bench run | same | sign-off `bench`, eleven runs |
| RTL against the model | bit for bit | every grant and status word equal in all eleven runs | same | sign-off `bench` |
| Slot scheduled after the strobe | at most 2,000 cycles | 1,274 cycles | 1,274 cycles | `test=workload` (`bench_slot_cycles`) |
| Power at the workload (estimate) | at most 30.2 mW (1.1 goal) | 33.60 mW | **24.53 mW** (clock 3.94, sequential 4.67, combinational 4.25, macros 11.67) | sign-off `power`, `goals` |
| Cell area | at most 8,889 um² (1.1 goal) | 8,889.2 um² | **8,206.3 um²** | sign-off `placement`, `goals` |
| Size | about 50,000 placed cells (plan corrected to about 64,000 at 48 users, specification, Floorplan) | 61,178 placed (58,799 synthesised) | 55,570 placed (53,444 synthesised) | sign-off `placement` |
| Outline | at most 27,011 um² bounding box, 3:2 with a centred notch W/2 x H/3 | 200.664 x 134.46 um (26,981 um²) | same outline, pins and pin table | sign-off `goals`, `rebuilt`, floorplan check |
| Setup at SS, 5% OCV | 1.0172 ns (983.04 MHz) | +2.2 ps, shift +8.99 ns | +16.3 ps, shift +9.00 ns | sign-off `slack` |
| Hold at FF and TT | no violation | +2.5 ps at FF, +10.8 ps at TT | +4.0 ps at FF, +10.3 ps at TT | sign-off `slack` |
| Slew and capacitance | Liberty limits at SS, TT and FF | pass | pass | sign-off `electrical` |
| Uncertainty, derates, port budgets | 30/10 ps, 5% OCV, 360/510 ps | as set in the SDC | same | sign-off `sdc` |
| Clock insertion delay, skew | at most 350 ps, 80 ps, at SS and FF | SS 278.95 / 45.16 ps, FF 176.15 / 34.03 ps | SS 307.39 / 58.51 ps, FF 187.40 / 36.72 ps | `scripts/clock_report.tcl`; sign-off `clocks` |
| Starting utilisation | 54% | 53.9% at the floorplan | 51.0% at the floorplan, with the outline of 1.0 held (specification, RTL freeze) | floorplan stage |
| SLVT share | at most 35% of cells | 2.57% | 3.06% (1,701 of 55,570) | `scripts/clock_report.tcl` |
| Static IR drop | at most 2% per rail | 0.79% VSS, 0.83% VDD | 0.79% VSS, 0.83% VDD, at the transpose buffer's pins | sign-off `ir` |
| Scan | full scan, 8 chains | 9,998 flops in 8 chains | same; shift simulation passes on the final netlist | `make scan-shift` |
| Liberty against the routed block | within 5 ps | within 0.76 ps | within 0.79 ps | `make check_liberty` |
| Two abutted instances | setup and hold at SS and FF | setup +590.2 / +779.5 ps, hold +216.1 / +107.0 ps | setup +664.3 / +814.7 ps, hold +168.1 / +76.7 ps | `make check_abutment` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 100%, branches 99.4%; mutants 93.3% and 95.0% | same (same RTL) | sign-off `coverage`, `mutants` |
| Routing, DRC, LVS | no violation | no overflow, 0 router violations, 0 judged DRC markers, LVS passes | same | sign-off `routing`, `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, run 16 | **SIGNOFF PASS** under the release bars on run 18's build, 30 passed | `make signoff` |

Figures that rest on the SRAM views (paths through the macros, power, IR drop) are estimates, because the views are
abstract and typical only. Both releases carry the same 6.9 mW of assumed SRAM power.

## What is closed and what is open

Closed: the specification (size plan corrected unit by unit), interface, integration notes, power and IR drop
derivation with the power by group of both releases, review table; the reference model and its eleven cases; the
frozen RTL; the self-checking testbench with coverage and mutants in CI; the constraints by mode; the flow from
synthesis to GDS with its clock gates in synthesis, its tree by level, its gate sizing stage and its scripted ECO
stage; the hand-off views (early and late Liberty per corner and mode, LEF, pin table, SPEF, SDC, netlist, GDS), with
the LEF, the Liberty models and the pin table committed under `handoff/` and compared with the views of each build by
the sign-off `rebuilt` check; the own scripts (floorplan check, pad check of the power grid, register names,
scan-shift simulation, four-state run, clock report, Liberty check, abutment check, worst paths by class) and the
stage reports (power by group at the workload, hold buffers by class); CI (`make ci`). `signoff/pending` is empty.

Open, and weaknesses known:

- Margins are thin: setup +16.3 ps at SS, hold +4.0 ps at FF. Flat timing of four abutted instances with their SPEF
  was not run; a block's internal hold can read a few ps worse there (integration notes, Margins inside the block).
- With the outline of release 1.0 held, release 1.1 starts at 51.0% utilisation against the requirements' 54%, and
  its placed utilisation (52.8%) passes the floorplan check's 52% lower bound by under a point.
- The gate sizing stage saves 152 um² of cells but no power (+0.02 mW at the workload): it takes area as the measure
  of power, as its method does, and the slower edges of the smaller buffers cost more internal power in the logic
  they drive. Its dynamic program kept one or two solutions a stage, so on this design it came close to rounding
  guided by the continuous solution. OpenROAD's own power recovery was not run.
- The power report by group (`scripts/stage_power.py`) assigns the logic that synthesis names without hierarchy to a
  unit by the nearest register it feeds, which is a heuristic, and reads about 0.2% under the sign-off figure because
  its window starts after the bench's reset.
- The block places 55,570 cells against the requirements' estimate of about 50,000; the specification's corrected
  plan explains the gap unit by unit.
- The sign-off DRC judges a sample of 59 of 294 windows a draw, so not every window has been judged.
- Profile entries 1 to 7 are stored but no port shows them, so no bench can check them; three mutants survive for the
  same kind of reason (specification, Verification).
- Power, IR drop and the paths through the SRAMs rest on the SRAMs' abstract, typical-only views and on the
  specification's assumed SRAM power, so they are estimates.

## Hand-off

`make views` (part of `make signoff`) writes the hand-off views into `build/views/` from the final database: the GDS,
the LEF abstract with the notch open, early and late Liberty models at SS, TT and FF in functional and scan-shift
mode (read with `read_liberty -min` and `-max`), the final netlist, the SPEF of each corner, the SDC of each mode and
the pin table (`cowbell_sch_pins.csv`, written by `scripts/pin_table.tcl`). The integration notes give what chip
integration needs, with the figures of each run; the assumed SRAM power (1.5 mW per fakeram_256x128, 0.8 mW per
fakeram7_128x64 and fakeregfile_64x64) is in the locked limits and the power notes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, power and IR drop, design review (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; SRAMs and clock gates behind wrappers |
| `models/` | simulation models of the three SRAM macros and of the clock-gate cell |
| `model/` | bit-exact Python reference model, case generator, model self-test |
| `tb/` | self-checking testbench and its make rules |
| `tests/cases/` | bench cases generated by `model/gen_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) and the shared port budgets |
| `flow/` | the block's Tcl flow (Yosys, OpenROAD) and its make include |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits; `signoff/pending` lists open items |
| `runs/` | run table and run records |

## Use

Tools: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, the ASAP7 kit as
installed under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command run by CI: model self-test, case check, bench, four-state run, `signoff run --only lock,design,bench,coverage,mutants`, flow through placement, floorplan check, scan-shift simulation, `signoff run --early` on the placed database |
| `make -f tb/sim.mk bench` | the eleven bench runs under Verilator |
| `make -f flow/flow.mk place` | synthesis, floorplan, power grid, placement into `build/flow/` |
| `make -f flow/flow.mk final` | clock tree, gate sizing, global and detailed route, ECO stage, fillers, DEF, netlist, SPEF and GDS (`6_final.*`) |
| `make -f flow/flow.mk stage_power hold_classes` | power by group at the workload and hold buffers by class, on `POWER_STAGE` and `HOLD_STAGE` (default `6_final`) |
| `make -f flow/flow.mk clock_report` | clock insertion delay, skew and SLVT share against their limits, at SS and FF |
| `make -f flow/flow.mk views check_liberty check_abutment` | hand-off views, Liberty against the routed block, two abutted instances |
| `make -f flow/flow.mk path_classes check_register_names` | worst setup path by class on the final database; RTL names of the arrays' flops |
| `make signoff` | every stage from a clean checkout to GDS and views, then the full `signoff run` and every own script |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
