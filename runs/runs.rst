Runs
====

Every layout run of the block from the clock tree on, in order. Runs 1 to 10
start from the placed database of commit 16601e3 (``TAPS`` = 3). Runs 11 and
12 start from the RTL of commit 5932ee5, which the flow synthesized and
placed again with unchanged placement scripts. The stage scripts of each run
were those of the work tree at the time, committed later. Runs 13 to 21 also
start from the RTL of commit 5932ee5, with the scripts of the work tree on
top of the commit given, which were committed up to 65a8e32. Run 22 is
``make signoff`` with ``--record`` from a clean checkout of commit 65a8e32,
and run 23 ``make signoff`` with ``--release`` from a clean checkout of the
release commit aff37e0. Both started from an empty build folder and gave the
same layout. Runs 24 to 30 start from the commit given with the
work tree's changes on top, and the changes that were kept went into the
commits that follow it. Only their flow reports and sign-off's power, slack
and clock checks were kept. Run 31 is ``make signoff`` with ``--record``
from a clean checkout of commit 5d3caa5 with an empty build folder, and it
gave the layout of run 30. Run 32 is ``make signoff`` with ``--release``
from a clean checkout of the release commit 989280e, with the same layout.
Runs 33 to 37 are release 1.2's ECO on run 32's layout: run 33 on the work
tree of commit 8a17774, run 34 the layout of commit dc4cab5, run 35 the
record run from clean checkouts of commit 8f3056c with empty build folders,
release 1.1 by ``make signoff-base`` (which gave run 32's layout and
figures) and the ECO by ``make eco-signoff``, which was stopped in DRC when
the machine was shut down, run 36 the ECO's half again by ``make
eco-signoff`` with ``--record`` from a clean checkout of commit b50850c with
an empty build folder, and run 37 ``make signoff`` with ``--release`` from a
clean checkout of the release commit 63df4d4 with an empty build folder.
Runs 34 to 37 gave the same ECO layout. Run 38 made no layout: it wrote
release 1.3's views from run 37's two layouts and read them back against
run 37's sign-off reports, and its row repeats the ECO layout's figures.
Run 39 is release 1.3's record run, ``make signoff`` with ``--record`` from a
clean checkout of commit 01fcf8d with an empty build folder, both
configurations in one command, and it gave both layouts of run 37 byte for
byte (its row gives the ECO's figures). Run 40 is ``make signoff`` with
``--release`` from a clean checkout of the release commit e8194b0 with an
empty build folder, with the same layouts. The ECO's rows count the overflow of
its incremental global route. Runs 41 to 44 are release 2.0's trials on the
work tree of the commits given, run 41 without spare cells and runs 42 to 44
with three plans of them, with sign-off's checks run by group. Run 45 is
release 2.0's record run, ``make signoff`` with ``--record`` from a clean
checkout of commit 830b0b4 with an empty build folder, and run 46 its
release run from a clean checkout of the release commit 2a5d71d, with the
same layout. Runs 47 to 50 are release 2.1's metal-only ECO on run 46's
layout: run 47 the first layout on the work tree of commit 4d90394, run 48
the layout of commit e408c83 on the work tree of later commits, run 49 the
record run, ``make signoff`` with ``--record`` from a clean checkout of
commit 6797d7b with an empty build folder, which gave run 46's layout and
run 48's ECO layout byte for byte, and run 50 the release run from a clean
checkout of the release commit 3a8230e. Runs 51 to 53 are release 2.1.1,
which changed only the reference of the ECO's equivalence: run 51 made no
layout and ran sign-off's equiv and the proofs on run 50's layouts with the
work tree of commit ef151bc, run 52 is the record run, ``make signoff`` with
``--record`` from a clean checkout of commit ef151bc with an empty build
folder, and run 53 the release run from a clean checkout of the release
commit 756a495; both gave runs 49 and 50's layouts byte for byte. The ECO's
rows give its layout's figures, and their overflow is that of its
incremental global route, which stored no new congestion marker. From run
41 on,
Runs 54 on are at 140 MHz, and their slacks are against 7.143 ns
(``runs/grade_140.rst``). Runs 63 to 65 take the repairs of two RTL
defects from synthesis in copies of the work tree of commit afda242: run 63
with the streamer's FIFO at ten entries, run 64 at five with the ring repair
alone, and run 65 at eight, as committed. Run 66 is ``make signoff`` with
``--record`` from a clean checkout of commit 9d5044c with an empty build
folder, stopped in DRC once sign-off's crossings check had failed, and run
67 the same from a clean checkout of commit bc1efc3
(``runs/defect_repairs.rst``).
Util. counts the spare cells too. The die is 2400.96 by 1500.66 um (3,603,025 um²) in every run.
Cells count every instance but the macros and the filler cells, and Cells
um2 is their area. Utilization counts cells and macros over the core. Cell areas were
kept from run 13 on. Runs 12 and 22 give sign-off's count, and runs 13 to 21
the count of the final DEF, which on run 22's layout holds 320 cells more
(61,470).

Slacks are worst and total negative slack in ns, from the flow's own reports
on the extracted routes (nominal extraction with the capacitance scaled to
1.12 at the slow corner and 0.88 at the fast one), or at global route where
the run stopped there. Figures marked (s) are sign-off's. Hold is the worst
hold slack at the fast corner, in either mode. Overflow counts tracks over
the reduced global-routing capacity, in every run with free tracks below it.
DRC counts the detailed router's markers.

=== ===== ======= ========= ====== ========= ========= ===== =============== ========= =========== ========== ========= ======== ===
Run Date  Commit  Reached   Cells  Cells um2 Die um2   Util. func slow       func fast shift slow  shift fast Hold      Overflow DRC
=== ===== ======= ========= ====== ========= ========= ===== =============== ========= =========== ========== ========= ======== ===
1   12-20 16601e3 global    n/a    n/a       3,603,025 57.2% -0.26/-2.14     n/a       n/a         n/a        -0.37     541      n/a
2   12-20 16601e3 global    n/a    n/a       3,603,025 57.4% -0.19/-0.92     n/a       n/a         n/a        -0.29     32       n/a
3   12-20 16601e3 global    n/a    n/a       3,603,025 57.0% 0.00/0          n/a       n/a         n/a        -0.41     79       n/a
4   12-20 16601e3 extracted 62,028 n/a       3,603,025 57.4% +0.11/0         +2.04/0   -0.04/-0.04 +3.39/0    +0.07     6        0
5   12-20 16601e3 extracted 61,629 n/a       3,603,025 57.4% -0.05/-0.09     +1.73/0   +0.76/0     +3.38/0    +0.08     5        0
                                                             -0.22/-2.60 (s)                                  +0.03 (s)
6   12-20 16601e3 extracted n/a    n/a       3,603,025 57.3% -0.30/-3.13     +1.83/0   n/a         n/a        +0.06     6        0
                                                             -0.36/-5.21 (s)                                  -0.03 (s)
7   12-20 16601e3 extracted 64,311 n/a       3,603,025 57.9% +0.21/0         +1.91/0   +1.42/0     +3.40/0    +0.14     7        0
8   12-20 16601e3 extracted 63,073 n/a       3,603,025 57.9% +0.21/0         +1.81/0   +1.38/0     +3.38/0    +0.13     11       0
                                                             +0.21/0 (s)                                      +0.10 (s)
9   12-20 16601e3 extracted 62,274 n/a       3,603,025 57.7% +0.13/0         +1.80/0   +0.43/0     +3.37/0    +0.13     4        0
10  12-20 16601e3 signoff   62,282 n/a       3,603,025 57.7% +0.13/0         +1.80/0   +0.42/0     +3.37/0    +0.13     4        0
                                                             -0.05/-0.12 (s)                                  +0.11 (s)
11  12-20 5932ee5 extracted 61,666 n/a       3,603,025 57.4% +0.21/0         +1.76/0   +1.26/0     +3.38/0    +0.13     9        0
                                                             +0.25/0 (s)                                      +0.12 (s)
12  12-20 5932ee5 signoff   62,623 n/a       3,603,025 57.7% +0.11/0         +1.87/0   +0.89/0     +3.43/0    +0.13     32       0
                                                             +0.29/0 (s)                                      +0.12 (s)
13  12-20 84d3207 extracted 62,038 1,122,979 3,603,025 57.5% +0.20/0         +2.03/0   +1.28/0     +3.33/0    +0.13     6        0
14  12-20 b63d9be extracted 62,015 1,115,999 3,603,025 57.3% +0.23/0         +1.99/0   +0.63/0     +3.09/0    +0.13     1        0
                                                             +0.24/0 (s)               +0.80/0 (s)            +0.11 (s)
15  12-20 806252f extracted n/a    n/a       3,603,025 n/a   +0.13/0         +1.94/0   +0.08/0     n/a        +0.14     n/a      0
16  12-20 806252f extracted 61,424 1,110,663 3,603,025 57.2% +0.28/0         +2.08/0   +1.28/0     +3.17/0    +0.11     2        0
17  12-20 806252f extracted 61,125 1,107,443 3,603,025 57.1% +0.14/0         +1.84/0   +0.93/0     +3.19/0    +0.15     6        0
18  12-20 806252f extracted 61,144 1,106,049 3,603,025 57.0% +0.28/0         +1.87/0   +0.37/0     +3.19/0    +0.15     3        0
19  12-20 806252f extracted 61,183 1,114,014 3,603,025 57.3% +0.33/0         +1.88/0   +1.24/0     +3.10/0    +0.14     1        0
20  12-20 806252f extracted 60,940 1,108,210 3,603,025 57.1% +0.32/0         +1.94/0   +1.04/0     +3.11/0    +0.15     1        0
                                                             +0.41/0 (s)               +1.08/0 (s)            +0.15 (s)
21  12-20 cd6a604 extracted 61,477 1,110,629 3,603,025 57.2% +0.47/0         +1.91/0   +1.09/0     +3.18/0    +0.14     5        0
22  12-20 65a8e32 signoff   61,150 1,108,255 3,603,025 57.1% +0.47/0         +1.91/0   +1.09/0     +3.18/0    +0.14     5        0
                                                             +0.56/0 (s)               +1.12/0 (s)            +0.14 (s)
23  12-21 aff37e0 signoff   61,150 1,108,255 3,603,025 57.1% +0.47/0         +1.91/0   +1.09/0     +3.18/0    +0.14     5        0
                                                             +0.56/0 (s)               +1.12/0 (s)            +0.14 (s)
24  12-21 dcbcc46 extracted n/a    n/a       3,603,025 n/a   +0.40/0         +2.03/0   +0.97/0     +3.24/0    +0.15     n/a      n/a
25  12-21 ab08dd3 extracted n/a    n/a       3,603,025 n/a   +0.31/0         +1.89/0   n/a         n/a        +0.15     n/a      n/a
26  12-21 2c85097 extracted n/a    n/a       3,694,364 n/a   +0.27/0         +1.95/0   +1.00/0     +3.19/0    +0.13     n/a      n/a
27  12-21 228b38e extracted n/a    n/a       3,603,025 55.6% +0.26/0         +1.88/0   +0.54/0     +3.07/0    +0.12     n/a      n/a
                                                             +0.37/0 (s)               +0.58/0 (s)            +0.12 (s)
28  12-21 228b38e extracted n/a    n/a       3,603,025 55.6% n/a             n/a       n/a         n/a        n/a       n/a      n/a
29  12-21 228b38e extracted n/a    n/a       3,603,025 55.6% n/a             n/a       n/a         n/a        n/a       n/a      n/a
30  12-21 228b38e extracted 66,807 1,156,738 3,603,025 55.6% +0.36/0         +1.92/0   +0.65/0     +3.12/0    +0.15     42       0
                                                             +0.47/0 (s)               +0.69/0 (s)            +0.15 (s)
31  12-21 5d3caa5 signoff   66,807 1,156,738 3,603,025 55.6% +0.36/0         +1.92/0   +0.65/0     +3.12/0    +0.15     42       0
                                                             +0.47/0 (s)               +0.69/0 (s)            +0.15 (s)
32  12-21 989280e signoff   66,807 1,156,738 3,603,025 55.6% +0.36/0         +1.92/0   +0.65/0     +3.12/0    +0.15     42       0
                                                             +0.47/0 (s)               +0.69/0 (s)            +0.15 (s)
33  12-21 8a17774 signoff   67,180 n/a       3,603,025 55.6% +0.36/0         +1.92/0   +0.55/0     +3.11/0    +0.15     4        0
34  12-21 dc4cab5 extracted 67,156 n/a       3,603,025 55.6% +0.39/0         +1.92/0   +0.55/0     +3.11/0    +0.15     0        0
35  12-21 8f3056c signoff   67,156 n/a       3,603,025 55.6% +0.39/0         +1.92/0   +0.55/0     +3.11/0    +0.15     0        0
36  12-21 b50850c signoff   67,156 1,162,459 3,603,025 55.6% +0.39/0         +1.92/0   +0.55/0     +3.11/0    +0.15     0        0
                                                             +0.48/0 (s)               +0.60/0 (s)            +0.15 (s)
37  12-21 63df4d4 signoff   67,156 1,162,459 3,603,025 55.6% +0.39/0         +1.92/0   +0.55/0     +3.11/0    +0.15     0        0
                                                             +0.48/0 (s)               +0.60/0 (s)            +0.15 (s)
38  12-21 0249a76 views     67,156 1,162,459 3,603,025 55.6% +0.39/0         +1.92/0   +0.55/0     +3.11/0    +0.15     0        0
39  12-21 01fcf8d signoff   67,156 1,162,459 3,603,025 55.6% +0.39/0         +1.92/0   +0.55/0     +3.11/0    +0.15     0        0
                                                             +0.48/0 (s)               +0.60/0 (s)            +0.15 (s)
40  12-21 e8194b0 signoff   67,156 1,162,459 3,603,025 55.6% +0.39/0         +1.92/0   +0.55/0     +3.11/0    +0.15     0        0
                                                             +0.48/0 (s)               +0.60/0 (s)            +0.15 (s)
41  12-21 ee9e3b5 extracted 67,686 1,158,625 3,603,025 55.7% +0.28/0         +1.90/0   +1.24/0     +3.18/0    +0.15     64       0
                                                             +0.38/0 (s)                                      +0.15 (s)
42  12-21 bd0ba02 extracted n/a    n/a       3,603,025 56.2% +0.34/0         +1.99/0   +0.94/0     +3.17/0    +0.15     n/a      0
                                                             +0.44/0 (s)                                      +0.15 (s)
43  12-21 1e06443 extracted n/a    n/a       3,603,025 56.4% +0.40/0         +1.83/0   +1.04/0     +3.25/0    +0.14     n/a      0
                                                             +0.49/0 (s)                                      +0.14 (s)
44  12-21 e2a0b43 extracted 69,717 1,197,611 3,603,025 56.6% +0.25/0         +1.86/0   +0.63/0     +3.14/0    +0.14     39       0
                                                             +0.33/0 (s)               +0.66/0 (s)            +0.14 (s)
45  12-21 830b0b4 signoff   69,717 1,197,611 3,603,025 56.6% +0.25/0         +1.86/0   +0.63/0     +3.14/0    +0.14     39       0
                                                             +0.33/0 (s)               +0.66/0 (s)            +0.14 (s)
46  12-21 2a5d71d signoff   69,717 1,197,611 3,603,025 56.6% +0.25/0         +1.86/0   +0.63/0     +3.14/0    +0.14     39       0
                                                             +0.33/0 (s)               +0.66/0 (s)            +0.14 (s)
47  12-22 4d90394 extracted 69,717 1,197,611 3,603,025 56.6% +0.19/0         +1.86/0   +0.19/0     +3.14/0    +0.09     0        0
48  12-22 e408c83 extracted 69,717 1,197,611 3,603,025 56.6% +0.25/0         +1.86/0   +0.61/0     +3.14/0    +0.09     0        0
49  12-22 6797d7b signoff   69,717 1,197,611 3,603,025 56.6% +0.25/0         +1.86/0   +0.61/0     +3.14/0    +0.09     0        0
                                                             +0.33/0 (s)               +0.65/0 (s)            +0.09 (s)
50  12-22 3a8230e signoff   69,717 1,197,611 3,603,025 56.6% +0.25/0         +1.86/0   +0.61/0     +3.14/0    +0.09     0        0
                                                             +0.33/0 (s)               +0.65/0 (s)            +0.09 (s)
51  12-22 ef151bc equiv     69,717 1,197,611 3,603,025 56.6% +0.25/0         +1.86/0   +0.61/0     +3.14/0    +0.09     0        0
                                                             +0.33/0 (s)               +0.65/0 (s)            +0.09 (s)
52  12-22 ef151bc signoff   69,717 1,197,611 3,603,025 56.6% +0.25/0         +1.86/0   +0.61/0     +3.14/0    +0.09     0        0
                                                             +0.33/0 (s)               +0.65/0 (s)            +0.09 (s)
53  12-22 756a495 signoff   69,717 1,197,611 3,603,025 56.6% +0.25/0         +1.86/0   +0.61/0     +3.14/0    +0.09     0        0
                                                             +0.33/0 (s)               +0.65/0 (s)            +0.09 (s)
54  12-22 f5cdeb6 final     n/a    n/a       3,603,025 n/a   -0.69/-142.29   +0.88/0   +0.69/0     +3.19/0    +0.15     n/a      0
55  12-22 f5cdeb6 final     72,060 1,206,875 3,603,025 59.9% -0.21/-3.06     +0.90/0   +0.66/0     +3.16/0    +0.12     11       0
56  12-22 be0a898 final     n/a    n/a       3,603,025 n/a   -0.21/-3.06     n/a       n/a         n/a        +0.12     n/a      0
                                                             -0.14/-1.24 (s)                                  +0.12 (s)
57  12-22 9c385ee final     n/a    n/a       3,603,025 n/a   -0.16/-0.41     n/a       n/a         n/a        +0.13     n/a      0
                                                             -0.14/-0.22 (s)                                  +0.13 (s)
58  12-22 9a88531 final     n/a    n/a       3,603,025 n/a   -0.30/-10.13    n/a       n/a         n/a        +0.15     n/a      0
                                                             -0.29/-4.80 (s)                                  +0.15 (s)
59  12-22 ad69423 final     n/a    n/a       3,603,025 n/a   +0.01/0         n/a       n/a         n/a        +0.15     n/a      0
                                                             +0.01/0 (s)                                      +0.15 (s)
60  12-22 e05ced5 final     72,494 1,230,176 3,603,025 60.6% +0.12/0         +0.97/0   +0.63/0     +3.18/0    +0.13     2        0
                                                             +0.13/0 (s)                                      +0.15 (s)
61  12-22 1a24449 signoff   72,494 1,230,176 3,603,025 60.6% +0.12/0         +0.97/0   +0.63/0     +3.18/0    +0.13     2        0
                                                             +0.13/0 (s)               +0.64/0 (s)            +0.15 (s)
62  12-22 8849809 final     n/a    n/a       3,603,025 n/a   +0.13/0         +0.98/0   +0.67/0     +3.22/0    +0.12     2        0
                                                             +0.14/0 (s)                                      +0.15 (s)
63  12-23 afda242 final     n/a    n/a       3,603,025 n/a   +0.17/0         +0.97/0   +0.70/0     +3.15/0    +0.09     n/a      0
                                                             +0.18/0 (s)                                      +0.09 (s)
64  12-23 afda242 final     n/a    n/a       3,603,025 n/a   +0.26/0         +1.00/0   +0.89/0     +3.16/0    +0.13     6        0
65  12-23 afda242 final     n/a    n/a       3,603,025 n/a   +0.14/0         +0.97/0   +0.96/0     +3.12/0    +0.13     5        0
                                                             +0.15/0 (s)                                      +0.13 (s)
66  12-23 9d5044c signoff   n/a    n/a       3,603,025 n/a   +0.14/0         +0.97/0   +0.96/0     +3.12/0    +0.13     5        0
                                                             +0.15/0 (s)                                      +0.13 (s)
67  12-23 bc1efc3 signoff   72,862 1,243,227 3,603,025 60.9% +0.14/0         +0.97/0   +0.96/0     +3.12/0    +0.13     5        0
                                                             +0.15/0 (s)               +1.02/0 (s)            +0.13 (s)
=== ===== ======= ========= ====== ========= ========= ===== =============== ========= =========== ========== ========= ======== ===

The runs at global route give the slack before the repair at that stage, and
the overflow after it. Only the logs of runs 1, 2, 3 and 6 were kept, so their
cell counts are missing and their utilization is that of global route. Run 4
was counted at global route, which is also its final count.

============================ ==================================================
Record                       Runs
============================ ==================================================
``route_congestion.rst``     1 and 2: capacity of the lower layers
``clock_detours.rst``        2 and 3: clock skew from nets round the macro strips
``route_timing.rst``         4 to 6: reset in test mode, port buffers, sign-off
                             reading slower than the flow
``route_repair.rst``         7 to 12: repair on extracted routes, the cell
                             count, limits at the slow corner, leaf clusters
``signoff_full.rst``         10 and 12: the whole sign-off
``clock_structure.rst``      13 to 22: the clock plan for the macro strips,
                             estimates, scan order and reset tree
``views_readback.rst``       12: hand-off views read back, cut resistance
``release.rst``              22 and 23: release 1.0, the clean-checkout sign-offs
``power_recovery.rst``       24 to 32: power at the workload for release 1.1,
                             the circular history, FFT isolation and skew
``eco_saturation.rst``       33 to 37: release 1.2's saturation flags as an
                             ECO on release 1.1's routed database
``views_budgets.rst``        38 to 40: port budgets of the hand-off views
                             counted as sign-off counts them, release 1.3's
                             record and release runs
``spares.rst``               41 to 46: release 2.0, the folded RTL laid out
                             again with spare cells, its record and release
                             runs
``eco_iq_swap.rst``          47 to 53: release 2.1's I/Q swap as a metal-only
                             ECO on release 2.0's spare cells, its record and
                             release runs, and release 2.1.1's equivalence
                             reference with its record and release runs
``grade_140.rst``            54 to 62: release 3.0, the 140 MHz grade with
                             release 2.1's register folded in
``defect_repairs.rst``       63 to 67: the ring reset and consumer lag repairs,
                             laid out again and signed off at both grades
============================ ==================================================
