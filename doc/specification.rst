Tethys-DEMUX specification
==========================

Tethys-DEMUX is the receive band demultiplexer of the 77 GHz corner radar. The
four transmitters each sit in their own beat band, and four receivers see all
of them. The block takes the receivers' samples, interleaved one per cycle at
120 MHz, splits each receiver's 30 Msps stream into eight bands with a
polyphase filter bank and an 8-point FFT, keeps the four transmitter bands,
cancels leakage from the neighbouring bands, removes each band's residual
frequency offset and chirp-to-chirp phase, and subtracts a stored coupling
profile. The sixteen resulting virtual channels are written as records of 128
samples per chirp into ping-pong SRAM banks, which leave on a 64-bit
AXI4-Stream while the next chirp is written.

The block is one flat IHP SG13G2 macro, ``tethys_demux``, with six
512x64 single-port SRAMs (``RM_IHPSG13_1P_512x64_c2_bm_bist``). Ports,
registers and the ring protocol are given in :doc:`interface`. The reference
model in ``model/`` follows this document bit for bit.

Notation
--------

All arithmetic is two's complement on integers.

* ``rnd(v, s)`` is ``floor((v + 2**(s-1)) / 2**s)`` for ``s > 0``, which is
  rounding half up, and ``v`` for ``s = 0``.
* ``sat(v, w)`` clamps ``v`` to ``[-2**(w-1), 2**(w-1) - 1]``.
* A complex value ``a`` has parts ``a.i`` and ``a.q``. A complex product
  ``a * b`` is ``(a.i*b.i - a.q*b.q) + j(a.i*b.q + a.q*b.i)``, computed exactly.
* ``rs(a, s, w)`` applied to a complex value means ``sat(rnd(., s), w)`` on each
  part.

Signal processing
-----------------

We follow the polyphase FFT demultiplexer of *Design and Implementation of a
Group Demultiplexer for Satellite Applications* (section 3.3.2, and the
implementation in chapter 5) with N = 8 branches and L taps per branch. L is
the RTL parameter ``TAPS``. It was planned at 4 and may be 3 to 5. The first
synthesis set it to 3, the count nearest the planned size
(``runs/synthesis_taps.rst``).

Samples and histories
~~~~~~~~~~~~~~~~~~~~~

Receiver r (0 to 3) delivers 12-bit complex samples ``x_r[n]``. The index n
counts the receiver's accepted samples within the current chirp, from 0 to
1023. Samples before the start of the chirp count as zero, so every chirp is
filtered from a zero history. The histories are not cleared. Instead the
bank zeroes tap l of a sample while ``n - 8*l < 0``.

Some boards route a receiver's I and Q lines the other way round. Bit r of
the IQ_SWAP register (release 2.1) makes the block take receiver r's samples
as ``x_r[n] = smp_q + j*smp_i``, before any processing. The swaps in force
change only at a strobe, as the active enables do (Chirps and records).

Vector m of a receiver is formed from its samples ``n = 8*m + j`` for j = 0
to 7. Sample j feeds branch ``p = 7 - j``, so the first sample of a vector
is branch 7 and the vector completes on its eighth sample, branch 0. All eight
entries of a vector come from the same chirp.

Polyphase bank
~~~~~~~~~~~~~~

The coefficient registers hold ``g_p[l]``, 16-bit signed, with the value
``g_p[l] / 2**15``. For a prototype lowpass h of length 8L they are
``g_p[l] = (-1)**l * h[8*l + p]``. The sign of odd taps is part of the
stored value, not of the hardware. For I and Q separately::

    u_p[m] = sum over l of g_p[l] * x[8*(m - l) + 7 - p]
    v_p[m] = sat(rnd(u_p[m], 11), 16)

With ``sum |g_p[l]| <= 2**15`` the output never saturates and carries the
input at 16 times its scale.

Each branch output is then turned by its fixed phase offset
``e^(j*pi*p/8)``::

    w_p = rs(v_p * P_p, 15, 16)

with ``P_p = (round(2**15 * cos(pi*p/8)), round(2**15 * sin(pi*p/8)))``:

