# Cowbell-SCH

Cowbell-SCH is the proportional-fair, beam-domain user scheduler of a 64-antenna massive-MIMO baseband SoC, hardened as an ASAP7 macro that the SoC places four times, one instance per 100 MHz carrier, abutted west to east along a 64-bit report stream. Each instance repeats the stream east 3 cycles later, projects every channel estimate of its carrier onto 64 beams with an 8x8 two-dimensional DFT, keeps the eight strongest beams per user and subband in profile SRAMs, and after each slot strobe grants up to 16 layers in each of 16 subbands on a 32-bit valid/ready port.

Every block below is built from one RTL, with the same ports and modes, and an SoC uses four instances of one kind, never two kinds in one array. The speed grade `cowbell_sch_u64_f1229` is the cell `cowbell_sch_u64` at 1228.8 MHz in the same outline, pins and LEF. Releases 1.1 and 1.2 were built from the RTL frozen at `f1b00d0`. Release 1.3 changes it in three places for 1228.8 MHz (specification, section Speed grade at 1228.8 MHz), so at the current commit all three blocks are rebuilt, and releases 1.1 and 1.2 stay buildable from their commits. The integration notes give what chip integration needs, and the [release history](runs/releases.rst) gives the runs and verdicts of each release.

| Block | Users | Score lanes, profile macros | SRAM macros | Outline | Clock | Release |
|---|---|---|---|---|---|---|
| `cowbell_sch` | 48 | 3 | 6 | 200.664 x 134.46 um | 983.04 MHz | 1.1, signed off (run 18) |
| `cowbell_sch_u64` | 64 | 4 | 7 | 210.384 x 140.94 um | 983.04 MHz | 1.2, signed off (run 25) |
| `cowbell_sch_u64_f1229` | 64 | 4 | 7 | 210.384 x 140.94 um | 1228.8 MHz | 1.3 in progress, not signed off (run 29: setup and hold met, slew failing) |

![routed layout of cowbell_sch_u64, run 25](runs/images/readme_layout.png)

## Targets and results

| Target | Limit | `cowbell_sch` 1.1 | `cowbell_sch_u64` 1.2 | `cowbell_sch_u64_f1229` 1.3 | Source |
|---|---|---|---|---|---|
| Stream repeated east | exactly 3 cycles | 3 cycles in all eleven bench runs | same | 3 cycles in all eleven bench runs | sign-off `bench` |
| RTL against the model | bit for bit | every grant and status word equal | same, 64-user cases | same, 64-user cases | sign-off `bench` |
| Slot scheduled after the strobe | at most 2,000 cycles | 1,274 cycles | 1,274 cycles | 1,274 cycles | `test=workload` |
| Power at the workload (estimate) | 1.1 goal: at most 30.2 mW | **24.53 mW** | 26.93 mW | 32.54 mW (clock 5.80, macros 14.45), bench at 0.8138 ns | sign-off `power` |
| Cell area | 1.1 goal: at most 8,889 um² | **8,206.3 um²** | 9,728.2 um² (no goal) | 10,020 um² (no goal) | sign-off `placement` |
| Size | at most 100,000 placed cells | 55,570 | 66,485 | 68,942 (64,279 synthesised) | sign-off `size` |
| Outline | 3:2, notch W/2 x H/3, at most 27,011 / 29,652 um² (48 / 64 users) | 26,981 um², as 1.0 | 29,651.5 um² | 29,651.5 um², LEF equal to release 1.2 (`make check_dropin`) | sign-off `goals` |
| Setup at SS, 5% OCV | period 1.0172 ns (0.8138 ns at 1228.8 MHz) | +16.3 ps, shift +9.00 ns | +11.7 ps, shift +8.99 ns | +5.8 ps | sign-off `slack` |
| Hold at FF / TT | no violation | +4.0 / +10.3 ps | +5.1 / +11.4 ps | +3.6 ps (worst corner) | sign-off `slack` |
| Slew and capacitance | Liberty limits at SS, TT, FF | pass | pass | **fails**: 33 pins over the slew limit at SS, worst 0.4106 ns | sign-off `electrical` |
| Uncertainty, derate, port budgets | 30/10 ps, 5% OCV, 360/510 ps (288.1/408.1 ps, 35.39%/50.14% of the period, at 1228.8 MHz) | as in the SDC | same | as in its SDC | sign-off `sdc` |
| Insertion delay / skew at SS, FF | at most 350 / 80 ps | 307.39 / 58.51, 187.40 / 36.72 ps | 343.60 / 68.11, 210.10 / 49.49 ps | 309.68 / 67.80, 188.33 / 49.40 ps | `make clock_report` |
| Starting utilisation | 54% | 51.0% | 53.9% | 54.4%, outline of 1.2 held | floorplan stage |
| SLVT share | at most 35% of cells | 3.06% | 3.15% | 4.92% | `make clock_report` |
| Static IR drop, VSS / VDD | at most 2% per rail | 0.79% / 0.83% | 0.80% / 0.85% | 0.96% / 1.01% | sign-off `ir` |
| Scan, shift simulation | full scan, 8 chains | 9,998 flops, passes | 11,640 flops, passes | not run yet | `make scan-shift` |
| Liberty against the routed block | within 5 ps | 0.79 ps | 0.76 ps | 0.75 ps (run 29) | `make check_liberty` |
| Two abutted instances, SS / FF | setup and hold met | setup +664.3 / +814.7, hold +168.1 / +76.7 ps | setup +616.47 / +794.74, hold +194.10 / +103.45 ps | setup +412.90 / +592.55, hold +204.42 / +98.15 ps | `make check_abutment` |
| Four instances flat, allowed skew | met at SS and FF, both modes | pass (55 ps later, 630 ps earlier) | pass (80 ps later, 580 ps earlier) | not run yet | `make flat_array` |
| Coverage, mutants | 90% lines and branches, 26 of 30, 14 of 20 | lines 100%, branches 99.4%, 28 of 30, 19 of 20 | same | pass (same RTL as the 64-user block at this commit) | sign-off `coverage` |
| Routing, DRC, LVS | no violation | 0 overflow, 0 router violations, 0 judged DRC markers, LVS passes | same | 0 overflow, 0 router violations, DRC and LVS pass | sign-off `routing`, `drc`, `lvs` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, release bars, 30 passed | **SIGNOFF PASS**, release bars, 30 passed | SIGNOFF FAIL, 27 passed, `electrical` and `record` failing | `make release` |

