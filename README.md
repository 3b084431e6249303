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

## Release 2.0

Release 2.0 has one source of its function and a new base layout with spare
cells, and it is a drop-in replacement for release 1.3 at the SoC top.

* The saturation patch of release 1.2 is folded into `rtl/`, `model/`,
  `tests/` and `design.json`. The testbench and its cases equal the locked
  ones, the RTL is frozen again at that commit (ee9e3b5), and the patch,
  its patched copy and the ECO's sign-off configuration have left main. The
  functional ECO scripts stay in `eco/` for a later change, taking a changed
  copy of the sources (`ECO_SOURCE`), and the late-flag proof runs on
  `rtl/` (`make visibility-fails`).
* The block is laid out again from that RTL by the project's flow, from
  synthesis to GDS, on release 1.3's outline, pins and port budgets.
* 93 groups of spare cells stand on the standard-cell rows, 1,872 cells of
  0.031 mm² (2.56% of the cell area), so that a late change can be made in
  the metal layers alone. Their reach of 212 um, their mix of two flops and
  13 gates, and their placement from the clock plan's regions are derived
  in [doc/floorplan.rst](doc/floorplan.rst) (Spare cells), and
  `flow/spares.tcl` places and fixes them before global placement. Each
  region's spare flops hang on a spare clock gate that stays closed, so they
  are timed, balanced and draw no dynamic power. `make check-floorplan`
  holds every point of the rows to the reach of every kind of spare, in CI
  as well, and `make check-spares-fails` shows it failing without one
  group. A name pattern, `spare_*`, finds every spare cell.
* The fold and the first spare plan were reviewed with the first trial
  layout, before the record run, and the two major findings (the spare
  flops' power and the reach's slope) changed the plan ([doc/design_review.rst](doc/design_review.rst), F1 to F7).

Release 2.0 is commit 2a5d71d. Runs 41 to 44 were trials, one without
spares and three plans of them. Run 45 was `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 830b0b4 with an
empty build folder (SIGNOFF PASS with 28 checks, every project check
passing, 46 minutes), and `runs/signoff.csv` is recorded from it. Run 46,
the release run, was `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of 2a5d71d with an empty build folder: the same DEF, SIGNOFF PASS
with 29 checks under the release bars, the same results of every project
check, and exit 0 ([runs/spares.rst](runs/spares.rst)). The commits after
2a5d71d change only documents. Release 2.0 is rebuilt the same way from a
clean checkout of its commit.

Closed in this release:

* The function has one source, and the delivered netlist is reached by
  `make` from the RTL, without an ECO on an older layout.
* The block has spare cells for metal-only changes, with their reach held
  by a check.
* The LEF's outline and pins equal release 1.3's (`make lef-compare`), so
  the SoC top needs no change at the pins
  ([runs/spares.rst](runs/spares.rst)).

Open, with their figures:

* The worst setup slack fell from +0.479 to +0.331 ns (func, slow), now on
  the canceller's weights into its high products. The folded RTL laid out
  without spares read +0.380 ns on the same path (run 41), so about 0.05 ns
  of it comes with the spares.
* The clock insertion delay rose by about 0.10 ns at the slow corner, so the
  budget files' delays move with it; the specification's budgets and the
  pins are unchanged ([doc/integration.rst](doc/integration.rst)).
* No metal-only change has been made with the spares, so their reach and the
  opening of a spare clock gate rest on the derivation and on timing. A
  spare flop that a change takes is not scanned unless the change stitches
  it into a chain.
* Three lost-reset mutants survive, as in release 1.2. No run within the
  specification can show them
  ([runs/eco_saturation.rst](runs/eco_saturation.rst)).
* Only the coupling flag is held to the visibility bound without slack, and
  a clear and a clamp in the same cycle cannot be seen from the ports.
* The FFT's clamp code repeats about 17 lines between its even and odd
  bins, and it stays as the frozen RTL has it.
* The typical corner is not read back through the views, and a top that
  clocks its neighbours at the reference register's mean arrival has 0.100
  ns less on output setup and hold at the slow corner than the figures.

Older releases are rebuilt from clean checkouts of their commits, each into
an empty build folder, with `make signoff`: release 1.3 from e8194b0 (run
40), release 1.2 from 63df4d4 (run 37), release 1.1 from 989280e (run 32)
and release 1.0 from aff37e0 (run 23). Release 1.3's hand-off views, which
`make lef-compare` takes as `LEF_BEFORE`, are written under
`build/eco/views/` by that checkout.

