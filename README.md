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

![Placed cells by unit, SRAMs, spare cells and pins of main's layout](doc/layout.png)

The picture shows main's layout (runs 65 to 67, laid out at 140 MHz) by
unit, the six SRAMs in three strips, the spare cells in black, and the pins
as black marks: samples on the west edge, the stream on the east edge,
clocks, resets and ring on the north edge west of the SRAMs, and the scan
pins on the south edge (`make picture`).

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

Release 2.1.1 has two RTL defects that lose data with legal input, and
main mends both in its RTL (afda242):

* A ring reset that acts while the core performs a read loses the read's
  result: the ring node's request and its copy of the acknowledge were
  cleared by the ring reset, so the read buffer kept the result of the read
  before. A frame whose end the node sees at the edge at which the ring
  reset acts could also raise a request too short for the core to see. Only
  `rst_n` clears them now, and a frame whose end the node sees at the
  first two `ring_clk` edges after `ring_rst_n` falls, or earlier, is
  performed once, with a read's result returned by the next read.
* At full load a consumer that takes a word every four cycles on average,
  but in bursts, loses chirps: with ready high eight cycles in every 32 the
  streamer freed a bank too late for the next-but-one chirp. The
  streamer's FIFO holds eight words instead of five, and the specification
  now promises that a consumer lagging at most six words behind one word
  every four cycles loses no chirp.

The testbench's ring_reset and back_to_back runs fail on release 2.1.1's
RTL and pass on main's ([runs/defect_repairs.rst](runs/defect_repairs.rst)).
The repaired block is laid out once at 140 MHz (run 65), with the flow of
release 3.0's work, and signed off at 140 MHz
(`signoff/tethys_demux_140.toml`) and at the specification's 120 MHz
(`signoff/tethys_demux.toml`):

* Record run 67 (`make signoff SIGNOFF_FLAGS=--record` from a clean
  checkout of bc1efc3 with an empty build folder) gave SIGNOFF PASS for
  `tethys_demux_140` and for `tethys_demux`, 29 checks each, and every
  project check passed: the scan shift through all eight chains, the
  four-state reset check, the clock report, the power ratios (idle 12.0%,
  two receivers 57.2%), the floorplan check, the views' read-back (at most
  19 ps above sign-off) and `make lef-compare` against release 2.0's LEF.
  `make signoff` exited 0.
* At 140 MHz: setup +0.147 ns (func) and +1.022 ns (shift), hold
  +0.128 ns, 27.954 mW against 29.1 mW. At 120 MHz: setup +0.832 ns,
  24.864 mW against the 25.0 mW goal. DRC with the kit's extra rules found
  no marker, LVS is clean, and mutants stay at 26 of 30 and 20 of 20.
* Sign-off's crossings check takes every flop that `rst_n` clears for a
  synchronizer stage, so the ring's request flop is listed as a crossing of
  its own, with the reason that its input is 0 whenever `rst_n` rises.
  Sign-off takes that reason without verifying it.
* `runs/signoff.csv` holds run 67's figures for both grades. Commit 4497769
  later removed two case folders that no bench run reads.

Main also holds the work of release 3.0, a 140 MHz grade of the same block
(35 Msps complex per receiver): release 2.1's register folded into the
sources, the SRAMs on a clock branch of their own, and the RTL changes that
140 MHz asked for ([runs/grade_140.rst](runs/grade_140.rst)). Release 3.0
is not released. Its release run and the README's table for both grades
are still to be made.

These items are open on main:

* Power at 120 MHz is 0.136 mW under the 25.0 mW goal in runs 65 and 67, while
  layouts of the same function varied by up to 0.64 mW with the number of
  buffers that the tree builder puts ahead of the clock gates (runs 62 to
  64). No run has brought that number under control.
* The testbench holds the block to tighter windows than the interface
  promises in two places: it requires a frame to be taken three `clk` plus
  three `ring_clk` cycles after `rst_n` rises, where the interface promises
  four plus four, and every frame 17 bytes apart during profile writes,
  where it promises 23 bytes after a profile access.
* Mutant 28 of the draw (`u_polyphase.index_phase[2]` stuck at 1) survives,
  with three lost-reset mutants, 26 of 30 against the bar of 26. It only
  starts a transform early, which no streamed word shows, and no run of the
  testbench catches it yet.
* The synchronizers' resolution time at 140 MHz was not computed, and the
  spare reach of 212 um assumes 0.5 ns of slack, which the tightest paths at
  140 MHz lack (design review I8 and I10).
* Sign-off's rtl check decides 470 of its 31,215 compare points, the
  canceller's outputs, by 20,000 random cycles (run 67). The flow's own proofs of the
  placed and clock-plan netlists are complete (EQUIVALENT).
* Only the coupling flag is held to the visibility bound without slack.
* The FFT's clamp code repeats about 17 lines between its even and odd bins.
* The typical corner is not read back through the views.

Release 2.1.1's other open items are settled by main's layout in run 67:
the worst hold slack is +0.128 ns (fast corner), against +0.092 ns on
`s_swap`'s scan input in release 2.1.1, the west strip has its spare groups
in full within 400 um of the input, with four mux2 each (`make
check-floorplan`), and the ECO's equivalence reference, whose unit proof
rested on a rule of synthesis, is no longer used, since sign-off's equiv
proves the routed netlist against the folded RTL's own synthesis.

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
| 2.1.1 | 756a495 | record run 52 from commit ef151bc, release run 53 from 756a495 | `make signoff` from a clean checkout of 756a495, as run 53 was, which builds release 2.0 and then the ECO; `make eco-signoff` for the ECO's half alone. The ECO's patch and scripts stay in `eco/` and `tools/eco_cones.tcl`, outside main's build and CI, and run at 756a495 |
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