==  ========  =======
p   P.i       P.q
==  ========  =======
0   32768     0
1   30274     12540
2   23170     23170
3   12540     30274
4   0         32768
5   -12540    30274
6   -23170    23170
7   -30274    12540
==  ========  =======

Branch 0 passes unchanged. Branch 4 becomes ``(-v.q, v.i)``, where ``-v.q``
saturates at 32767.

FFT
~~~

The 8-point transform uses the kernel ``e^(+j*2*pi*k*p/8)``, scaled by one
half, with a single rounding::

    X_k = rs(sum over p of w_p * T_((k*p) mod 8), 16, 18)

with ``T_n = (round(2**15 * cos(2*pi*n/8)), round(2**15 * sin(2*pi*n/8)))``,
so ``T_0 = (32768, 0)``, ``T_1 = (23170, 23170)``, ``T_2 = (0, 32768)``,
``T_3 = (-23170, 23170)``, ``T_4 = (-32768, 0)``, ``T_5 = (-23170, -23170)``,
``T_6 = (0, -32768)`` and ``T_7 = (23170, -23170)``. A radix-2 FFT with exact
intermediate sums and the final rounding gives the same result, because the
rounded twiddles of a radix-2 stage are the products of these.

The alternate-output sign correction of the reference (section 3.3.2) then
gives the band samples::

    Y_k[m] = X_k[m]               for even m
    Y_k[m] = sat(-X_k[m], 18)     for odd m

Band k is centred at ``(k + 1/2) * fs / 8`` with fs = 30 MHz. Apart from the
fixed-point scale, ``Y_k[m]`` is half the prototype filter's output for the
input mixed down by the centre of band k, taken at input sample ``8*m + 7``,
times a fixed phase ``e^(+j*pi*(2k+1)*7/8)`` of the band, which the canceller
weights and the start phases absorb. A tone at the centre of band 1, for
example, comes out turned by -0.3827 + 0.9239j. A chirp of 1024 samples per
receiver gives 128 band samples per band, m = 0 to 127.

The transmitters sit in the odd bands 1, 3, 5 and 7. Band index b = 0 to 3
names kept band ``k = 2*b + 1``. Channel ``ch = 4*r + b`` is the virtual
channel of receiver r and transmitter b.

Canceller
~~~~~~~~~

Each channel has two weights, ``A_ch`` and ``B_ch``, complex with 16-bit
signed parts scaled by 2**15. With ``k = 2*b + 1`` and bins taken modulo 8::

    e = Y_k * 2**15 - A_ch * Y_(k-1) - B_ch * Y_(k+1)
    c = rs(e, 15, 18)

Rotator
~~~~~~~

Each band b has an offset step ``DF_b``, a chirp step ``DP_b`` and a start
phase ``S_b``, 24-bit unsigned phases in units of ``2*pi / 2**24``. The four
receivers share them. For band sample m of a chirp whose starting phase is
``F_b``::

    phi = (F_b + m * DF_b) mod 2**24
    idx = ((phi + 2**13) >> 14) mod 1024

The sine and cosine come from a quarter-wave table
``Q[i] = round(32767 * sin(2*pi*i/1024))`` for i = 0 to 256, with
``Q[256] = 32767``. With ``h = idx >> 8`` and ``i = idx mod 256``:

=====  ===========  ===========
h      sin          cos
=====  ===========  ===========
0      Q[i]         Q[256-i]
1      Q[256-i]     -Q[i]
2      -Q[i]        -Q[256-i]
3      -Q[256-i]    Q[i]
=====  ===========  ===========

The rotation removes the phase, which is a product with ``(cos, -sin)``::

    z.i = c.i * cos + c.q * sin
    z.q = c.q * cos - c.i * sin
    y   = rs(z, 17, 16)

The output has a quarter of the canceller's scale.

Starting phases
~~~~~~~~~~~~~~~

