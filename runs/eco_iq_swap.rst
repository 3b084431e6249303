Release 2.1: the I/Q swap as a metal-only ECO (runs 47 to 53)
==============================================================

Release 2.1 adds IQ_SWAP (:doc:`../doc/interface`) to release 2.0's routed
database using only the spare cells that release 2.0 placed, with no cell
added, moved, resized or removed. The sources of release 2.0 stay as they
are, and ``make`` still builds its layout. The change is one patch,
``eco/iq_swap.patch``, which ``make`` applies to a copy of the sources under
``build/eco/src``.

=== ======= ===================================================================
Run Commit  Layout
=== ======= ===================================================================
47  4d90394 first ECO layout, sign-off by groups
48  e408c83 scan stitching, fanout and routed-driver pull after the review
            and run 47; sign-off's equiv alone, twice
49  6797d7b record run, ``make signoff SIGNOFF_FLAGS=--record`` from a clean
            checkout with an empty build folder
50  3a8230e release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
            checkout of the release commit with an empty build folder
51  ef151bc release 2.1.1's reference on run 50's layouts: sign-off's equiv,
            the project's proofs (no new layout)
52  ef151bc release 2.1.1's record run, ``make signoff
            SIGNOFF_FLAGS=--record`` from a clean checkout with an empty build
            folder
53  756a495 release 2.1.1's release run, ``make signoff
            SIGNOFF_FLAGS=--release`` from a clean checkout of the release
            commit with an empty build folder
=== ======= ===================================================================

Where the swap sits
-------------------

The natural place is the input stage register, ``s_i <= swap ? port_q :
port_i``. Its cone spans the port registers and the stage registers at the
west edge, x 94 to 206 um, and only four spare groups lie within the
212 um reach of that box (08, 10, 12, 89). They offer about 18 two-input
multiplexers against the 27 that the swap and its select need (review G6).
The swap therefore sits at the history's input. The input stage registers the
swap in force for the sample's receiver (``s_swap``), in the same cycle that
judges its enable, and the history takes ``s_swap ? s_q : s_i`` for its
entries and for tap 0. The muxes then lie between the stage registers and
the history's loads, x 128 to 452 um, where seven groups are in reach.

How the ECO is made
-------------------

``eco/cones.py`` compares the patched netlist with release 2.0's routed one
on random patterns, once as they are and once with the nine new registers
held at their reset value. In the second world the patched design equals
release 2.0 but for the identifier, so a changed net whose value there
equals a routed net is that net departing. The earliest departures are the
24 stage-register outputs ``s_i`` and ``s_q``, whose 48 history loads (an
inverter and a tap-0 flop each) move to the muxes. Everything behind them
follows without a copied gate, which a simulation of the edited netlist
confirms for all 2,131 registers that depend on a new one: the 1,536
history entries keep their inputs, and only the 8 changed bits of
``read_change`` and the new registers get copied cones. Registers whose
input depends on a new register are compared over every pattern of their
support where it has at most 20 inputs, since the identifier bit departs
only at address 0 (review G5).

The 97 copied gates are written as one module and synthesized to the nine
kinds that a spare group holds (``tools/eco_cones.tcl``), which gives 76
cells. ``eco/spares.py`` then gives each cell and each new register the free
spare of its kind with the least wire to its pins, within the reach of the
box of its fan-in and fan-out, routed drivers weighing three times a new
cell, since a new load on a routed net slows the paths that it already
carries. A mux2 that is not the nearest way is built in one group from an
a21o or an a21oi with a nor2 and an inverter. Nets longer than twice the
reach get spare buffers on the way, and a net that would drive more than 8
pins gets a spare buffer for part of its loads.

``eco/edit.tcl`` takes each used input off its tie net and wires the
spares, moves each spare flop's clock from its region's spare clock tree to
the nearest leaf of its register's clock with room, and stitches the spare
flops into the shortest core chains away from synchronizer links. The
spare clock gates stay shut. ``eco/route.tcl`` routes the changed nets in
detail with antenna bridges, and the fill stays where it was.

Spares taken
------------

