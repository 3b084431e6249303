Ring reset and consumer lag repairs (runs 63 to 67)
===================================================

Two RTL defects lost data with legal input, and one change of the RTL
(afda242) mends both. The block was laid out again from synthesis at
140 MHz with unchanged scripts, and signed off at 140 and 120 MHz.

=== ======================= ==================================================
Run Source                  Layout
=== ======================= ==================================================
63  afda242 with a ten-     both repairs, the streamer's FIFO at ten entries
    entry FIFO
64  afda242 with a five-    the ring repair alone, the FIFO at five entries
    entry FIFO
65  afda242                 both repairs, the FIFO at eight entries; main's
                            layout
66  9d5044c                 record run, ``make signoff SIGNOFF_FLAGS=--record``
                            from a clean checkout with an empty build folder,
                            stopped in DRC after the crossings check failed
67  bc1efc3                 the record run again, with the request's crossing
                            listed
=== ======================= ==================================================

Runs 63 to 65 are ``make final`` from synthesis in a copy of the work tree,
with sign-off's power and slack groups (``signoff run --only``, each with
its own output folder). Run 62's layout was also rebuilt from af0f3d8 (final
DEF SHA-256 6732bfcf...) to give the power before the repairs at 120 MHz.

A ring reset lost a performed read
----------------------------------

The ring node's request flop and its acknowledge synchronizer were cleared
by the synchronized ring reset, and the read buffer loads only while the
request and the synchronized acknowledge are both high. A ring reset that
acted before the core's acknowledge had passed the two ``ring_clk`` stages
left the performed read's result in ``ring_rdata``, and the next read
returned the result of the read before. A frame whose end the node saw at
the edge at which the reset acts set the request at that edge and lost it at
once, which the core's synchronizer saw as a pulse shorter than a ``clk``
cycle. Both flops are now cleared by ``rst_n`` alone, as the node's
core-ready copy already was. Their inputs are 0 while the core is in reset,
so their release needs no synchronizer of its own.

The testbench's ring_reset run now ends with the sweep that shows it. On
af0f3d8's RTL, reads failed from 1.9 ring cycles before the frame's end to
0.975 after (1.975 for profile words), and writes whose end was seen at the
second edge after the fall were lost:

.. code-block:: text

   BENCH FAIL at 219030.000 ns: read of 0101 with ring_rst_n falling 1.900 ring cycles before the frame's end (clk 8.333 ns): the next read returned 00001234, expected 00005678

On afda242 every sweep point passes at 8.333 and 7.143 ns, with 66 frames
performed and 32 cut per sweep.

A consumer at the average rate lost chirps
------------------------------------------

The streamer frees a bank once it has issued the bank's last read. With a
five-entry FIFO that came while the consumer still had seven words to take.
At the tightest strobe spacing a consumer at exactly one word every four
cycles left about 20 cycles between the release and the first band sample
that needs the bank, and one with ready high eight cycles in every 32 can
finish a bank up to 24 cycles later. On af0f3d8's RTL the testbench's
back_to_back run, which now ends with that consumer at each of its 32
phases, loses chirps at the tightest phases:

.. code-block:: text

   BENCH FAIL at 346436.046 ns: chirp lost: stream word 5120 is the first word of the chirp 1024 words later (ready high 8 in 32, phase 0)
   BENCH FAIL at 388750.000 ns: register 0007 read 00000001, expected 00000000

Each FIFO entry lets the streamer free the bank four cycles earlier at one
word every four cycles. Run 63 took ten entries. It met timing at both
grades, but its power at 120 MHz was 25.803 mW against the 25.0 mW goal.
Run 64, the ring repair with the five-entry FIFO, read 25.381 mW, so most of
that miss was not the FIFO. The layouts differ mainly in the clock network
ahead of the clock gates, whose buffer count varied from 126 to 181 between
layouts of the same function, with no change to the clock scripts. Sign-off's
power by class at 120 MHz (``make power-breakdown``), in mW:

=========================== ========= ========= ========= =========
Class                       Run 62    Run 64    Run 65    Run 63
                            5, before 5         8         10
=========================== ========= ========= ========= =========
Clock tree ahead of gates   1.916     2.083     1.904     2.235
Clock leaves behind gates   1.164     1.317     1.170     1.348
Clock gates                 0.422     0.475     0.480     0.485
Registers, streamer         0.572     0.586     0.701     0.777
Registers, all              9.203     9.272     9.305     9.444
Repair buffers              1.936     2.066     1.996     2.010
Total                       24.741    25.381    24.864    25.803
=========================== ========= ========= ========= =========