## Release 1.3

Release 1.3 changes no layout. It gives the hand-off views a budget file
for each mode and corner, which counts every port budget from the
reference register's clock arrival the way sign-off counts it (late
arrival for setup, early arrival for hold, no credit of shared clock
path), and states that arrival as a number. The views and their read-back
then agree with flat timing within 5 ps and with sign-off within the
check's limits on every port, in both modes and at both corners, on both
layouts, and `make signoff` passes
([runs/views_budgets.rst](runs/views_budgets.rst),
[doc/integration.rst](doc/integration.rst)). The views of release 1.3 were
written from release 1.2's layout.

Release 1.3 is commit e8194b0. Run 39 was `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 01fcf8d with an
empty build folder, both configurations in one command, and
`runs/signoff.csv` is recorded from it alone; it replaces release 1.2's
record, which was made in two halves. Run 40, the release run, was `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit e8194b0
with an empty build folder. Both gave release 1.1's and release 1.2's
layouts with the SHA-256 of runs 36 and 37, SIGNOFF PASS on both
configurations, and every project check passing, so `make signoff` exited
0. Release 1.3 is rebuilt the same way from a clean checkout of its
commit, e8194b0.

Closed in this release:

* The views' read-back miss of every release so far: the stream outputs and
  `scan_out[0]` to `[6]` read through the views up to 0.17 ns tighter than
  sign-off. The cause was the router's reading of a budget with a
  reference register (early arrival with credit for output setup), which
  the views followed. The budgets are now numbers counted as sign-off
  counts them. The check compares the same figures with the same
  tolerances, and it also fails any port that reads more than 25 ps above
  sign-off through the views (the closest is 20 ps, the stream's hold at the
  slow corner). Its two rows have left `signoff/pending`, which had no
  other rows and was removed.
* The visibility bound of the saturation flags is checked: the idle run
  times a SATURATION read to the write of a clamped coupling sample, and
  flags one cycle late fail (`make eco-visibility-fails`; the bench before
  passed flags 52 cycles late).
* Every FFT site that can clamp is clamped alone in twelve directed chirps;
  bin 0 I and bins 2, 4 and 6 can never clamp, and the patched tests' notes
  give the arithmetic.
* The record of release 1.2 now says why the shift-mode ring read path lost
  86 ps: no cell or wire of it changed, and three new or longer neighbouring
  nets coupled to it ([runs/eco_saturation.rst](runs/eco_saturation.rst)).
* The record is made in one run on one commit.

Open, with their figures:

* Three lost-reset mutants survive. No run within the specification can
  show them: the two valids are cleared at the reset's first clock edge and
  the bank counter is loaded before it is read. A test-mode reset pulse
  shorter than a cycle, which the specification rules out, shows two of
  them ([runs/eco_saturation.rst](runs/eco_saturation.rst)).
* Only the coupling flag is held to the visibility bound without slack; the
  other stages' flags are set 4 to 21 or more cycles before their writes
  and are read only after the records are full. A clear and a clamp in the
  same cycle cannot be seen from the ports.
* A SoC top that clocks the block's neighbours at the mean arrival of the
  reference register, rather than at its late arrival for setup and its
  early arrival for hold, has 0.095 ns less on output setup and hold at the
  slow corner than the figures above; the views were not read back that way
  ([doc/integration.rst](doc/integration.rst)).
* The budget files count from the register that the router picks nearest
  the mean arrival, which can differ from sign-off's pick; their arrivals
  lie within 3 ps of those of sign-off's register.

## Release 1.2

Release 1.2 adds the SATURATION register at 0x0008, one sticky flag per
receiver and stage that tells gain control which receiver clipped and in
which stage ([doc/interface.rst](doc/interface.rst)), and the identifier
reads 0x54440002. It is made as a functional ECO on release 1.1's routed
database. At release 1.2, `make` still built release 1.1's layout from the
unchanged sources (runs 35 and 37 gave run 32's figures, and runs 36 and 37 the same
DEF byte for byte), applies `eco/saturation.patch` to a copy of the RTL,
model and testbench under `build/eco/src`, and synthesizes that copy. The
scripts in `eco/` then take the cones of the new and changed registers into
release 1.1's final database, place the new cells with every start cell
locked, stitch and clock the new flops, route only the changed nets and
repair only the new cells ([runs/eco_saturation.rst](runs/eco_saturation.rst)).
The ECO has its own sign-off configuration, `signoff/tethys_demux_eco.toml`,
with the same locked limits, a `[frozen]` table whose start is release 1.1's
final layout, and release 1.2's goals.