From run 48's layout, which the record run 49 gave byte for byte (DEF
SHA-256 218ce0fe...). Distances are from each spare to the box of its
cone's pins, at most 209.9 um and 21.7 um on average. ``build/eco/spares.tsv`` lists every spare with the cell
that it serves.

========= ===== ==== ===================================================
Kind      Taken Left Where
========= ===== ==== ===================================================
mux2_1    18    168  all 14 of the west groups 08, 09, 10, 12, 13, 89 and
                     90, and 4 in the north band
a21o_1    19    74   built muxes in the west, hold muxes and read terms
                     in the north band
a21oi_2   7     86   built muxes in the west
nor2_2    22    164  built muxes, decodes
inv_1     22    164  built muxes, polarity
nand2_2   5     181  decodes in the north band
buf_4     9     84   repeaters on the select and long nets, fanout
and4_1    0     93
or4_1     0     93
sdfrbpq_1 9     177  iq_swap (58, 68), active_swaps (57, 67), s_swap (10)
========= ===== ==== ===================================================

111 spare cells in 23 groups were taken. The west groups 08, 10, 12 and 89
gave every mux-capable cell they had (2 mux2, the a21o, the a21oi, both
nor2 and both inverters), and 30 of the 48 muxes are built forms (12 from
a21o, 18 from a21oi).

Clocks and scan
---------------

``s_swap`` loads with ``s_i`` on the input stage's gated clock. Three of
that gate's four leaves near the stage registers were full, so group 10's
flop joined leaf 3, about 211 um from its buffer (review G3). iq_swap and
active_swaps are enable registers on ``clk``, as rx_enable and
active_enables are. Their flops joined north-band leaves whose buffers
stand 64 to 215 um away, with a spare mux or a21o for the hold. Opening the
north band's spare clock gate instead would clock its 60 spare flops and 45
tree buffers every cycle,
0.55 to 0.93 mW by the review's estimate, against about 0.08 mW for nine
flops on leaves (G4). The nine flops went into chains 0 to 6, which now hold
1,330 or 1,331 flops each, and the scan shift simulation passes through
every chain.

Rounds
------