Chirp control keeps a pending phase ``G_b`` per band. At every chirp strobe
it sets ``G_b = S_b`` if the restart bit is set, and ``G_b = (G_b + DP_b) mod
2**24`` otherwise, and clears the restart bit. The restart bit is 1 after
reset, so the first chirp starts at the start phases. The first vector of each
chirp carries a flag, and when that vector reaches the rotator it copies every
``G_b`` into the rotator's ``F_b``. A strobe that comes while the previous
chirp's last vectors are still in the pipeline therefore changes none of their
phases (review R2). A chirp that delivers no vector still advances ``G_b`` at
its strobe.

A chirp whose first vector reaches the rotator after the next strobe would take
the next chirp's phase. That chirp has fewer than about 60 samples per
receiver, so it is short and never streamed.

Coupling subtraction
~~~~~~~~~~~~~~~~~~~~

Channel ch subtracts its stored profile ``K_ch[m]``, a complex sample with
16-bit signed parts, when its bit of the coupling enable register is set::

    out = (sat(y.i - K.i, 16), sat(y.q - K.q, 16))   if enabled
    out = y                                          otherwise

The enable bits are 0 after reset, because the profile macros power up with
unknown contents.

Saturation flags
~~~~~~~~~~~~~~~~

From release 1.2 the block keeps one sticky flag per receiver and stage in the
SATURATION register (:doc:`interface`), so that gain control can lower the
gain of a receiver that clipped, and later processing can mark the chirp's
channels. Flag ``4*s + r`` is set when a ``sat()`` of stage s clamps its
argument on a sample of receiver r, that is, when the argument lies outside
the range and the result differs from it.

===== ========================= ==================================================
Stage Unit                      The sat() calls that count
===== ========================= ==================================================
0     front end                 polyphase sum and phase offset (I and Q), FFT
                                rounding and sign correction of all eight bins
1     canceller                 the rounded error of each kept band
2     rotator                   the rotated sample of each kept band
3     coupling subtraction      both parts, only for channels whose enable is set
===== ========================= ==================================================

For stages 1 to 3 a clamp on any of the receiver's four channels sets its
flag. A channel with its coupling enable clear calls no ``sat()`` in stage 3
and so never sets a stage 3 flag. Samples that are dropped at the input set
nothing, while band samples of a chirp that takes no bank (an overrun) still
pass every stage and can set flags. A sample of a vector that never completes
still sets the flags of its branch's polyphase sum and phase offset.

The flags follow the samples through the pipeline. Each stage registers a
clamp bit beside its output, and the register file sets the flag one cycle
after the stage's output register loads. A flag is therefore set no later
than the cycle in which the band sample that it concerns is written to its
bank. Once the record of a chirp is full, a read of SATURATION shows every
saturation of that chirp. A flag stays set until a ring write clears it or
``rst_n`` resets the core.

Chirps and records
------------------

A strobe on ``chirp_start`` ends the current chirp and starts the next. A
sample in the same cycle as the strobe still belongs to the chirp that the
strobe ends. At the strobe the receiver enables and I/Q swaps of the
register file become the chirp's active enables and swaps in force, and each
receiver's sample count restarts at 0. A sample is taken with the swap in
force for its receiver in the same cycle in which its enable is judged.
Samples of receivers that are not enabled in the active set are dropped, and
so are samples past the 1024th of a receiver.

A chirp is complete when every receiver in its active set has delivered 1024
samples. The sample that completes the chirp marks its vector as the last one.
A chirp with an empty active set is never complete and never recorded. A
strobe that ends a chirp with a nonempty active set that is not complete
counts a short chirp.

Vectors and band samples stay in input order through the whole pipeline. Each
carries the first and last flags of its chirp: the first band sample of the
chirp's first vector carries ``first``, and band 3 of its last vector carries
``last``.

Banks
~~~~~

Records live in two banks. Bank 0 is macros R0 and R1, bank 1 is R2 and R3.
Within a bank, channel ch and sample m sit in macro ``R[2*bank + ch/8]`` at
word ``(ch mod 8) * 64 + m/2``, in bits 31 to 0 for even m and 63 to 32 for odd
m. A sample is ``{Q[15:0], I[15:0]}``. Every write is a half-word write.

Each bank is free, writing, full or streaming. The record writer keeps these
states.

