# Working on Cowbell-SCH

## Build folder

Every result goes under `build/`, which is never committed. Make it a link to a folder on a disk with room (a full
run takes about 20 GB), before the first `make`:

    mkdir -p /var/cache/cowbell/build
    ln -sfn /var/cache/cowbell/build build

A stage reruns when the content of its inputs changes, not their dates (each stage keeps a `.sum` of its inputs), so a
checkout laid anew over a kept build folder redoes only the stages whose scripts or inputs differ.

## A clean build

A sign-off run starts from a fresh clone in a folder of its own, with `build/` linked to an empty folder:

    git clone <repository> cowbell-clean && cd cowbell-clean
    mkdir -p /var/cache/cowbell/clean/build && ln -sfn /var/cache/cowbell/clean/build build
    make signoff THREADS=7

It rebuilds every result from committed files: synthesis, the flow to GDS, the hand-off views, the full `signoff run`
and every own script. It takes about three hours on 15 cores and needs about 20 GB of memory at its peak (detailed
routing); two such runs fit side by side.

## Threads and memory

Pin the thread count (`THREADS`, default 4): runs with the same count repeat exactly. Detailed routing peaks at about
18 GB with 7 threads.
