Release 2.0: the folded RTL and the spare cells
===============================================

Release 2.0 lays the block out again from RTL that holds the saturation
flags, with groups of spare cells for metal-only changes, on release 1.3's
outline and pins. Runs 41 to 44 are trials on the work tree of the commits
given, with the flow to GDS and sign-off's checks by group. Run 45 is the
record run and run 46 the release run.

=== ======= ===================================================================
Run Commit  Layout
=== ======= ===================================================================
41  ee9e3b5 the folded RTL with release 1.3's flow and no spares, for reference
42  bd0ba02 55 groups of 20 cells, reach 280 um, two spare flops a group on
            ``clk`` with tree branches of their own
43  1e06443 89 groups, reach 212 um, one spare flop a group hung on the
            nearest leaf of ``clk``'s ungated tree after the tree was built
            (work tree)
44  e2a0b43 93 groups, reach 212 um, two spare flops a group behind each
            region's spare clock gate, held closed
45  830b0b4 record run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
            checkout with an empty build folder
46  2a5d71d release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
            checkout of the release commit with an empty build folder
=== ======= ===================================================================

The fold
--------

The patch of release 1.2 applied to release 1.3's sources gives the fold's
``rtl/`` and ``model/`` exactly, and the patched generator gives the locked
cases, so ``signoff lock`` passes again. Run 41 synthesizes 58,189 cells,
the ECO's synthesis count, with 9,405 flops as scan twins and 1.06 mm² of
cell area. Laid out by release 1.3's flow it reaches the final stage with
every flow slack positive and reads at sign-off +0.380 ns of setup, +0.148
ns of hold and 23.75 mW at the workload. That is the reference for what the
spares cost.

Spare flops and power
---------------------

Run 42 put two spare flops in each of 55 groups on ``clk``. Each group stood
alone, so the tree builder gave each pair a branch of its own: 120 more
clock buffers than run 41 and 22.6 mm more clock wire. Sign-off failed the
power goal::

    FAIL  goals        1 of 3 items passed
            fail power_mw: 25.463 (at most 25)

The spare flops took 0.556 mW of that (5.1 uW each, all in their clock
pins) and the clock network 0.98 mW more than in run 41. The review found
the same (:doc:`../doc/design_review`, F1), and also that the reach rested on
the fastest arc of the feeding gate (F2).

A spare flop with its clock tied low, or behind a clock gate whose enable is
a constant, is unclocked to the timer: on the floorplan of run 42, with the
clocks moved to a tie net, ``check_setup`` reported "There are 110
unclocked register/latch pins", with a ``set_case_analysis 0`` on the pins
as well, and with a gate held closed by a tie cell in between. Sign-off's
``constrained`` check fails on that.

Run 43 left the spare flops out of the tree build and hung each on the
nearest leaf of ``clk``'s ungated tree afterwards. That tree has 200 nets
with 726 pins, so the stubs were 155 um long on average and 528 um at the
most. Power fell to 24.65 mW, but the clock edges at the far spares broke
the slew limit::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 170.92 ps (at most 150), spare_85_sdfrbpq_1_0/CLK; 15 of 9494 pins over

Run 44 hangs each region's spare flops on a spare clock gate whose enable
comes from a spare flop held in reset. The timer cannot see through a flop,
so it times a gated clock, the tree builder balances the spare flops like
any gated branch, and in the simulation behind sign-off's power the gate
never opens. The 131 buffers of the spare trees drew 0.04 uW in all, the
four gates and their hold flops 27 uW. Run 44's first sign-off stopped in
the netlist reader, because the hold flop and its enable net had the same
name (``spare_east_enable``); the flops were renamed ``spare_REGION_hold``
and sign-off then passed every check that it ran, with 24.10 mW at the
workload.

=========================== ======== ======== ======== ======== ========
Figure                      Run 41   Run 42   Run 43   Run 44   Run 45
=========================== ======== ======== ======== ======== ========
Groups                      0        55       89       93       93
Spare flops                 0        110      89       186      186
Power at the workload (mW)  23.75    25.46    24.65    24.10    24.10
Clock network (mW)          4.88     5.86     5.17     5.22     5.22
Setup, func slow (ns)       +0.380   +0.441   +0.493   +0.331   +0.331
Hold, fast (ns)             +0.148   +0.147   +0.142   +0.144   +0.144
Clock slew at the pins (ps) n/a      77.6     170.9    74.6     74.6
Sign-off                    passed   power    clock    passed   PASS
                            (groups  goal     slew
                            run)
=========================== ======== ======== ======== ======== ========

Record and release runs
-----------------------

Run 45 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 830b0b4 with an empty build folder. It built run 44's layout (the
final DEF's SHA-256 begins 529f4937), and took 46 minutes. Sign-off and every
project check passed, and ``make signoff`` exited 0::

    PASS  drc          3 of 3 items passed, 2284 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tethys_demux: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    scan-shift: PASS, 8 chains, 5896 shift cycles
    reset-xcheck: PASS
    clock-report: PASS
    power-ratio: PASS, idle 12.4% (bar 15%), two_rx 57.8% (bar 60%)
    floorplan check: all passed
    views-readback slow: PASS
    views-readback shift fast: PASS

``runs/signoff.csv`` is recorded from it. The checkout had no lock beside
it, so ``lock`` had nothing to compare there; ``signoff lock`` passes in the
repository's own folder.