#. When a band sample with ``first`` reaches the writer, the writer closes the
   chirp that it is writing, if any. A closed chirp that never saw ``last`` is
   short, and its bank becomes free. The writer then gives the new chirp a
   free bank (bank 0 if both are free, otherwise the free one) and latches
   the chirp's active enables with it. If no bank is free, the chirp is not
   recorded, the overrun counter counts it, and its band samples are dropped.
   They still pass the rotator, so the phases stay in step.
#. Band samples of a recorded chirp are written into its bank. When the band
   sample with ``last`` is written, the bank becomes full.
#. The streamer takes a full bank as soon as it is idle, the older one first
   if both are full, and marks it streaming. It sends the records of the
   bank's latched receivers in channel order and frees the bank once it has
   issued the bank's last read. An idle streamer puts a full bank's first
   word on the stream 8 cycles after its last band sample is written.

Because a bank is given at the chirp's first band sample and not at the
strobe, a consumer that lags at most six words behind one word every four
cycles loses no chirp. Such a consumer holds ``m_axis_tready`` high in at
least n/4 - 6 of any n consecutive cycles. One whose ready repeats a pattern
of eight high cycles in every 32, at any phase, is an example. The
streamer's FIFO holds eight words, so when it frees a bank up to ten of the
bank's words can still wait in the FIFO and in the output and skid
registers. With ready high in eight cycles of every 32, at the tightest
strobe spacing and at each of the 32 phases, a bank is freed at least 22
cycles before the first band sample that needs it (testbench run
back_to_back, ``FIGURE release_margin_cycles``).

A short chirp's tail is written into its own bank, which no other chirp owns
until the next chirp's first band sample arrives, so the tail never reaches a
bank that a later chirp or the streamer uses (second review, cases 1 and 4).
A chirp that delivers no vector takes no bank (second review, case 3).

Stream
~~~~~~

Record ``ch`` is 64 words. Word w holds samples 2w in bits 31 to 0 and 2w + 1
in bits 63 to 32. Records of a bank leave in ascending channel order, for
the receivers in its latched enables, and ``m_axis_tlast`` marks word 63 of
each record. A bank whose latched enables name R receivers sends 256R words.

Pipeline
--------

Every unit runs on ``clk``. A stage register loads only while its valid bit is
set and sits behind a clock gate on that bit, and the operands of every
multiplier are held while their valid is low.

A bank of gated registers on a shared bus also sees the bus move when it does
not load. In the kit's scan flop an edge of D with the clock held low costs
about twice a clock edge, because the master latch is open. So the history
and the FFT's vector registers take data masked to their own receiver and
again to the register that loads, and their gates sit behind a gate of the
receiver, whose clock moves only on that receiver's samples. These are the
only places where one clock gate drives another.

The input stage registers the swap in force for the sample's receiver beside
the sample (``s_swap``), in the cycle that judges its enable, and the
history exchanges the parts as it takes the sample, ahead of both the entry
write and tap 0. The exchange sits at the history and not at the input's
stage register because it was added by a metal-only change on release 2.0's
spare cells, of which the west edge has too few (:doc:`design_review`).

Each receiver's history is a circular buffer of 16 entries of 24 bits with a
4-bit write pointer. A sample is written once, into the entry at the pointer,
and the pointer then advances. Tap l of the arriving sample is the entry
8*l behind the pointer, so the two taps share the pointer's low three bits
and lie in opposite halves of the buffer. The pointer is reset with the core,
and the entries are never cleared, because every tap that reaches back past
the chirp's start is zeroed by the index anyway.

The history also registers the sample's branch p one-hot beside its taps,
and the polyphase bank selects each tap's coefficient with it. The bank
writes the products of a pair as rows of the coefficient, one for each tap
bit, so that the coefficient, which arrives last, passes a single AND on its
way into the adder tree.

The polyphase bank also registers, beside its output, whether the sample
completes a vector (branch 0) and that vector's receiver one-hot. The FFT
takes these as the operand select of its first stage, which reaches all
four receivers' vector registers.

