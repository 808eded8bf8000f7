Runs
====

One row per run that decided something. Slack is at SS for setup and at FF for hold, with ideal clocks before the
clock tree. Area is the standard-cell area without macros. The commit is the one whose files the run used.

=== ====================== ========= ======== ========== ============ ======== ===== ========= ======== ================
Run Stage reached          NUM_USERS WNS (ns) TNS (ns)   Hold (ns)    Overflow DRC   Cells     Area     Commit
=== ====================== ========= ======== ========== ============ ======== ===== ========= ======== ================
1   synthesis (3 sizes)    48/64/80  n/a      n/a        n/a          n/a      n/a   record    record   46e7fd7
2   placement              48        -0.187   -535.767   -0.019       n/a      n/a   59,720    8,391    46e7fd7 (*)
3   placement              48        +0.046   0          -0.018       0        n/a   59,785    8,417.5  ea1e4ed
4   clock tree             48        +0.001   0          +0.004       n/a      n/a   67,430    9,324.5  60d7ac6
5   global route           48        -0.002   -0.003     +0.005       0        n/a   67,816    9,363.4  60d7ac6
6   detailed route         48        n/a      n/a        n/a          0        3     67,816    9,363.4  60d7ac6 (**)
7   clock tree             48        +0.004   0          -0.013       n/a      n/a   65,975    n/r      924a3a8
8   global route           48        0.000    0          +0.005       0        n/a   66,325    n/r      924a3a8
9   sign-off, routed       48        +0.025   0          -0.012       0        0     63,729    9,164.6  924a3a8 (***)
10  sign-off, full pass    48        +0.006   0          +0.003       0        0     64,272    9,239.9  0235fd2
11  sign-off, closure      48        +0.003   0          +0.003       0        0     63,514    9,126.9  76c157e
12  ECO stage (stopped)    48        +0.002   0          +0.004       0        n/a   63,718    n/r      a3160d7
13  sign-off, FF slew      48        +0.003   0          +0.003       0        0     n/r       n/r      ece77da (****)
14  sign-off, views        48        +0.002   0          +0.002       0        0     61,178    8,889.2  4950851
15  clean build            48        +0.002   0          +0.002       0        0     61,178    8,889.2  4950851
16  release build          48        +0.002   0          +0.002       0        0     61,178    8,889.2  81120f4
17  final (1.0 rebuilt)    48        +0.002   0          +0.002       0        0     n/r       n/r      9900ef4 (*****)
18  release 1.1 build      48        +0.016   0          +0.004       0        0     55,570    8,206.3  7800e67
19  clean build, 1.1       48        +0.016   0          +0.004       0        0     55,570    8,206.3  4c78d2c (******)
20  sign-off, derivative   64        +0.010   0          +0.001       0        0     66,241    9,695.5  578bb66
21  clean build, 1.1 flow  48        +0.016   0          +0.004       0        0     55,570    8,206.3  0855f2a
22  derivative, fresh      64        +0.002   0          +0.001       0        0     66,494    9,726.9  0855f2a
23  derivative, fresh      64        +0.009   0          -0.000       0        0     66,474    9,727.0  549a7f3
24  cowbell_sch, 549a7f3   48        +0.016   0          +0.004       0        0     55,570    8,206.3  549a7f3
25  derivative release     64        +0.012   0          +0.005       0        0     66,485    9,728.2  8cac005 (*******)
26  cowbell_sch, hold rnd  48        +0.016   0          +0.004       0        0     55,570    8,206.3  8cac005
27  speed grade, trial     64        -0.076   -0.922     +0.005       0        n/a   71,451    n/r      97d23b2 (********)
28  speed grade, RTL 1-2   64        -0.077   -0.142     +0.005       0        n/a   72,080    n/r      d93dd67 (********)
29  speed grade, RTL 1-3   64        +0.006   0          +0.004       0        0     68,942    10,020   a96b524 (*********)
30  sign-off, 1.3 RTL      48        +0.029   0          +0.005       0        0     56,153    8,311.9  edd586d
31  sign-off, notch fix    48        +0.028   0          +0.005       0        0     56,153    8,312.0  3b55a49 (**********)
=== ====================== ========= ======== ========== ============ ======== ===== ========= ======== ================

(*) The RTL of that commit, with the flow scripts as they stood before they were first committed in ea1e4ed.

(**) The routed database was lost when the filler step stopped the run; the router's last iteration counted 3
violations. Timing was not measured.

(***) With the final stage's report fix of 5603d97. Cells and area from sign-off's placement check, without fillers
and taps. From run 9 on, the DRC column counts the router's violations; sign-off's own DRC figures are in the records.

(****) Slack from the flow's final report; the sign-off of run 13 was overwritten by run 14's in the same clone.

(*****) Slack from the flow's final report; only the sign-off ``power`` check was run on it (33.60 mW).

(******) With ``d015eae`` (the record and documents, no flow input) pulled into the clone before its sign-off step.

(*******) With ``9a32abf`` and ``ba9178a`` (the scan-shift bench's top, the date of the hold round's unchanged copy)
pulled before its hold stage. Run 23's hold is sign-off's -0.36 ps, shown rounded.

(********) At 1228.8 MHz (0.8138 ns), stopped at global route; slack after its repair.

(*********) At 1228.8 MHz, a development build in a scratch copy (flow of ``2f01f34``, its global-route stage without
the power recovery pass); sign-off's setup and hold, SIGNOFF FAIL on slew only (runs 27 to 29 record).

(**********) A clone of ``3b55a49`` with run 30's stage files up to detailed routing, whose inputs it leaves
unchanged; the flow rebuilt from the ECO stage on.

n/r: not recorded.

Records: `Run 1, trial synthesis <01_trial_synthesis.rst>`_, `Run 2, first placement
<02_first_placement.rst>`_, `Run 3, placement at the real clock <03_placement.rst>`_,
`Runs 4 to 6, clock tree and routing <04_clock_tree_and_route.rst>`_, `Runs 7 and 8, clock tree rework
<05_clock_tree_rework.rst>`_, `Run 9, first routed block and first full sign-off <06_first_signoff.rst>`_, `Run 10, first full pass
<07_full_pass.rst>`_, `Run 11, closure of the grid, the tree and the register names <08_closure.rst>`_, `Run 12, clean
build from a fresh clone <09_clean_build.rst>`_, `Runs 13 to 16, from the ECO stage to the release build
<10_release.rst>`_, `Runs 17 to 19, release 1.1: power recovery <11_release_1_1.rst>`_, `Runs 20 to 22, release 1.2: the derivative at 64 users <12_derivative_u64.rst>`_, `Runs 23 to 26, release 1.2: the
hold round and the sign-off of the derivative <13_release_1_2.rst>`_.

Runs 27 to 29: `the speed grade at 1228.8 MHz <14_speed_grade.rst>`_.

Runs 30 and 31: `the slew miss of cowbell_sch at release 1.3's RTL <15_notch_slew.rst>`_.
