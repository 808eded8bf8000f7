# Cowbell-SCH

Cowbell-SCH is the proportional-fair, beam-domain user scheduler of a 64-antenna massive-MIMO baseband SoC, hardened
as one ASAP7 macro (`cowbell_sch`) at 983.04 MHz. The SoC places four instances, one per 100 MHz carrier, abutted west
to east along a 64-bit report stream. Each instance repeats the stream east 3 cycles later, projects every channel
estimate of its carrier onto 64 beams with an 8x8 two-dimensional DFT, keeps the eight strongest beams per user and
subband in profile SRAMs, and after each slot strobe grants up to 16 layers in each of 16 subbands on a 32-bit
valid/ready port. It is sized for 48 candidate users per subband (three score lanes, three profile macros, six SRAM
macros in all).

![routed layout](runs/images/final.png)

The block is **not yet signed off as a release**. Run 11 (flow of commit `76c157e`, RTL frozen at `f1b00d0`), built
on this checkout, gives **SIGNOFF PASS** (30 checks passed, none open) in a full `signoff run` on its layout, made after
its hand-off views were committed and its figures recorded (commit `f22ec47`), and every own script passes on it. The
power grid was redesigned (IR drop 0.79% and 0.83%, no judged DRC marker), the clock tree rebuilt (skew 44.7 ps at SS),
the register names kept through synthesis, and the Liberty models split into early and late views. The one clean
`make signoff` from a fresh clone that the release needs (run 12) has not completed (see below), so release 1.0 has
not been made and `signoff run --release` has not been run on a clean build. The figures below come from run 11.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stream repeated east | exactly 3 cycles | 3 cycles in every cycle of every bench run | sign-off `bench`, eleven runs |
| RTL against the model | bit for bit | every grant and status word equal in all eleven runs | sign-off `bench` |
| Slot scheduled after the strobe | at most 2,000 cycles | 1,274 cycles | `test=workload` (`bench_slot_cycles`) |
| Size | about 50,000 placed cells (plan corrected to about 64,000 at 48 users, specification, Floorplan) | 63,514 cells placed (58,799 synthesised) | run 11, clock report |
| Outline | at most 27,011 um² bounding box, 3:2 with a centred notch W/2 x H/3 | 200.664 x 134.46 um (26,981 um²), notch 100.332 x 44.82 um | run 11, sign-off `goals`, floorplan check |
| Setup at SS, 5% OCV | 1.0172 ns (983.04 MHz) | WNS +2.5 ps (func), TNS 0; shift mode +8.99 ns | run 11, sign-off `slack` |
| Hold at FF and TT | no violation | WNS +3.0 ps at FF, +7.8 ps at TT | run 11, sign-off `slack` |
| Uncertainty, derates, port budgets | 30/10 ps, 5% OCV, 360/510 ps | as set in the SDC | sign-off `sdc` |
| Clock insertion delay, skew | at most 350 ps, 80 ps, at SS and FF | 281.4 ps and 44.7 ps at SS; 177.8 ps and 33.7 ps at FF; clock-pin slew 23.0 ps at TT | run 11, `scripts/clock_report.tcl` |
| Starting utilisation | 54% | 53.9% at the floorplan | run 11 |
| SLVT share | at most 35% of cells | 2.48% (1,573 of 63,514 cells) | run 11, `scripts/clock_report.tcl` |
| Static IR drop | at most 2% per rail | 0.79% on VSS and 0.83% on VDD at the transpose buffer's pins, standard cells 0.33% and 0.39%, at 33.70 mW (estimate) | run 11, sign-off `ir` |
| Scan | full scan, 8 chains | 9,998 flops in 8 chains of 1,249 and 1,250; shift simulation passes on the final netlist | run 11, `make scan-shift` |
| Liberty against the routed block | within 5 ps | early and late models at SS, TT and FF in both modes, every figure within 0.73 ps | run 11, `make check_liberty` |
| Two abutted instances | setup and hold at SS and FF | setup +583.8 / +777.6 ps, hold +176.7 / +82.7 ps at SS / FF | run 11, `make check_abutment` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | lines 100%, branches 99.4%; mutants 93.3% and 95.0% | sign-off `coverage`, `mutants` |
| Routing, DRC, LVS | no violation | no overflow, 0 router violations, 0 judged DRC markers, LVS passes | run 11, sign-off `routing`, `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed (layout built on this checkout, not a clean build) | run 11 |

Figures that rest on the SRAM views (paths through the macros, power, IR drop) are estimates, because the views are
abstract and typical only.

## What is closed and what is open

Closed: the specification (size plan corrected unit by unit), interface, integration notes, power and IR drop
derivation, review table; the reference model and its eleven cases; the frozen RTL; the self-checking testbench with
coverage and mutants in CI; the constraints by mode; the flow from synthesis to GDS; the hand-off views (early and
late Liberty per corner and mode, LEF, pin table, SPEF, SDC, netlist, GDS); the own scripts (floorplan check, pad check
of the power grid, register names, scan-shift simulation, four-state run, clock report, Liberty check, abutment check,
worst paths by class); CI (`make ci`). `signoff/pending` holds only the project's own row for the clean build: run 11 left nothing under the sign-off
rows.

Open:

- Release build. Run 12 (commit `a3160d7`, the scan order by clock gate added, from a fresh clone with an empty build
  folder) stopped in the ECO stage on `DRT-1231` (a flop's SE pin without an access point). The same-session full
  reroute then tried (commit `fa5b2d3`) ended with 2,427 violations, so it was removed; the ECO stage now reroutes
  the nets around every pin of a rerouted net (commit `8d3ae2b`), which routed run 12's database to 0 violations in 23 minutes; the run
  was in its final stage when the work stopped. Release 1.0 and `signoff run --release` wait for a completed clean build; the
  views under `handoff/` are run 11's and a build with the new scan order will differ from them until they are renewed.
- The scan order by clock gate took the tree stage's hold buffers from 3,742 to 2,163 on run 10's placement and
  global route to 1,859 buffers in run 12 (against 4,130 in run 11), but no routed run with it has finished.
- Setup margin is thin: +2.5 ps at SS on the `carrier_id` strap into the parser and counters, hold +3.0 ps at FF.
- The sign-off DRC judges a sample of 59 of 294 windows a draw; three draws on run 11 passed, not every window.
- Profile entries 1 to 7 are stored but no port shows them, so no bench can check them; three mutants survive for the
  same kind of reason (specification, Verification).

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