============== ====================================================== ======
Unit           Job                                                    Cycles
============== ====================================================== ======
Input          port registers, receiver filter, counts, flags, swap   2
History        I/Q swap, circular buffer, tap select and zeroing      1
Polyphase      L products per part, sum, rounding, phase offset       4
FFT            vector register per receiver, three radix-2 stages     3
Canceller      four-vector FIFO, one kept band a cycle                4 + wait
Rotator        phase, table, complex product                          4
Coupling       profile read and subtraction                           4
Writer         bank and address, macro request                        1
============== ====================================================== ======

With round-robin input the vectors of all four receivers complete in four
consecutive cycles every 32. The FFT takes one vector a cycle, and the
canceller, which spends four cycles on a vector, sits behind a FIFO of four
vectors. At most one vector completes per cycle and at most ``4 + (T-4)/8``
in any T cycles, while the canceller retires one every four cycles, so the
FIFO never overflows for any receiver order. The longest wait is 12 cycles
and the canceller can stay busy for 24 cycles in a row.

The last band sample of a chirp must be written within 60 cycles of the
chirp's last input sample, because the range-FFT engine starts on the next
chirp boundary. The stages add up to 23 cycles plus the FIFO wait of up to
12, and band 3 leaves the canceller 3 cycles after band 0, so the bound holds
with about 20 cycles to spare. An assertion in the record writer checks
it on every chirp.

Memories
--------

Every macro sits in a ``tethys_sram`` wrapper, which ties the BIST pins
inactive and ``A_DLY`` to 1. The unit's request register (rising edge) is
copied into a falling-edge register inside the wrapper, which holds the
address, one 32-bit sample, the half select and the enables, and drives the
macro's pins. Both halves of ``A_DIN`` carry the sample, and the bit mask
enables the selected half. The macro samples its pins on the next rising
edge, so the falling-edge register gives the pins half a period of hold. The
read data goes straight into a capture register at the macro's pins. Data
requested in cycle c is in the capture register in cycle c + 2.

At the slow corner the macro's clock-to-output is 6.4 to 6.7 ns, which leaves
about 1.2 ns of the 8.333 ns period, less the 0.25 ns uncertainty, for the
wire to the capture register, and nothing at 140 MHz. The layout therefore
clocks the macros 1.4 to 1.5 ns ahead of their wrapper registers at the slow
corner, which the read gains and the half-cycle request path gives up
(:doc:`floorplan`, Clock structure). The macros' clock pins have never been
gated. An idle macro sees its enable low, because the request gate stays open
for one edge after the last access. The falling-edge and capture registers are
clock-gated by the macro's access, so an idle macro clocks none of them. The
kit has no falling-edge flop, so these are rising-edge flops on an inverted
clock.

The coupling macros C0 and C1 hold channels 0 to 7 and 8 to 15, with the
record layout. The coupling unit reads the profile word of each band sample of
an enabled channel. A ring access to a profile takes a cycle in which the
coupling unit does not use that macro, which comes within 24 cycles.

Clocks, resets and modes
------------------------

============ ========== ============================== =========
Clock        Port       func                           shift
============ ========== ============================== =========
clk          clk        8.333 ns, 7.143 ns at 140 MHz  40 ns
ring_clk     ring_clk   40 ns                          40 ns
============ ========== ============================== =========

The two clocks are asynchronous. The crossings are the ring handshake, the
core-ready level and the resets. The ring's address, data and read bit are
held in ring registers without reset while its request level is high. The
core samples the request through two synchronizer stages, performs the access
and raises its acknowledge, with a read result held in a core register
without reset. The ring samples the acknowledge through two stages. This
four-phase handshake is a qualified crossing, and the constraints bound its
data paths to one core period.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
synchronized to its own clock on both edges by two flops, so the logic behind
it enters and leaves reset at a clock edge. We synchronize the assertion as
well because a reset that cut an SRAM request in the middle of a cycle could
write a sample to a mixed address (second review, case 5), and a ring reset
that cleared the output registers at different times could forward a frame
with mixed bits (second review, case 6). SRAM address, data and mask
registers have no reset. ``rst_n`` must stay low for at least three ``clk``
cycles, and ``ring_rst_n`` for three ``ring_clk`` cycles.