Run 46 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
the release commit 2a5d71d with an empty build folder, 19 minutes. It built
the same DEF (SHA-256 529f4937...), gave every figure of run 45 again, and
``make signoff`` exited 0. Release runs leave out the kit's extra DRC rules,
which run 45 had passed::

    PASS  drc          3 of 3 items passed, 622 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tethys_demux: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    power-ratio: PASS, idle 12.4% (bar 15%), two_rx 57.8% (bar 60%)
    views above sign-off: at most +0.022 ns (ring_out_frame hold)

Reach
-----

The first plan's reach of 280 um took the slope of a size-1 NAND2's rising
arc between 180 and 300 fF, 4.3 ps/fF. Its falling arc is 6.8 ps/fF, the
loads of a fix lie below 65 fF, and the size-1 NOR4 spare rose at 18.6
ps/fF, so a fix at 280 um could cost up to 1.43 ns. ``make spare-reach`` now
reads the worse arc of the feeding NAND2 and of every spare output from the
slow Liberty, and gives 212 um for the 0.5 ns budget. The spares now drive
like a size-1 inverter or better, and the weakest, ``sg13g2_a21oi_2``, sets
the reach. The lattice of run 42 also left the bands' middles out of reach,
since its points fell into the strips; from run 43 each region of rows gets
a lattice of its own.

What moved against release 1.3
------------------------------

Release 1.3's figures are those of its release run 40 on release 1.2's ECO
layout, release 2.0's those of run 45.

=============================== ================ ================
Figure                          Release 1.3      Release 2.0
=============================== ================ ================
Cells as routed                 67,156           69,717
Of them spare cells             0                1,872
Cell area (um²)                 1,162,459        1,197,611
Starting utilization            55.6%            56.6% with spares
Setup, func slow (ns)           +0.479           +0.331
Setup, shift slow (ns)          +0.604           +0.655
Output setup, func slow (ns)    +1.459           +1.438
Hold, fast (ns)                 +0.147           +0.144
Output hold, fast (ns)          +0.232           +0.252
Recovery, func slow (ns)        +4.047           +4.986
Removal, func fast (ns)         +0.368           +0.343
Power at the workload (mW)      23.91            24.10
Clock network (mW)              4.97             5.22
Idle, two receivers             11.7%, 57.4%     12.4%, 57.8%
Clock buffers                   2,778            2,955
Clock skew, sign-off (ns)       0.198            0.192
Clock latency, sign-off (ns)    1.890            1.993
Global route overflow (tracks)  0                39
Signal wire (m)                 4.56             4.51
=============================== ================ ================

The worst setup path moved from the filter bank's output into the FFT
(``u_polyphase.b_rx[1]`` to ``u_fft.g_i[17]``) to the canceller's weights
and its high products (``u_canceller.weight_b_q[6]`` to
``u_canceller.high_i[25]``). Run 41, with the same RTL and no spares, had its
worst path in the same place at +0.380 ns, so most of the loss against
release 1.3 comes with the new placement of the folded RTL and about 0.05
ns with the spares. The global route of release 2.0
counts its whole overflow after repair (39 tracks over the reduced
capacity, none short), where release 1.3's row counted only the ECO's
incremental route; release 1.1's full route left 42. The spare trees add
131 clock buffers and the four spare clock gates, and the rest of the tree
is as large as before.

The spares and the sign-off checks
----------------------------------

Sign-off saw the spares in every check that reads the layout or its
netlist. None needed an entry in ``signoff/tethys_demux.toml``.

=============== ================================================================
Check           What it made of the spares
=============== ================================================================
structure       no finding: no constant output or unread input is reported for
                gates whose outputs drive nothing
constrained     every spare flop is clocked through its region's gate, so no
                register is unclocked (runs 42 and 44); runs with the clocks
                tied were not signed off
clocks          the spare flops and gates are among the clock pins of the trees,
                within the slew limit (run 43 was not)
power           0.028 mW in the 1,872 spare cells, 0.37 uW of it
                leakage; the spare trees draw leakage alone
electrical      every tie cell drives eight inputs, the Liberty's fanout limit
equiv, rtl      the placed and routed netlists with the spares prove equal to the
                RTL, the spares' outputs driving nothing
gatesim         the bench passes on the routed netlist, the spare flops held at 0
placement       the spares are fixed and legal
drc, lvs        no marker of the 862 rules with the extra rules on, and LVS clean over 195,266 instances, the spares and their tie cells among them
=============== ================================================================

The spare cells take 30,611 um², 2.56% of the cell area, and their leakage
at sign-off's power corner is 0.37 uW.

Pins and outline
----------------

``make lef-compare`` held release 2.0's LEF against release 1.3's (written
by ``make views`` on a clean checkout of e8194b0, run 40): the outline
(2400.96 by 1500.66 um), the 137 pins, their directions, uses, layers and
shapes are the same. The antenna figures of 95 pins changed with the routes
inside the block, and the obstructions are 15,055 rectangles against 14,470.
``make lef-compare-fails`` shows the comparison failing on a copy with
``m_axis_tvalid`` moved by one track.

Not checked
-----------

No metal-only change was made with the spares, so the reach and the spare
clock gates' opening rest on the derivation and on timing, not on a trial
fix. The spare flops are not in the scan chains, and the chains' patterns
were not regenerated. Glitch power is not in sign-off's figure.