Run 47, the first layout, passed sign-off's placement, structure, antenna,
crossings, slack, frozen, constrained, clocks, power and routing checks,
which ended within five minutes, and failed electrical on two fanouts (its
later checks were stopped once run 48's layout was written into the same
folder): the select buffer of ``s_swap`` drove 12 pins and
``u_chirp_ctrl.strobe`` 9, both against a limit of 8. The flow's slack on
the ring read path to ``u_regs.ring_rdata[3]`` had fallen from +0.625 to
+0.195 ns in shift mode: a new a21o in group 48, 375 um from the decode gate
``u_regs._2631_`` that it loads, took that net from 0.040 to 0.089 pF and
its gate from 0.49 to 0.96 ns. The review also found the first scan plan
unbalanced and too near the synchronizers (G1). Run 48 has the fanout
buffers, the routed drivers' pull and the new stitching. The read path is
back to +0.614 ns and setup at the slow corner to +0.251 ns (release 2.0
+0.251 and +0.625 in the flow's own reports).

========================= =========== =========== =========== ===========
Figure                    Release 2.0 Run 47      Run 48      Run 49
========================= =========== =========== =========== ===========
Spare cells taken         n/a         112         111         111
Nets routed again         n/a         272         275         275
func slow setup           +0.251      +0.194      +0.251      +0.251
shift slow setup          +0.625      +0.194      +0.614      +0.614
func fast setup           +1.858      +1.858      +1.858      +1.858
hold, worst of all        +0.141      +0.089      +0.094      +0.094
Router DRC, antennas      0, 0        0, 0        0, 0        0, 0
Scan shift simulation     pass        n/a         pass        pass
func slow setup (s)       +0.331      n/a         n/a         +0.331
shift slow setup (s)      +0.655      n/a         n/a         +0.645
hold (s)                  +0.144      n/a         n/a         +0.092
Workload power (s)        24.10 mW    n/a         n/a         24.23 mW
Clock slew, typical (s)   75 ps       n/a         n/a         104 ps
Port registers (s)        57 ps       n/a         n/a         85 ps
cells added, removed,     n/a         n/a         0, 0, 0, 0  0, 0, 0, 0
moved, resized (s)
nets_rerouted (s)         n/a         n/a         n/a         277
========================= =========== =========== =========== ===========

Slacks are the flow's reports on the extracted routes in ns, and (s) marks
sign-off's. Release 2.0's column is its record run 45. Run 48's cell counts
come from sign-off's frozen check in a run of that layout by groups. The
worst hold is on the scan input of group 10's flop, whose clock arrives late
from its 211 um leaf stub. The worst clock slew, 104 ps at the typical corner
against a limit of 150 ps, is at the clock pin of ``spare_67_sdfrbpq_1_1``
(active_swaps) at the end of its leaf stub, and the port register furthest
from its clock's mean, 85 ps against 300 ps, is ``u_chirp_ctrl.strobe``,
whose leaf the active_swaps flops joined. Sign-off counts 277 nets rerouted
against the 275 whose wires the edit destroyed: the other two are nets that
the router moved aside.

The workload power rose by 0.13 mW. The 111 spare cells now draw 0.10 mW,
0.04 mW of it in the nine flops, which had drawn nothing behind their shut
clock gates, and the clock network 0.02 mW more. Idle power is 12.5% and two
receivers 57.9% of full load (``make power-ratio``).

Equivalence
-----------

Sign-off's equiv pairs registers by name, and the spare flops keep theirs,
so its synthesized netlist names the nine new registers after their spares
(``eco/name_registers.py``).

Release 2.1 (runs 48 to 50) gave equiv a fresh synthesis of the whole
patched RTL. Equiv then decided every register but 45 products of the
polyphase bank (``u_polyphase.pair_i`` and ``pair_q``): the polyphase RTL is
unchanged, but the resynthesis builds its multipliers differently from
release 2.0's synthesis, whose cells the ECO layout keeps. Run 48 tried
patience 3 (1,584 s, 45 undecided) and 12 (1,671 s, the same 45), the record
run 49 left 50 undecided after 2,014 s and the release run 50 45 after 1,918
s, and the project's netlist proof of the same pair left the same 45
undecided after 600 s. These were one approach tried three times, and the
command did what it documents: an undecided point fails equiv. A row in
``signoff/pending`` called it a limit of the command, and ``make
eco-unchanged-cones`` stood in. Review finding H1 (:doc:`../doc/design_review`)
showed the row's reason to be untrue.

Release 2.1.1 gives equiv the reference that an ECO's revised netlist is:
the patched RTL synthesized so that what the patch leaves alone keeps the
structure of the implementation (``eco/reference.py``, ``make
eco-reference``). Synthesis writes each kept unit as a module
(``tethys_demux_units.v``) beside the flat netlist, for release 2.0 and for
the patched copy alike, and ``eco/reference.py`` takes each unit instance
from release 2.0 when the top instantiates it with the same parameters in
both source folders and its module's text, with every module below it, is
byte for byte the same:

============================ ============================= ===================
Unit                         Instances                     Netlist taken
============================ ============================= ===================
tethys_polyphase, fft,       u_polyphase, u_fft,           release 2.0's
canceller, rotator,          u_canceller, u_rotator,       synthesis
coupling, record_writer,     u_coupling, u_record_writer,
streamer, ring, sram         u_streamer, u_ring, the six
                             SRAM wrappers (14)
tethys_demux (top), input,   top, u_input, u_history,      the patched copy's
history, chirp_ctrl, regs    u_chirp_ctrl, u_regs          synthesis
============================ ============================= ===================

Synthesis keeps each unit as a module but lets constants, shared buffers
and inverters and equal bits pass its borders, so release 2.0's modules do
not fit the patched top's ports as they stand: they have made-up ports
(``_portN_``) and lack output bits that another bit equals (the coupling
and record writer's repeated write words, the streamer's ``st_bank``), and
the patched synthesis drew some of these borders otherwise. Each port bit of
a release 2.0 module is therefore bound to the RTL signal that release
2.0's top gave it: 38 made-up inputs to ties (20) or to copies and
inversions of a signal at the unit's inputs (18), and 6 output bits that the
patched top reads to the equal bits that release 2.0's module has; the rest
by their own names (``build/eco/reference/units.tsv``). Six cells are added
for it (two ties and four inverters). Every cell of the reference is then
held to the same-named cell of the flat netlist that its unit came from
(the same kind, the same nets inside the unit, none missing), and the build
stops if a unit that the patch changes would be taken from release 2.0.
``make eco-reference-fails`` (in CI) shows both checks failing, the first
with the input stage forced to come from release 2.0, the second with the
patched copy's flat netlist given as release 2.0's (56,456 cells differ).
The reference holds 58,365 cells, which sign-off counts as 58,359
synthesized.

With that reference, sign-off's equiv of the routed ECO netlist decides
every point: 6 of 6 items in 25 to 30 s on run 50's layout (run 51), against
45 to 50 undecided after 1,584 to 2,014 s before. The pending row and ``make
eco-unchanged-cones`` left.

The project's proof of the reference against the patched RTL runs unit by
unit over the kept hierarchy (``make eco-equivalence``): the patched copy's
synthesis, whose modules are the reference's top and changed units, is
proven equal to the patched RTL, and release 2.0's synthesis, whose modules
are the other nine units, equal to release 2.0's RTL (``make
equivalence``), which those units share byte for byte. Both ended
EQUIVALENT, in 30 s each. What the proof rests on, the cell-for-cell
identity above and the rule by which synthesis lets only constants, buffers
and equal bits cross a kept unit's border, is set out in
``tools/README.rst``, with the proofs that did not decide: the flat
reference against the patched RTL left 55 points undecided after 1,800 s
with both syntheses' stages as hints and 161 with release 2.0's alone, and
release 2.0's polyphase module alone left 188 after 900 s.