The figures of `cowbell_sch` come from run 18 (a fresh clone of `7800e67`), those of `cowbell_sch_u64` from run 25 (a fresh clone of `8cac005`), both with the RTL of releases 1.1 and 1.2. Those of `cowbell_sch_u64_f1229` come from run 29, a development build with the RTL of `a96b524` and the flow of `2f01f34` whose global-route stage ran without the power recovery pass, restarted at its ECO stage as the fixes in its run record were found: not a release build. Of its own scripts, the clock report, the drop-in LEF check, the Liberty check and the abutment check ran and passed on run 29; the flat run and scan-shift had not finished when these figures were taken. The four-state run simulates the RTL, not the layout: at `8cc9333` it simulates the 64-user cell on its own cases and passes (`make xcheck BLOCK=cowbell_sch_u64_f1229`). The release history gives every figure in full, with release 1.0.

At the current commit `make signoff` of `cowbell_sch` builds release 1.3's RTL. Run 31 (`3b55a49`, with the stages up to detailed routing kept from run 30, a fresh clone of `edd586d`, whose inputs `3b55a49` leaves unchanged) gave SIGNOFF OPEN with 27 checks passed and only `rebuilt` and `record` open, as `signoff/pending` lists them, and every own script of `make signoff` passing. Its setup is +28.2 ps at SS, hold +5.08 ps at FF and +8.99 ps at TT, worst slew 0.3169 ns at SS against 0.32 ns, insertion delay and skew 304.11 / 66.81 ps at SS, IR drop 0.79% / 0.83%, power 24.95 mW. Commits after `3b55a49` change documents, the reasons in `signoff/pending` and one comment of `flow/notch.tcl`, so a build at the current commit reruns the ECO stage and the hold round with the same commands. Its views are not committed and its figures not recorded, so the `cowbell_sch` column above stays release 1.1's. Run 30, the build of `edd586d`, failed `electrical` on two pins at 0.3592 ns; [Runs 30 and 31](runs/15_notch_slew.rst) give the cause and the fix.

## What is closed and what is open

Closed for `cowbell_sch` and `cowbell_sch_u64`: the documents under `doc/`, the reference model and its cases at 48 and 64 users, the frozen RTL, the self-checking testbench with coverage and mutants, the constraints by mode, one flow from synthesis to GDS, the hand-off views under `handoff/`, the own scripts and CI. `signoff/pending` holds a row for each open sign-off item (`block:check`, then its figure and reason), and the `signoff` command reads it, so a failure listed there gives SIGNOFF OPEN, never SIGNOFF PASS. It holds the speed grade's slew miss and unrecorded figures, and the views and figures of the two released blocks, which release 1.3's RTL changes and which are not yet rebuilt at this commit. Open, with the weaknesses known:

- `cowbell_sch_u64_f1229`: run 29 meets setup (+5.8 ps) and hold (+3.6 ps) at 1228.8 MHz but fails slew on 33 pins, which the hold round's reroute of the ECO stage's router markers lengthened. It was built before the hold round repaired slew (`3b55a49`), and that flow has not built it yet. Its release build, views, record, integration figures and flat run are still to come, and its flat run and scan-shift were not run to the end.
- The ECO stage's narrow reroute (13,383 nets on run 29, 5,690 on run 31) stops on pins left without access (DRT-1231) and routes again the nets round that pin's cell in the same session. On runs 30 and 31 that retry ended with 0 router violations; on run 29 it stalled at 2,561, which only the hold round cleared, and why is not known. A trial routing run 30's database in a fresh session showed the same violation counts as the same session through 60% of its first pass.
- `cowbell_sch` is built with release 1.3's RTL (run 31, SIGNOFF OPEN) but its views, record and release are still to come; its worst slew at SS is 3.1 ps inside the limit. `cowbell_sch_u64` is not yet rebuilt with release 1.3's RTL and flow; a development build of the derivative before `3b55a49` met setup at global route (+1.8 ps) and stalled in its ECO stage at 2,787 router violations after the same pin-access retry.
- The power recovery pass swaps almost nothing: 54 of 4,014 SLVT cells on run 28's database (3 uW of leakage), 0 on the derivative, since the clock tree holds most SLVT cells and the rest lie on paths under the 25 ps margin.
- Margins are thin (setup +16.3 and +11.7 ps, hold +4.0 and +5.1 ps), and the SoC's own flat run can read an instance's hold a few ps worse (integration notes, Margins inside the block).
- Release 1.2 of `cowbell_sch_u64` reaches 343.60 ps of insertion delay at SS against 350 ps, because the configuration's per-word clock gates drove flops spread over about 130 um. The flow now clones such gates, and run 29 reached 309.68 ps.
- `cowbell_sch` starts at 51.0% utilisation against the requirements' 54%, because the outline of release 1.0 is held.
- The gate sizing stage saves area but no power. `repair_timing -recover_power` took 367 endpoints down to the worst slack on run 28 and is not used.
- The derivative's ECO stage takes a 20% slew margin (10% on `cowbell_sch`) because two of its nets run round the notch.
- `repair_design` estimates a net's wire on a Steiner tree that crosses the notch, while the route goes round it. The flow makes every buffer weaker than BUFx6f that drives a net between the legs below the notch top a BUFx6f, and the hold round repairs any pin over the slew limit on its own extraction; the hold round's repair is itself judged on the same estimate, and no stage after it checks slew before sign-off.
- The power by group assigns logic that synthesis names without hierarchy to a unit by a heuristic.
- Both blocks place more cells than the requirements' estimate of about 50,000, and the specification's size plans explain the gap.
- The sign-off DRC judges a sample of windows, so not every window has been judged.
- Profile entries 1 to 7 reach no port, so no bench checks them, and some mutants survive for the same kind of reason (specification, Verification). The conflict and reset sweeps that closed two mutants of the 64-user draw exist only in the 64-user cases, because the 48-user cases are locked.
- Power, IR drop and the paths through the SRAMs are estimates on abstract, typical-only views, with 6.9 mW (`cowbell_sch`) and 8.4 mW (`cowbell_sch_u64`) of assumed SRAM power.

## Build and test

Tools: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from that command counts as signed off. Every target takes `BLOCK=cowbell_sch` (the default), `BLOCK=cowbell_sch_u64` or `BLOCK=cowbell_sch_u64_f1229`, which selects the top, `signoff/<block>.toml`, the build folder (`build/`, `build/u64/` or `build/f1229/`) and the bench's cases. The speed grade has the cell, bench and cases of `cowbell_sch_u64`, with its own functional SDC. `build/` may be a link to a cache folder, and every result is rebuilt from the committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command run by CI: model self-test, case check of both sizes, bench and four-state run of `cowbell_sch`, `signoff run --only lock,design,bench,coverage,mutants` of `cowbell_sch`, `--only lock,design,bench` of `cowbell_sch_u64`, `--only lock,design` of `cowbell_sch_u64_f1229`, flow of `cowbell_sch` through placement, its floorplan check and scan-shift simulation, and `signoff run --early` at every level: on the placed database of `cowbell_sch` and on the synthesized netlists of `cowbell_sch_u64` and `cowbell_sch_u64_f1229`, each verdict in the log (a netlist has no taps, so the 64-user levels' taps are judged only by their full sign-off). CI leaves out the 64-user levels' bench runs beyond sign-off's `bench` of `cowbell_sch_u64`, their four-state runs, and their flow past synthesis |
| `make signoff BLOCK=...` | every stage from a clean checkout to GDS and views, then the full `signoff run` and every own script |
| `make signoff-early BLOCK=...` | `signoff run --early` on the level's placed database, or with `EARLY_STAGE=1_synth.v` on its synthesized netlist |
| `make release`, `make handoff` | `signoff run --release` on the build; copy the views to `handoff/` |
| `make bench`, `make place`, `make final`, `make views` | bench runs, flow to placement, flow to `6_final.*`, hand-off views into `<build>/views/` |
| `make clock_report check_liberty check_abutment flat_array stage_power hold_classes path_classes check_register_names unit_cells` | own scripts: insertion delay, skew and SLVT share, Liberty check, two and four abutted instances, power by group, hold buffers and worst setup paths by class, register names, cells by unit |