* A core reset alone stops the datapath, drops ``m_axis_tvalid``, frees both
  banks and returns the register file to its reset values. The ring's copy of
  the core-ready level is cleared directly by ``rst_n``, so from the moment
  ``rst_n`` falls the node refuses every frame for itself until the core is
  ready again after its release (review R8). An access already started in
  the core is either performed once or not at all, and never with other data.
* A ring reset alone leaves the datapath running on its current registers.
  The ring output registers are cleared at a ``ring_clk`` edge, and after the
  release the node decodes and forwards nothing until it sees
  ``ring_in_frame`` low at a ``ring_clk`` edge (review R7). The ring's request
  to the core and its copy of the acknowledge are cleared only by ``rst_n``,
  so a ring reset never cuts an access that the ring has passed to the core.
  :doc:`interface` gives the edges at which each of these happens.

The modes are func (``test_mode`` = 0, ``scan_en`` = 0) and shift
(``test_mode`` = 1, ``scan_en`` = 1). In test mode the reset synchronizers
pass the reset pins through, and ``scan_en`` drives the test enable of every
clock gate. Every flop is a scan flop, in eight chains: chains 0 to 6 on
``clk`` and chain 7 on ``ring_clk``. The falling-edge wrapper registers sit at
the heads of their chains, ahead of every rising-edge flop, so no lockup
latch is needed, and every chain ends on a rising-edge flop near the south
scan pins (review R10).

Ports and budgets
-----------------

All port figures are measured from the clock arrival at a reference
register, the one nearest the mean arrival of its clock's registers. The
clock tree must bring every port register within 300 ps of its clock's mean
arrival at both corners (review R12).

=========================== ====== ====== ============================
Interface                   Dir    Edge   Budget
=========================== ====== ====== ============================
clk, rst_n                  in     north  rst_n asynchronous
smp_*                       in     west   3.3 ns input delay
chirp_start                 in     north  4.2 ns input delay
m_axis_tdata, tvalid, tlast out    east   5.4 ns output delay, 50 fF
m_axis_tready               in     east   5.4 ns input delay
ring_clk, ring_rst_n        in     north  ring_rst_n asynchronous
ring_in_*                   in     north  18 ns input delay
ring_out_*                  out    north  18 ns output delay
test_mode, scan_en, scan_in in     south  40% of the shift period
scan_out                    out    south  40% of the shift period
=========================== ====== ====== ============================

Every input is driven by ``sg13g2_buf_4``, and every output sees 20 fF, or
50 fF on the stream outputs, which cross the analog region.

``m_axis_tready`` arrives 5.4 ns into the 8.333 ns cycle. After the 0.25 ns
setup uncertainty and about 0.1 ns of flop setup that leaves about 2.6 ns.
It has three loads by the east pins, and at each it only chooses between
two values formed from registered state: the enable of the output register's
clock gate, the next ``m_axis_tvalid`` and the skid register's valid bit.
The data and ``m_axis_tlast`` flops load through that gate alone, and the
output register reaches the pins through buffers alone. The FIFO ahead of them is refilled from the previous cycle's
registered handshake, so ready never reaches it.

Size
----

The plan expected about 32,000 standard cells as placed and 0.8 mm² of cell
area. The first synthesis counted 51,642 cells at three taps, 55,415 at four
and 58,125 at five, so the block is built with three taps, the setting
nearest the plan (``runs/synthesis_taps.rst``). The excess lies in the
canceller (twice its estimate, because its eight 16 by 18 bit products a
cycle take about 10,000 cells in this library), the rotator, the FFT and the
register file, not in the taps. We therefore correct the planned size to
about 52,000 synthesized cells, 1.0 mm² with scan flops, and about 62,000
cells as routed, with clock tree and repair buffers. The die grows with it to
2400.96 by 1500.66 um (:doc:`floorplan`). No function was removed to reach
a size.

Release 1.1 keeps the outline frozen at RTL freeze. Its circular history and
the FFT's masked operands add about 6,000 cells for the power that they save
(``runs/power_recovery.rst``): 57,739 synthesized cells, 1.05 mm² with scan
flops, about 67,000 cells as routed, and 55.6% starting utilization.

