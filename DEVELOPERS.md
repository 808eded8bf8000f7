# Working on Cowbell-SCH

## Build folder

Every result goes under `build/`, which is never committed. Make it a link to a folder on a disk with room (a full
run takes about 20 GB), before the first `make`:

    mkdir -p /var/cache/cowbell/build
    ln -sfn /var/cache/cowbell/build build

A stage reruns when the content of its inputs changes, not their dates (each stage keeps a `.sum` of its inputs), so a
checkout laid anew over a kept build folder redoes only the stages whose scripts or inputs differ.

## Three levels

`BLOCK` selects the level on every make target: `cowbell_sch` (the default), `cowbell_sch_u64` or
`cowbell_sch_u64_f1229`. The derivative builds into `build/u64/`, reads `signoff/cowbell_sch_u64.toml` and runs the
bench with the define `COWBELL_U64` on the cases in `tests/cases/u64/`. The speed grade builds the same cell into
`build/f1229/` with its own functional SDC and configuration, and the same bench, define and cases. Every target that
a level's build reads takes its paths from `$(FLOW_DIR)`, never from one level's folder, and CI runs the early check of
each level (`make signoff-early-synth` for the levels that it does not place). Its top wraps `cowbell_sch`, so every instance path starts with
`u_sch.`; scripts that match instance names take that prefix from `INST_PREFIX`, which `flow/block.mk` sets. Scripts
find objects by query, and a new name pattern must take the prefix too.

    make signoff BLOCK=cowbell_sch_u64 THREADS=8

## A clean build

A sign-off run starts from a fresh clone in a folder of its own, with `build/` linked to an empty folder:

    git clone <repository> cowbell-clean && cd cowbell-clean
    mkdir -p /var/cache/cowbell/clean/build && ln -sfn /var/cache/cowbell/clean/build build
    make signoff THREADS=7

It rebuilds every result from committed files: synthesis, the flow to GDS, the hand-off views, the full `signoff run`
and every own script. Run 15 took 2 h 05 min with 7 threads, beside another run, and peaked at 26.6 GB (the ECO
stage, which routes about 43,000 nets again); detailed routing peaks at about 20 GB. Two such runs fit side by side in
48 GB as long as one's ECO stage does not meet the other's detailed routing at its peak. The derivative's detailed
routing peaks at about 20 GB: in release 1.2 a third job beside a derivative route and a `cowbell_sch` ECO stage had
the route killed for memory, and the make was started again from the route stage.

## Threads and memory

Pin the thread count (`THREADS`, default 4): runs with the same count repeat exactly. Runs 14 and 15 (7 threads, one
carried on from the ECO stage, one from a fresh clone) gave databases with the same SHA-256 at every stage and equal
hand-off views. Runs with different counts were not compared.

## Reports between stages

Two reports judge a stage's database before routing is spent on it:

    make stage_power POWER_STAGE=5_cts      # power by group at the workload, TT
    make hold_classes HOLD_STAGE=6_1_grt    # hold buffers by the end points they serve

`stage_power` writes the stage's netlist, runs the bench's workload on it under Verilator with the cell models of the
scan-shift simulation, reads the activity as SAIF into OpenROAD at TT, and divides the power by group into
`build/power/` (`build/u64/power/` for the derivative). It fails if the bench fails, if under 95% of the pins get activity, if an instance fits no group or if
the groups do not sum to OpenSTA's total within 0.1%. A run takes about ten minutes, most of it the Verilator build,
which is kept while the netlist stays the same. It leaves out glitches, because the simulation has no delays, and its
window starts after the bench's reset, so it reads about 0.2% under the sign-off figure.

`scripts/clock_report.tcl` serves before routing too, on estimated parasitics: set `CLOCK_ODB` to the stage's database.
