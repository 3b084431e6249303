# Tethys-DEMUX

Tethys-DEMUX is the receive band demultiplexer of a 77 GHz corner radar. It
takes the interleaved 12-bit samples of four receivers at 120 MHz, splits each
receiver into eight bands with a polyphase filter bank and an 8-point FFT,
keeps the four transmitter bands, cancels their neighbours' leakage, removes
each band's residual offset and chirp phase, subtracts a stored coupling
profile and streams 128-sample records of the sixteen virtual channels on a
64-bit AXI4-Stream. It is one flat IHP SG13G2 macro, `tethys_demux`, of
2400.96 by 1500.66 um with six 512x64 SRAMs, configured over an 8-bit
register ring.

![Placed cells by unit, SRAMs, spare cells and pins of release 2.1](doc/layout.png)

The picture shows the placed cells of release 2.1 by unit, the six SRAMs in
three strips, the 93 groups of spare cells in black with the 111 spares that
release 2.1's change took in red, and the pins as black marks: samples on
the west edge, the stream on the east edge, clocks, resets and ring on the
north edge west of the SRAMs, and the scan pins on the south edge (`make
eco-picture` at release 2.1.1's commit).

## Targets and results

Release 2.1.1 is release 2.0's signed-off layout with the IQ_SWAP register
added as a metal-only change on its spare cells (release 2.1), signed off:
sign-off's equiv now proves the change against a reference that keeps
release 2.0's synthesis of the units that the change leaves alone. The
figures are those of release 2.1.1's release run 53: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of the release commit 756a495
with an empty build folder. It rebuilt release 2.0's layout and the
change's layout byte for byte, as releases 2.0 and 2.1 had them, and gave
SIGNOFF PASS on both (30 and 31 checks, the lock and the record included), with every
project check passing and `make signoff` exiting 0. The record run 52 gave
the same, with the lock not compared ([runs/eco_iq_swap.rst](runs/eco_iq_swap.rst)). The `eco-*` targets in the table are release 2.1.1's, at its commit.

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns), slow corner 1.08 V 125 C | setup slack +0.331 ns (func), +0.645 ns (shift) | sign-off, run 53 |
| Hold | at the slow and fast corners | +0.092 ns worst (fast) | sign-off, run 53 |
| Ring clock | 25 MHz, asynchronous | met, crossings listed and checked | sign-off, run 53 |
| Port budgets | 3.3, 4.2, 5.4 and 18 ns; 40% in shift | met in both modes | sign-off, run 53 |
| Port registers from their clock's mean | within 300 ps | 85 ps (slow), 45 ps (typical) | sign-off, run 53 |
| Clock skew at the registers | about 0.2 ns after routing | 0.202 ns (slow), 0.103 ns (fast) | `make clock-report`, run 53 |
| Outline and pins | 1.6 wide by 1 high, frozen at 3,603,025 um²; release 2.0's pins | 2400.96 by 1500.66 um; the LEF's outline and 137 pins equal release 2.0's | sign-off and `make eco-lef-compare`, run 53 |
| Metal-only change | no cell added, removed, moved or resized; release 2.0's base layers | 0, 0, 0, 0; base layers, pins, pin order and outline kept; 277 nets rerouted; 111 spares taken, 1,284 left beside the tie cells | sign-off `frozen` and `goals`, run 53 |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off, run 53 |
| Static IR drop | within 3% per rail | 0.10% (VDD), 0.07% (VSS) | sign-off, run 53 |
| Power at the workload | at most 25.0 mW, release 1.1's target | 24.23 mW (clock network 5.24 mW, spare cells 0.10 mW) | sign-off, run 53 |
| Idle power | at most 15% of full load | 12.5% | `make power-ratio`, run 53 |
| Two receivers | at most 60% of full load | 57.9% | `make power-ratio`, run 53 |
| Throughput | at most 4 input cycles per word | 4.0 | sign-off bench, run 53 |
| Chirp latency | last band sample within 60 cycles | met (RTL assertion in every run) | sign-off bench, run 53 |
| I/Q swap | each receiver alone and all four, writes in mid-chirp and at the strobe, each reset alone, reads after each reset, ID 0x54440003 | the patched bench passes on the RTL and on the routed netlist; fourteen faults of the swap fail it | sign-off bench and gatesim, run 53; tests/README.rst in the patch |
| Saturation flags | each stage of each receiver alone, every FFT site that can clamp alone, clears, resets, the visibility bound | the patched bench passes on the RTL and on the routed netlist, with a swapped front-end clamp added | sign-off bench and gatesim, run 53 |
| Mutants and coverage | at least 85% of 30, 70% of 20 in control; 90% of lines and branches | 27 of 30 (90%), 20 of 20; lines 99.90%, branches 99.65% | sign-off, run 53 |
| Equivalence | the routed netlist proved equal to the synthesized one | every point decided, against the patched RTL's synthesis with release 2.0's units kept; the reference proven unit by unit against the RTL | sign-off `equiv`, `make eco-equivalence`, run 53 |
| Size | about 32,000 cells planned; synthesized at most 1.5 times the 64,000 of the limits | 58,359 in the reference synthesized from the patched RTL; 69,717 placed and routed, as in release 2.0 | sign-off, run 53 |
| DRC and LVS | no marker | 0 markers, LVS clean; with the kit's extra rules 0 markers in run 52 | sign-off, run 53 |
| Scan | full scan, eight chains | eight chains shift end to end, with the nine new flops in chains of 1,330 and 1,331 | `make scan-shift`, run 53 |
| Spare cells | reach of every kind from every row, derived in the floorplan document; the change within the reach | every row point within 212 um of every kind; every spare taken within 212 um of its cone (at most 209.9 um) | `make eco-check-floorplan`, `build/eco/spares.tsv`, run 53 |
| Hand-off views | GDS, LEF, SPEF per corner, Liberty and port budgets per mode and corner, netlist, SDC per mode | all built; every port through the views within 4 ps of flat timing, flat timing within 24 ps of sign-off, no port more than 22 ps above sign-off | `make views-readback`, run 53 |