Release 1.2 adds the saturation flags as an ECO on release 1.1's routed
layout: 40 registers, 248 copied gates and 23 inverters, with 72 repair
buffers, 383 cells added and 34 removed on the same outline (run 36,
``runs/eco_saturation.rst``).

Release 2.0 folds the saturation flags into the RTL and lays the block out
again on the same outline, with 93 groups of spare cells for metal-only
changes (:doc:`floorplan`, Spare cells): 58,189 synthesized cells, 1.06 mm²
with scan flops, 1,872 spare cells of 0.031 mm², about 69,700 cells as routed
and 56.6% starting utilization with the spares (``runs/spares.rst``).

Throughput
----------

At full load each receiver delivers 1024 samples a chirp, 4096 input cycles
in all, and the block sends 16 records of 64 words, 1024 words, so one word
every four cycles. The streamer can send a word every cycle while ready is
high. The workload run of the testbench measures the input sample cycles per
streamed word over whole chirps, which must be at most 4.

Speed grades
------------

The block comes in two grades on one layout. The specification's grade runs
``clk`` at 120 MHz (8.333 ns). Release 3.0 adds a 140 MHz grade (7.143 ns)
for a radar mode whose four receivers deliver 35 Msps complex each. Both
grades keep every figure of this document except the core clock, the
crossing bound, which is one core period, and the power at the workload,
which scales with the clock (29.1 mW at 140 MHz, the 120 MHz grade's
25.0 mW in energy per cycle). The layout is built and closed at 140 MHz and
signed off at both.

The ports keep their budgets in nanoseconds, since the paths beyond the
block's edges do not get faster with it. ``m_axis_tready`` therefore leaves
7.143 - 5.4 - 0.25 = 1.49 ns, less the flop's setup time, from the mean
clock arrival at the port registers to the flops that it selects. It must
still act in the cycle it arrives, and the stream's outputs still leave
straight from flops, so ready stays a late select of the output registers'
load and nothing else.

Latency in cycles does not change. The testbench holds the pipeline to the
cycle (the first band write 31 cycles after the chirp's last vector leaves
the input, and the reads that follow it), so release 3.0 splits work inside
the stages instead of adding stages, and the chirp bound keeps the 23
cycles, the FIFO wait of 12 and the 3 cycles of band 3 against its 60.

========================== =============================================== ==============================
Path at 140 MHz            Cause                                           Change
========================== =============================================== ==============================
SRAM read into capture     clock-to-output 6.4 to 6.7 ns in a 7.143 ns     the macros clocked 1.2 ns
                           period                                          ahead of the registers
                                                                           (:doc:`floorplan`)
Canceller products         four 16x10 or 16x9 products and a five-way sum  products registered as four
                           in one stage                                    pairwise sums, the last sum
                                                                           moved to the output stage,
                                                                           the weights registered twice
Ring address into the read one core period over the register file's read   the layout bounds the
multiplexer                multiplexer, long wires after routing           crossings 0.5 ns tighter
History into the bank      the tap's branch decoded ahead of the products  the branch registered one-hot
Polyphase into the FFT     the first stage's operand select decoded from   the completion flag and its
                           the bank's index                                receiver registered a cycle
                                                                           ahead
Stream ready               ready through the load logic of 66 flops        ready makes only the last
                                                                           choices
========================== =============================================== ==============================

The clock reaches the registers about 2.1 to 2.3 ns after the clock pin at
the slow corner (run 67), against 1.9 to 2.1 ns in release 2.1.1. Port
budgets count from the mean arrival at the port registers,
so that latency costs the ports nothing, and the tree keeps every port
register within 300 ps of its clock's mean arrival.

Power at the workload scales with the clock at 24.23 mW at 120 MHz in
release 2.1.1, which gives 28.3 mW at 140 MHz before any change, against
29.1 mW. The SRAM branch costs nothing, the canceller's added flops and the
leaves of seven sinks cost a few tenths of a milliwatt, and the first
layouts at 140 MHz read 28.0 and 28.2 mW in sign-off (runs 56 and 57,
``runs/grade_140.rst``). At 120 MHz the same layout then lies near
24.2 mW, against 25.0 mW.