An entry costs about 0.04 mW of register power, most of it in the data
inputs of the slots, which all see each word read. The FIFO therefore has
the fewest entries that give the consumer above a margin: eight, which free
the bank twelve cycles earlier than five. In back_to_back the bank is then
freed at least 22 cycles before the first band sample that needs it
(``FIGURE release_margin_cycles``), and every phase passes. A scratch copy
of the bench built with ``TAPS`` = 5 gave the same margins on the
ten-entry FIFO, since the latency does not change with the taps.
Run 65 is main's layout:

=========================== ================ ================
Figure                      140 MHz          120 MHz
=========================== ================ ================
Setup, sign-off             +0.147 ns        +0.832 ns
Hold, sign-off (fast)       +0.128 ns        +0.128 ns
Power at the workload       27.954 mW        24.864 mW
Goal                        29.1 mW          25.0 mW
=========================== ================ ================

The flow's own reports read +0.140 ns setup at the slow corner in func,
+0.960 ns in shift, +0.128 ns hold at the fast corner, and an overflow of 5
tracks at global route.

What is not settled
-------------------

Power at 120 MHz is 0.136 mW under its goal, while layouts of the same
function varied by up to 0.64 mW in runs 62 to 64. The cause lies in the
number of buffers that the tree builder puts ahead of the clock gates, which
no run here has brought under control.

The crossings check
-------------------

Run 66 built run 65's layout again (final DEF SHA-256 3ee2de6b...) and
passed every group but two before it was stopped. DRC was stopped with it,
and sign-off's crossings check failed:

.. code-block:: text

   fail reset/rst_n: rst_n to u_ring.ring_request: stage 1 of 2 (u_ring.ring_request) must feed one flip-flop of its own clock and nothing else, and feeds u_regs.u_request_sync.first_stage, u_ring.read_buffer[0], u_ring.read_buffer[10] and 32 more

The check's reset scheme allows the raw reset only into synchronizer
chains, and takes the request flop, which ``rst_n`` now clears, for the
first stage of one. The flop is the ring's side of the handshake, and its
input is the core-ready copy, which ``rst_n`` clears too and which stays 0
until two ``ring_clk`` edges after the core is ready again. The release of
``rst_n`` therefore never meets a 1 at its input. The crossing is listed in
``signoff/tethys_demux_common.toml`` as scheme other with that reason, which
sign-off takes without verifying it (``listed with a reason, and not
verified: other/rst_n``). The bench's ring_reset and core_reset runs drive
the resets around accesses. With the entry the check passed 8 of 8 items on
run 65's layout, and run 67 was started from the commit that adds it.

The record run
--------------

Run 67 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
bc1efc3 with an empty build folder. That commit's ``tests/cases`` still
held the folders of the two runs before they became part of back_to_back
and ring_reset. No bench run reads them, so sign-off ran the same bench,
but ``make cases`` failed on them, and 4497769 removes them.

It built run 65's layout again (final DEF SHA-256 3ee2de6b...) and gave
SIGNOFF PASS for both configurations, each with 29 checks, and every
project check passed. ``make signoff`` exited 0 at 08:24, 90 minutes after
it started. ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   SIGNOFF PASS tethys_demux_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan-shift: PASS, 8 chains, 6128 shift cycles
   reset-xcheck: PASS
   clock-report: PASS
   power-ratio: PASS, idle 12.0% (bar 15%), two_rx 57.2% (bar 60%)
   floorplan check: all passed
   views above sign-off: at most +0.019 ns (m_axis_tdata[52] hold)
   compare_lef: outline and pins the same
   SIGNOFF PASS tethys_demux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================== ==================== ====================
Figure                             140 MHz              120 MHz
================================== ==================== ====================
Setup, slow, func                  +0.147 ns            +0.832 ns
Setup, slow, shift                 +1.022 ns            as at 140 MHz
Hold, fast                         +0.128 ns            +0.128 ns
Power at the workload              27.954 mW (29.1)     24.864 mW (25.0)
Static IR drop, VDD                0.079%               0.068%
Port registers from their mean     43 ps                43 ps
Mutants, control                   26 of 30, 20 of 20   26 of 30, 20 of 20
Lines, branches                    99.91%, 99.65%       99.91%, 99.65%
DRC with the extra rules, LVS      0 markers, clean     0 markers, clean
Synthesized cells                  60,378               60,378
================================== ==================== ====================

The clock report gave a skew of 0.223 ns over the rising-edge registers at
the slow corner, and the port registers lay from 28 ps early to 47 ps late
against their clock's mean. The views read back within the tolerance on
every port: at most 19 ps above sign-off, where run 62 had left
``m_axis_tdata[26]`` 27 ps above it. The same four mutants survive as in
record run 61. Sign-off's rtl check leaves 470 of 31,215 compare points,
all in the canceller, to 20,000 random cycles. The crossing of ``rst_n``
into the request flop is listed with its reason and not verified by the
check.