## Status

Release 2.1.1 (commit 756a495) is the signed-off release, and the targets
table above gives its figures. It is release 2.0's layout with the
IQ_SWAP register (0x0009, STATUS bits 11:8, ID 0x54440003) added as a
metal-only change on release 2.0's spare cells.

Main holds release 3.0, a 140 MHz grade of the same block (35 Msps complex
per receiver), laid out once at 140 MHz and signed off at 140 MHz
(`signoff/tethys_demux_140.toml`) and at the specification's 120 MHz
(`signoff/tethys_demux.toml`). Release 2.1's register is folded into the
sources, the testbench equals the locked one, and the ECO's patch, scripts
and targets left main with the fold. The RTL is frozen at e05ced5
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Release 3.0 is not released
yet:

* Record run 61 (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout
  of 1a24449) gave SIGNOFF PASS for `tethys_demux_140` with 29 checks: setup
  +0.128 ns, hold +0.149 ns, 27.948 mW against 29.1 mW, DRC and LVS clean.
  Every project check passed except `make views-readback`, whose models read
  the clock's ports up to 48 ps off flat timing.
* Its 120 MHz half was run with `--only` every group but DRC, LVS and
  antenna, to fit the session, and its 26 groups passed: setup +0.845 ns,
  hold +0.149 ns, and 24.867 mW against the 25.0 mW goal, 0.13 mW to spare
  ([runs/grade_140.rst](runs/grade_140.rst)). A whole sign-off at 120 MHz
  is still to be made.