Release 1.2 is commit 63df4d4. `runs/signoff.csv` is recorded from runs 35
and 36, `make signoff SIGNOFF_FLAGS=--record` from clean checkouts with
empty build folders, made in two halves: release 1.1 by `make
signoff-base` on commit 8f3056c (run 35, SIGNOFF PASS with 29 checks and
the figures of runs 31 and 32), and the ECO by `make eco-signoff` on commit
b50850c (run 36, SIGNOFF PASS with 30 checks), since run 35's ECO half was
stopped in DRC when its machine was shut down. Run 37, the release run, is
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
63df4d4 with an empty build folder, both configurations in one command.
The patch of the release commit has the two -2**16 chirps that run 36's
bench did not have (commit fa533d3); they change no layout. Release 1.2 is
rebuilt from a clean checkout of commit 63df4d4 with `make signoff`, as
run 37 was, into an empty build folder; both layouts came out with the same
SHA-256 in runs 36 and 37.

Closed in this release:

* The specification and the interface give the register, the outcome where a
  clear and a clamp meet, and the visibility bound, and the model computes
  the flags. The patched testbench saturates each stage of each receiver
  alone, the FFT alone, clears during a stream of clamps, resets each domain
  alone in mid-traffic and reads the register right after a chirp's bank
  fills ([doc/design_review.rst](doc/design_review.rst), E1 to E11).
* The ECO adds 383 cells (311 of the edit and 72 repair buffers), removes
  the 34 gates that its cones replace, resizes no start cell and reroutes
  1,060 nets, with no start cell moved and the clock tree changed only by
  the 40 new sinks (`[frozen]`). The workload power is 23.91 mW against the
  goal of 25.0, and every target of release 1.1 still holds on its layout.
* The patch's bench catches 27 of the 30 drawn mutants of the patched RTL,
  with two chirps added for an odd-bin clamp mutant that survived the first
  draw ([runs/eco_saturation.rst](runs/eco_saturation.rst)).
* CI applies the patch and runs the ECO's function checks beside release
  1.1's.
* The README names each release by its commit, since the repository holds
  no tags.

Open, with their figures:

* `signoff/pending` lists the read-back of the ECO's views as it does
  release 1.1's: on the stream outputs and on `scan_out[0]` to `[6]` the
  router's flat timing reads up to 0.17 ns less slack than sign-off's,
  against the limit of 0.10 ns (107 figures in func and 121 in shift at the
  slow corner), and the views agree with flat timing within 5 ps.
* The visibility bound has no RTL assertion: a flag late by up to about 40
  cycles would still pass the read after a full bank. A clear and a clamp
  in the same cycle cannot be seen from the ports.
* The odd-bin clamps of the FFT are shown alone only on bin 1 I; the even
  bins and the subtracting odd sites clamp only together with every other
  stage, in the saturation run's full-scale chirp.
* Three mutants survive, the lost resets of release 1.1. No run within the
  specification can show them, because each register is cleared by the
  reset's first clock edge or loaded before it is read
  ([runs/eco_saturation.rst](runs/eco_saturation.rst)).
* The record run was made in two halves on two commits with the same
  sources, and the shift-mode setup slack fell from +0.690 to +0.604 ns on
  a ring read path whose registers the ECO did not change, for a cause that
  was not traced.

## Release 1.1

Release 1.1 is commit 989280e. It cuts the power at the workload from 29.38
to 23.83 mW (19%) with the function bit-exact on the testbench of release
1.0, which is held fixed, and adds the scan-mode timing models. Run 31 was
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
5d3caa5 with an empty build folder, and `runs/signoff.csv` is recorded from
it. Run 32, the release run, was `make signoff SIGNOFF_FLAGS=--release` from
a clean checkout of commit 989280e with an empty build folder: the same
layout, SIGNOFF PASS with 30 checks passed under the release bars, record
included, and the same results of the project's own checks. These all pass
but the read-back of the views, whose listed miss stands in
`signoff/pending`.

