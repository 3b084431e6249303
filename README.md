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

![Placed cells by unit, SRAMs, spare cells and pins of release 2.0](doc/layout.png)

The picture shows the placed cells of release 2.0 by unit, the six SRAMs in
three strips, the 93 groups of spare cells in black, and the pins as black
marks: samples on the west edge, the stream on the east edge, clocks,
resets and ring on the north edge west of the SRAMs, and the scan pins on
the south edge (`make picture`).

## Targets and results

The block is signed off. The figures are those of release 2.0's release run
46: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the
release commit 2a5d71d with an empty build folder. It gave SIGNOFF PASS (29
checks, the record included) and passed every project check, so `make
signoff` exited 0, with the final DEF of the record run 45 byte for byte
([runs/spares.rst](runs/spares.rst)).

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns), slow corner 1.08 V 125 C | setup slack +0.331 ns (func), +0.655 ns (shift) | sign-off, run 46 |
| Hold | at the slow and fast corners | +0.144 ns worst (fast) | sign-off, run 46 |
| Ring clock | 25 MHz, asynchronous | met, crossings listed and checked, the flags' read register among them | sign-off, run 46 |
| Port budgets | 3.3, 4.2, 5.4 and 18 ns; 40% in shift | met in both modes | sign-off, run 46 |
| Port registers from their clock's mean | within 300 ps | 56 ps (slow), 32 ps (fast) | `make clock-report`, run 46 |
| Clock skew at the registers | about 0.2 ns after routing | 0.202 ns (slow), 0.100 ns (fast) | `make clock-report`, run 46 |
| Outline and pins | 1.6 wide by 1 high, frozen at 3,603,025 um²; release 1.3's pins | 2400.96 by 1500.66 um; the LEF's outline and 137 pins equal release 1.3's | sign-off and `make lef-compare`, run 46 |
| Starting utilization | 54% at RTL freeze | 55.7% of the netlist, 56.6% with the spare cells | `build/floorplan/outline.txt`, run 46 |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off, run 46 |
| Static IR drop | within 3% per rail | 0.10% (VDD), 0.07% (VSS) | sign-off, run 46 |
| Power at the workload | at most 25.0 mW, release 1.1's target | 24.10 mW (clock network 5.22 mW, spare cells 0.03 mW) | sign-off, run 46 |
| Idle power | at most 15% of full load | 12.4% | `make power-ratio`, run 46 |
| Two receivers | at most 60% of full load | 57.8% | `make power-ratio`, run 46 |
| Throughput | at most 4 input cycles per word | 4.0 | sign-off bench, run 46 |
| Chirp latency | last band sample within 60 cycles | met (RTL assertion in every run) | sign-off bench, run 46 |
| Saturation flags | each stage of each receiver alone, every FFT site that can clamp alone, clears, resets, the visibility bound | the locked bench passes on the RTL and on the routed netlist; flags one cycle late fail | sign-off bench and gatesim, run 46; `make visibility-fails` |
| Mutants and coverage | at least 85% of 30, 70% of 20 in control; 90% of lines and branches | 27 of 30 (90%), 20 of 20; lines 99.90%, branches 99.64% | sign-off, run 46 |
| Size | about 32,000 cells planned; synthesized at most 1.5 times the 64,000 of the limits | 58,189 synthesized, 69,717 placed and routed, 1,872 of them spare cells | sign-off, run 46 |
| DRC and LVS | no marker | 0 markers, LVS clean; with the kit's extra rules (862 rules) 0 markers in run 45 | sign-off, runs 46 and 45 |
| Scan | full scan, eight chains | eight chains shift end to end, the spare flops outside them | `make scan-shift`, run 46 |
| Spare cells | reach of every kind from every row, derived in the floorplan document | 93 groups, every row point within 212 um of every kind | `make check-floorplan`, run 46 |
| Hand-off views | GDS, LEF, SPEF per corner, Liberty and port budgets per mode and corner, netlist, SDC per mode | all built; every port through the views within 8 ps of flat timing, flat timing within 24 ps of sign-off, no port more than 22 ps above sign-off | `make views-readback`, run 46 |

## Status

Release 2.0 is the current release, and it is signed off. Its function has
one source, so the delivered netlist is reached by `make` from the RTL
without an ECO on an older layout. It has spare cells for metal-only
changes, with their reach held by a check, and its LEF's outline and pins
equal release 1.3's, so the SoC top needs no change at the pins.

These items are open:

* The worst setup slack fell from +0.479 to +0.331 ns (func, slow), about
  0.05 ns of it with the spares.
* The clock insertion delay rose by about 0.10 ns at the slow corner, and the
  budget files' delays moved with it.
* No metal-only change has been made with the spares.
* Three lost-reset mutants survive, and no run within the specification can
  show them.
* Only the coupling flag is held to the visibility bound without slack.
* The FFT's clamp code repeats about 17 lines between its even and odd bins.
* The typical corner is not read back through the views.

Their figures and causes are in the notes of release 2.0 in
[doc/release_notes.rst](doc/release_notes.rst).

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
| 2.0 | 2a5d71d | record run 45 from commit 830b0b4, release run 46 from 2a5d71d | `make signoff` from a clean checkout of 2a5d71d, as run 46 was |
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
| `make ci` | what CI runs: `make test`, the sign-off's function groups, the flow through placement with its checks and equivalence, the spare check's proof, and the early sign-off |
| `make synth`, `make place`, `make final` | synthesis, the layout through timing repair, and the final layout with its timing and clock reports |
| `make views` | the hand-off views with their port budgets, and `make views-readback` to read them back |
| `make signoff` | the flow to GDS and views, the proofs of the netlists, sign-off and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` for those runs |
| `make check-floorplan`, `make spare-reach` | the floorplan, scan and spare targets on the placed layout, and the spares' reach from the Liberty |
| `make lef-compare LEF_BEFORE=...` | the LEF's outline and pins against an earlier release's |
| `make eco-synth`, `make eco-layout`, `make eco-final` | a functional ECO from a changed copy of the sources in `ECO_SOURCE`, on the routed database |
| `make views-paths` | the worst stream output and `scan_out[0]` through the views, in flat timing and in sign-off's timer, for the record |
| `make views-readback-fails`, `make views-readback-shift-fails`, `make views-readback-signoff-fails`, `make visibility-fails`, `make check-floorplan-fails`, `make check-spares-fails`, `make lef-compare-fails` | the project checks' own proofs, each on a bad input that must fail |
| `make picture` | the README's picture and the clock routes of `runs/` |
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