* Run 62 (commit 8849809, main's layout) mends the read-back's cause: views
  and flat timing now agree within 3 ps. One port, `m_axis_tdata[26]`'s hold at
  the slow corner, still reads 27 ps above sign-off against the 25 ps allowed.
  Sign-off at 140 MHz by groups read +0.138 ns setup, +0.148 ns hold and
  27.808 mW. Its record and release runs are still to be made.
* `runs/signoff.csv` holds record run 61's figures for both grades.

These items are open on main:

* The views' read-back against sign-off on `m_axis_tdata[26]`'s hold at the
  slow corner (run 62, above).
* Mutant 28 of the draw (`u_polyphase.index_phase[2]` stuck at 1) survives,
  with three lost-reset mutants, 26 of 30 against the bar of 26. It only starts
  a transform early, which no streamed word shows, and the locked testbench
  has no case that can tell.
* The synchronizers' resolution time at 140 MHz was not computed, and the
  spare reach of 212 um assumes 0.5 ns of slack, which the tightest paths at
  140 MHz lack (design review I8 and I10).
* Sign-off's rtl check decides 539 of its 30,606 compare points, the
  canceller's outputs, by 20,000 random cycles. The flow's own proofs of the
  placed and clock-plan netlists are complete (EQUIVALENT).
* Only the coupling flag is held to the visibility bound without slack.
* The FFT's clamp code repeats about 17 lines between its even and odd bins.
* The typical corner is not read back through the views.

Release 2.1.1's other open items are settled by release 3.0's layout, as far
as run 61 shows: the worst hold slack is +0.149 ns (fast corner), against
+0.092 ns on `s_swap`'s scan input in release 2.1.1; the west strip has 27
spare groups, full within 400 um of the input, with four mux2 each; and the
ECO's equivalence reference, whose unit proof rested on a rule of synthesis,
left with the ECO, since sign-off's equiv now proves the routed netlist
against the folded RTL's own synthesis (all 6 items, run 61).

## Releases

Each release is rebuilt with `make signoff` from a clean checkout of its
commit into an empty build folder, as its release run was. The record and
release runs were made from clean checkouts into empty build folders with
`SIGNOFF_FLAGS=--record` and `SIGNOFF_FLAGS=--release`. Release 1.2's
record was made in two halves, by the commands in the table. The notes of
every release, with what it closed and what it left open, are in
[doc/release_notes.rst](doc/release_notes.rst).

| Release | Commit | Record and release runs | How it is rebuilt |
|---|---|---|---|
| 2.1.1 | 756a495 | record run 52 from commit ef151bc, release run 53 from 756a495 | `make signoff` from a clean checkout of 756a495, as run 53 was, which builds release 2.0 and then the ECO; `make eco-signoff` for the ECO's half alone. Main no longer holds the ECO, so release 2.1.1 is rebuilt only from its commit |
| 2.1 | 3a8230e | record run 49 from commit 6797d7b, release run 50 from 3a8230e | `make signoff` from a clean checkout of 3a8230e, as run 50 was; its equiv of the ECO stayed open, and its layouts are release 2.1.1's |
| 2.0 | 2a5d71d | record run 45 from commit 830b0b4, release run 46 from 2a5d71d | `make signoff` from a clean checkout of 2a5d71d, as run 46 was; its layout is also the first half of release 2.1's |
| 1.3 | e8194b0 | record run 39 from commit 01fcf8d, release run 40 from e8194b0 | `make signoff` from a clean checkout of e8194b0, as run 40 was |
| 1.2 | 63df4d4 | record runs 35 (`make signoff-base` on 8f3056c) and 36 (`make eco-signoff` on b50850c), release run 37 from 63df4d4 | `make signoff` from a clean checkout of 63df4d4, as run 37 was, with both configurations in one command |
| 1.1 | 989280e | record run 31 from commit 5d3caa5, release run 32 from 989280e | `make signoff` from a clean checkout of 989280e, as run 32 was |
| 1.0 | aff37e0 | record run 22 from commit 65a8e32, release run 23 from aff37e0 | `make signoff` from a clean checkout of aff37e0, as run 23 was |

Release 1.3's hand-off views, which `make lef-compare` takes as
`LEF_BEFORE`, are written under `build/eco/views/` by a checkout of its
commit.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | model tests, generated-case check and the twelve testbench runs |
| `make ci` | what CI runs: `make test` (the bench at 120 MHz), sign-off's function groups at 140 MHz, the flow through placement at 140 MHz with its checks and equivalence, the spare check's proof, and the early sign-off at 140 MHz |
| `make synth`, `make place`, `make final` | synthesis, the layout through timing repair, and the final layout with its timing and clock reports |
| `make views` | the hand-off views with their port budgets, and `make views-readback` to read them back |
| `make signoff` | the flow at 140 MHz to GDS and views, the proofs of the netlists, sign-off at 140 MHz with the project's own checks and `make lef-compare`, then sign-off of the same layout at 120 MHz; `SIGNOFF_FLAGS=--record` or `--release` for those runs |
| `make check-floorplan`, `make spare-reach` | the floorplan, scan and spare targets on the placed layout, and the spares' reach from the Liberty |
| `make lef-compare` | the LEF's outline and pins against release 2.0's, whose views it builds from an archive of commit 2a5d71d (`LEF_BEFORE=...` names another LEF) |
| `make views-paths` | the worst stream output and `scan_out[0]` through the views, in flat timing and in sign-off's timer, for the record |
| `make views-readback-fails`, `make views-readback-shift-fails`, `make views-readback-signoff-fails`, `make visibility-fails`, `make check-floorplan-fails`, `make check-spares-fails`, `make lef-compare-fails` | the project checks' own proofs, each on a bad input that must fail |
| `make picture` | the README's picture of the placed units and spare cells, and the clock routes of `runs/` |
| `make power-breakdown` | sign-off's power at the workload by class and unit, from the folder of a whole sign-off run |

CI calls `.ci/run`, which installs what it needs and runs `make ci`.

The project needs the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), the
OpenROAD flow's platform files (`$FLOW_HOME/platforms/ihp-sg13g2`), Verilator,
Python 3 with NumPy, KLayout, ImageMagick for the pictures, and the installed
`signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools, their versions and the steps each one runs
are listed in [tools/README.rst](tools/README.rst).

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the block's specification, bit-exact |
| [doc/interface.rst](doc/interface.rst) | ports, registers, ring frames, resets |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, strips, pins, grid, scan and clock structure |
| [doc/integration.rst](doc/integration.rst) | hand-off views and what the SoC top needs |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/release_notes.rst](doc/release_notes.rst) | the notes of each release, newest first |
| [runs/runs.rst](runs/runs.rst) | the table of layout and sign-off runs |
| [model/README.rst](model/README.rst) | the reference model |
| [tests/README.rst](tests/README.rst) | the testbench and its runs |