Release 1.1 is rebuilt from a clean checkout of commit 989280e with `make
signoff`, as run 32 was, into an empty build folder.

Its figures, from run 32:

| Target | Specification | Measured | From |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns), slow corner 1.08 V 125 C | setup slack +0.466 ns (func), +0.690 ns (shift) | sign-off, run 32 |
| Hold | at the slow and fast corners | +0.146 ns worst (fast) | sign-off, run 32 |
| Ring clock | 25 MHz, asynchronous | met, crossings listed and checked | sign-off, run 32 |
| Port budgets | 3.3, 4.2, 5.4 and 18 ns; 40% in shift | met in both modes | sign-off, run 32 |
| Port registers from their clock's mean | within 300 ps | 46 ps (slow), 33 ps (fast) | `make clock-report`, run 32 |
| Clock skew at the registers | about 0.2 ns after routing | 0.195 ns (slow), 0.100 ns (fast) | `make clock-report`, run 32 |
| Outline | 1.6 wide by 1 high, frozen at 3,603,025 um² | 2400.96 by 1500.66 um | sign-off, run 32 |
| Starting utilization | 54% at RTL freeze | 55.6% on release 1.1's netlist (58.5% as routed) | `build/floorplan/outline.txt`, run 32 |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | met | sign-off, run 32 |
| Static IR drop | within 3% per rail | 0.05% (VDD), 0.05% (VSS) | sign-off, run 32 |
| Power at the workload | release 1.1: at most 25.0 mW, 15% below release 1.0 | 23.83 mW (clock network 4.95 mW) | sign-off, run 32 |
| Idle power | at most 15% of full load | 11.5% | `make power-ratio`, run 32 |
| Two receivers | at most 60% of full load | 57.3% | `make power-ratio`, run 32 |
| Throughput | at most 4 input cycles per word | 4.0 | sign-off bench, run 32 |
| Chirp latency | last band sample within 60 cycles | met (RTL assertion in every run) | sign-off bench, run 32 |
| Size | about 32,000 cells planned; synthesized at most 1.5 times the 64,000 of the limits | 57,739 synthesized, 66,807 placed and routed | sign-off, run 32 |
| DRC and LVS | no marker | 0 markers, LVS clean | sign-off, run 32 |
| Scan | full scan, eight chains | eight chains shift end to end | `make scan-shift`, run 32 |
| Hand-off views | GDS, LEF, SPEF per corner, Liberty per mode and corner, netlist, SDC per mode | all built; ports through the views within 5 ps of flat timing | `make views-readback`, run 32 |

Closed in this release:

* Each receiver's history is a circular buffer that writes one entry per
  sample in place of a shift register, and the history and the FFT's vector
  registers have two levels of clock gates with write data masked to the
  register that loads. The FFT's first stage sees operands only while a
  vector completes. The two units fell from 7.66 to 2.86 mW
  ([runs/power_recovery.rst](runs/power_recovery.rst)).
* The repairs after placement and global route size cells down on paths
  with slack to spare, and the clock trees are built without the
  non-default rule, whose wires the estimates did not see (routed skew 0.295
  to 0.195 ns).
* The floorplan builds every netlist on the outline frozen at RTL freeze.
* `make views` writes shift-mode timing models for both corners, and `make
  views-readback` reads them back against flat shift timing
  ([doc/integration.rst](doc/integration.rst)).
* `make power-breakdown` sorts sign-off's power by class and unit.

Open, with their figures:

* Idle and two-receiver power meet their bars but rose as shares of the
  lower full load, from 9.9% and 56.4% to 11.5% and 57.3%, because
  the clock tree up to the gates, the register file and the ring do not
  scale with the load.
* `signoff/pending` lists the read-back of the views: on the stream outputs,
  and in shift mode on `scan_out[0]` to `[6]`, the router's flat timing reads
  up to about 0.17 ns less slack than sign-off's, against the read-back's
  limit of 0.10 ns ([runs/views_readback.rst](runs/views_readback.rst)).
* The mutant check catches 26 of 30, the bar. The draw on release 1.1's RTL
  holds the request-gate mutant, which the project's bench catches with RTL
  probes that sign-off's build of the bench leaves out; the bench is held
  fixed in this release ([tests/README.rst](tests/README.rst)).