The record and release runs
---------------------------

Run 49 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 6797d7b with an empty build folder, and took 111 minutes, most of
them in the two DRC runs with the kit's extra rules. Release 2.0's half
rebuilt runs 45 and 46's DEF byte for byte (SHA-256 529f4937...), gave
SIGNOFF PASS with 28 checks and passed every project check. The ECO's half
gave run 48's layout and:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 2014 s
           error registers: 50 of 9414 registers' next states are undecided:
           u_polyphase.pair_i[10], ... [open: tool: equiv leaves 45 to 50 products ...]
   PASS  drc          3 of 3 items passed, 2868 s
   PASS  frozen       4 of 4 items passed, 442 s
   PASS  goals        6 of 6 items passed, 0 s
           note: cells_resized = 0, with no bound
           note: nets_rerouted = 277, with no bound
   figures: ... synth_cells=58442 ... power_mw=24.234 period_ns=8.333 setup_slack_ns=0.33109 hold_slack_ns=0.091985
   SIGNOFF OPEN tethys_demux-eco (not signed off): 28 passed; open: equiv; not applicable: lock, rebuilt, levels, faults, record

Its own checks passed: the scan shift through all eight chains (5,900 shift
cycles), the four-state reset check, the clock report (skew 0.202 ns slow,
0.103 ns fast, port registers within 84 ps), the power ratios, the views'
read-back (views within 4 ps of flat timing, flat timing within 24 ps of
sign-off, no port more than 22 ps above sign-off), the floorplan check,
``make eco-lef-compare`` (outline and 137 pins the same as release 2.0's,
14,906 obstruction rectangles against 15,055), ``make eco-unchanged-cones``
(all 50 undecided registers keep release 2.0's cones) and its failing copy.
``make signoff`` exited 0, since an open item does not fail the run.
``runs/signoff.csv`` gained the ECO's rows from it.

Run 50 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
the release commit 3a8230e with an empty build folder, and took 61 minutes.
It gave both DEFs of run 49 byte for byte. Release 2.0's half gave SIGNOFF
PASS with 29 checks, the record included. The ECO's half passed 29 checks,
the record among them (19 of 19 figures within 2% of run 49's), and gave
SIGNOFF FAIL on equiv alone, which left 45 registers undecided this time,
because a release run allows no open item:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 1918 s
           error registers: 45 of 9414 registers' next states are undecided: ... [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tethys_demux-eco (not signed off): 29 passed; failed: equiv; not applicable: lock, rebuilt, levels, faults

Every project check passed on both layouts, ``make eco-unchanged-cones``
with all 45 registers, and ``make signoff`` exited non-zero on that verdict
alone.

Release 2.1.1's record and release runs
---------------------------------------

Run 52 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ef151bc with an empty build folder, and took 95 minutes. It rebuilt
release 2.0's DEF (SHA-256 529f4937...) and the ECO's DEF (SHA-256
218ce0fe...) byte for byte, and both halves gave SIGNOFF PASS:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  frozen       4 of 4 items passed, 364 s
   PASS  drc          3 of 3 items passed, 2324 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=58359 ... power_mw=24.234 period_ns=8.333 setup_slack_ns=0.33109 ...
   SIGNOFF PASS tethys_demux-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Release 2.0's half gave ``SIGNOFF PASS tethys_demux: 28 passed``. (The times
are when each check ended within the run.) Both proofs of ``make
eco-equivalence`` ended EQUIVALENT, and every project check passed on both
layouts: the scan shift (8 chains, 5,896 and 5,900 shift cycles), the
four-state reset check, the clock reports, the power ratios (idle 12.4% and
12.5%, two receivers 57.8% and 57.9%), the views' read-back in both modes
and at both corners, the floorplan checks and ``make eco-lef-compare``
(outline and 137 pins the same). ``make signoff`` exited 0. The only
figure of ``runs/signoff.csv`` that moved is the ECO's ``synth_cells``,
58,442 to 58,359, the count of the new reference; the file was written
again from this run only. The hand-off views came out as release 2.1's:
the LEF, netlist and Liberty files byte for byte, the GDS with the same
layout (KLayout's comparison) and other dates in its header.

Run 53 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
the release commit 756a495 with an empty build folder, on a new machine with
the same tool versions (``tools/README.rst``), and took 41 minutes. A first
start of it was cut off with the machine before its ECO half ended, and a
second was stopped by hand because its checkout had no locked copy of the
limits beside it, so that sign-off's ``lock`` check had nothing to compare
(as in record run 52, where it was not applicable); the run that counts was
made from a third clean checkout with the locked copy in place. It rebuilt
both DEFs byte for byte (SHA-256 529f4937... and 218ce0fe...), and both
halves gave SIGNOFF PASS with the lock compared:

.. code-block:: text

   SIGNOFF PASS tethys_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  frozen       4 of 4 items passed, 328 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=58359 ... power_mw=24.234 period_ns=8.333 setup_slack_ns=0.33109 hold_slack_ns=0.091985 ...
   SIGNOFF PASS tethys_demux-eco: 31 passed; not applicable: rebuilt, levels, faults

Both proofs of ``make eco-equivalence`` ended EQUIVALENT, and every project
check passed on both layouts, with the figures of run 52: the scan shift
(5,896 and 5,900 shift cycles), the four-state reset check, the clock
reports (skew 0.103 ns at the fast corner), the power ratios (idle 12.4%
and 12.5%, two receivers 57.8% and 57.9%), the views' read-back in both
modes and at both corners, the floorplan checks and ``make
eco-lef-compare`` (outline and pins the same). ``make signoff`` exited 0.

What failed or went unchecked
-----------------------------

* In release 2.1 sign-off's equiv on the ECO layout stayed open (above),
  so the ECO's verdict was SIGNOFF OPEN, and the release run 50, which
  allows nothing open, failed it. Release 2.1.1's reference closes it.
* The project's proof of release 2.1.1's reference against the patched RTL
  is made unit by unit and rests on synthesis's border rule for kept units,
  which is not proven here; no flat proof of the reference decided
  (``tools/README.rst``).
* The review's estimates of slew and power were read only through
  sign-off's checks and ``make power-ratio``, not on their own.
* The hold slack fell from +0.144 to +0.092 ns at the fast corner, on the
  new scan path into group 10's flop. No repair was needed, and none was
  made.
* The netlist simulation of the new testbench runs only in sign-off's
  gatesim (24 of 24 items passed in run 49).
