# Cowbell-SCH

Cowbell-SCH is the proportional-fair, beam-domain user scheduler of a 64-antenna massive-MIMO baseband SoC, hardened
as one ASAP7 macro (`cowbell_sch`) at 983.04 MHz. The SoC places four instances, one per 100 MHz carrier, abutted west
to east along a 64-bit report stream. Each instance repeats the stream east 3 cycles later, projects every channel
estimate of its carrier onto 64 beams with an 8x8 two-dimensional DFT, keeps the eight strongest beams per user and
subband in profile SRAMs, and after each slot strobe grants up to 16 layers in each of 16 subbands on a 32-bit
valid/ready port. It is sized for 48 candidate users per subband (three score lanes, three profile macros, six SRAM
macros in all).

![routed layout](runs/images/final.png)

**Release 1.0 is signed off.** `signoff run signoff/cowbell_sch.toml --release` (`make release`) on run 16's build, with
the checkout at commit `fed36ea` (run 16's commit `81120f4` plus its records and an empty `signoff/pending`), gave
**SIGNOFF PASS** under the release bars (30 passed; not applicable: frozen, antenna, levels, faults) in 12 min 24 s.
Run 16 is the release build: `make signoff THREADS=7` in a fresh clone of commit `81120f4`, with
`build/` linked to an empty folder, rebuilt every result from the committed files (synthesis, the flow to GDS with its
ECO stage, the hand-off views), then ran the full `signoff run` and every own script. It gave **SIGNOFF PASS** (30
checks passed; not applicable: frozen, antenna, levels, faults) and every own script passed: clock report at SS and
FF, worst paths by class, Liberty check, abutment check, scan-shift simulation, four-state run, register names and the
floorplan check. It took 2 h 02 min of wall time with 7 threads and peaked at 26.5 GB (`/usr/bin/time -v`). The views it built equal the ones committed under `handoff/` (sign-off `rebuilt`), and its
figures equal the record in `runs/signoff.csv` (sign-off `record`). Run 15, a clean build of the same flow, gave the
same databases stage by stage (runs/10_release.rst).

## Targets and results

Figures from run 16, the release build (fresh clone of commit `81120f4`, flow of `4950851`, RTL frozen at `f1b00d0`), unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Stream repeated east | exactly 3 cycles | 3 cycles in every cycle of every bench run | sign-off `bench`, eleven runs |
| RTL against the model | bit for bit | every grant and status word equal in all eleven runs | sign-off `bench` |
| Slot scheduled after the strobe | at most 2,000 cycles | 1,274 cycles | `test=workload` (`bench_slot_cycles`) |
| Size | about 50,000 placed cells (plan corrected to about 64,000 at 48 users, specification, Floorplan) | 61,178 cells placed (58,799 synthesised) | sign-off `placement` |
| Outline | at most 27,011 um² bounding box, 3:2 with a centred notch W/2 x H/3 | 200.664 x 134.46 um (26,981 um²), notch 100.332 x 44.82 um | sign-off `goals`, floorplan check |
| Setup at SS, 5% OCV | 1.0172 ns (983.04 MHz) | WNS +2.2 ps (func), TNS 0; shift mode +8.99 ns | sign-off `slack` |
| Hold at FF and TT | no violation | WNS +2.5 ps at FF, +10.8 ps at TT | sign-off `slack` |
| Slew and capacitance | Liberty limits at SS, TT and FF | worst slew 269 ps at SS and 241 ps at FF (limit 320 ps) | sign-off `electrical` |
| Uncertainty, derates, port budgets | 30/10 ps, 5% OCV, 360/510 ps | as set in the SDC | sign-off `sdc` |
| Clock insertion delay, skew | at most 350 ps, 80 ps, at SS and FF | 278.95 ps and 45.16 ps at SS; 176.15 ps and 34.03 ps at FF; clock-pin slew 23.9 ps | `scripts/clock_report.tcl`; sign-off `clocks` |
| Starting utilisation | 54% | 53.9% at the floorplan | floorplan stage |
| SLVT share | at most 35% of cells | 2.57% (1,575 of 61,178 cells) | `scripts/clock_report.tcl` |
| Static IR drop | at most 2% per rail | 0.79% on VSS and 0.83% on VDD at the transpose buffer's pins, at 33.60 mW (estimate) | sign-off `ir` |
| Scan | full scan, 8 chains | 9,998 flops in 8 chains of 1,249 and 1,250; shift simulation passes on the final netlist | `make scan-shift` |
| Liberty against the routed block | within 5 ps | early and late models at SS, TT and FF in both modes, every figure within 0.76 ps | `make check_liberty` |
| Two abutted instances | setup and hold at SS and FF | setup +590.2 / +779.5 ps, hold +216.1 / +107.0 ps at SS / FF | `make check_abutment` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 100%, branches 99.4%; mutants 93.3% and 95.0% | sign-off `coverage`, `mutants` |
| Routing, DRC, LVS | no violation | no overflow, 0 router violations, 0 judged DRC markers, LVS passes | sign-off `routing`, `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed, from a clean build | `make signoff` |

Figures that rest on the SRAM views (paths through the macros, power, IR drop) are estimates, because the views are
abstract and typical only.

## What is closed and what is open

Closed: the specification (size plan corrected unit by unit), interface, integration notes, power and IR drop
derivation, review table; the reference model and its eleven cases; the frozen RTL; the self-checking testbench with
coverage and mutants in CI; the constraints by mode; the flow from synthesis to GDS with its scripted ECO stage; the
hand-off views (early and late Liberty per corner and mode, LEF, pin table, SPEF, SDC, netlist, GDS), with the LEF,
the Liberty models and the pin table committed under `handoff/` and compared with the views of each build by the
sign-off `rebuilt` check; the own scripts (floorplan check, pad check of the power grid, register names, scan-shift
simulation, four-state run, clock report, Liberty check, abutment check, worst paths by class); CI (`make ci`).
`signoff/pending` is empty: run 16 left nothing open.

Open, and weaknesses known:

- Margins are thin: setup +2.2 ps at SS on the rate history's write data into its SRAM (a path through a
  typical-only SRAM view, so an estimate), hold +2.5 ps at FF. Flat timing of four abutted instances with their SPEF
  was not run; a block's internal hold can read a few ps worse there (integration notes, Margins inside the block).
- The block places 61,178 cells against the requirements' estimate of about 50,000; the specification's corrected
  plan (about 64,000 at 48 users) explains the gap unit by unit, and 50,000 is not reached without cutting function.
- The sign-off DRC judges a sample of 59 of 294 windows a draw. Run 16's draw and four more draws on the identical layout of run 14 (`--seed` 2 to 5) passed; how many distinct windows the five draws covered was not counted, so not every window has been judged.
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
| `make -f flow/flow.mk final` | clock tree, global and detailed route, ECO stage, fillers, DEF, netlist, SPEF and GDS (`6_final.*`) |
| `make -f flow/flow.mk clock_report` | clock insertion delay, skew and SLVT share against their limits, at SS and FF |
| `make -f flow/flow.mk views check_liberty check_abutment` | hand-off views, Liberty against the routed block, two abutted instances |
| `make -f flow/flow.mk path_classes check_register_names` | worst setup path by class on the final database; RTL names of the arrays' flops |
| `make signoff` | every stage from a clean checkout to GDS and views, then the full `signoff run` and every own script |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