* The operand isolation of the canceller, coupling and streamer was measured
  (0.25 mW for 3.9% more cell area) and not taken, since the canceller's
  part failed setup on the frozen outline.
* Sign-off's RTL-to-netlist check rests 398 of 29,874 compare points on
  20,000 random cycles rather than a proof, as in release 1.0 (401).
* On the frozen outline the cells and macros start at 55.6% of the core
  against the plan's 54%, and the block has 66,807 cells as routed against
  the 32,000 planned.

## Release 1.0

Release 1.0 is commit aff37e0: the RTL frozen at commit e0d5952, the clock
plan for the macro strips, and the sign-off record of run 22. Main has moved
on since, and its flow no longer builds this layout, so release 1.0 is
rebuilt with `make signoff` from a clean checkout of commit aff37e0 into an
empty build folder, as run 23 was. Its figures stay in
[runs/release.rst](runs/release.rst). Run 22 was
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 65a8e32
with an empty build folder. It built the layout, the GDS and the views,
proved the placed and clock-plan netlists, and gave SIGNOFF PASS with 29
checks passed. The project's own checks passed on it but one: the read-back
of the views, whose comparison with sign-off misses on the stream outputs
and stands in `signoff/pending`. Run 23, the release run, was `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit aff37e0 with an empty build folder: the same
layout, SIGNOFF PASS with 30 checks passed under the release bars, record
included, and the same result of the project's own checks. The runs and their reports are in
[runs/release.rst](runs/release.rst).

Closed in this release:

* The clock distribution is designed for the SRAM strips: a clock gate copy
  per region, region roots and an east trunk. Routed skew on `clk` fell from
  0.49 ns to 0.20 ns, no clock route detours round a strip, and hold cells
  from about 1,400 to 561 ([runs/clock_structure.rst](runs/clock_structure.rst)).
* The flow estimates and extracts with the cut resistance of the technology
  LEF, as sign-off does, instead of the tenth of it that the platform sets.
* The core reset and `scan_en` have balanced buffer trees, and the scan
  chains run one clock gate group after another.
* The hand-off views are complete and read back against flat timing
  ([runs/views_readback.rst](runs/views_readback.rst)).
* The testbench checks that an idle SRAM is never enabled, which catches the
  request-gate mutant, and the lost-chirp reading of the old record writer is
  traced to Verilator ([runs/part_select_reading.rst](runs/part_select_reading.rst)).

Open, with their figures:

* `signoff/pending` lists one of the project's own checks: on the stream
  outputs the router's flat timing reads up to 0.17 ns less slack than
  sign-off's, against the read-back's limit of 0.10 ns, because the router
  takes the reference register's early clock arrival for output budgets and
  sign-off's timer its late one. The views agree with the router within 9 ps,
  so the SoC top sees the stream that much tighter than the block's sign-off
  ([runs/views_readback.rst](runs/views_readback.rst)).
* The block has 61,150 cells as placed and routed and 1.11 mm² of cells, against
  the 32,000 cells planned, because the canceller, rotator, FFT and register
  file came out well above their estimates. The specification's planned size
  was corrected with the measured figures.
* Three of the 30 drawn mutants survive, registers whose lost reset no test
  could show ([tests/README.rst](tests/README.rst)). Sign-off builds the
  testbench without the SRAM request probes, so a draw that holds the
  request-gate mutant counts it as a survivor there.
* Routed skew (0.204 ns at the slow corner) is above the tree builder's
  estimate (0.163 ns) by a few registers behind small gate copies.
* Idle power rose from 8.8% to 9.9% of full load with the clock plan's gate
  copies and roots, within the bar of 15%.
* DRC does not check density, and the SRAMs are black boxes to DRC and LVS
  ([doc/integration.rst](doc/integration.rst), Not checked).
* `make reading` fails on purpose: it shows Verilator 5.046 misreading a
  partly out-of-range part-select, and stays out of `make test` until a
  Verilator reads it by the standard.
* The canceller and rotator repeat about 45 lines of the same multiply-split
  and saturation code, left as it is after RTL freeze.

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
| [runs/runs.rst](runs/runs.rst) | the table of layout and sign-off runs |
| [model/README.rst](model/README.rst) | the reference model |
| [tests/README.rst](tests/README.rst) | the testbench and its runs |
