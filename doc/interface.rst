Tethys-DEMUX interface
======================

This is what a user of ``tethys_demux`` sees at its ports and registers. The
signal processing behind it is in :doc:`specification`.

Parameters
----------

========= ======= ====================================================
Name      Default Meaning
========= ======= ====================================================
TAPS      3       taps per polyphase branch, 3 to 5
NODE      1       the block's node number on the register ring, 0 to 63
========= ======= ====================================================

Ports
-----

=================== ===== ===== =======================================================
Port                Dir   Width Function
=================== ===== ===== =======================================================
clk                 in    1     core clock, 120 MHz or 140 MHz
rst_n               in    1     core reset, active low, asynchronous to clk
smp_valid           in    1     a sample is on smp_rx, smp_i and smp_q
smp_rx              in    2     receiver of the sample
smp_i, smp_q        in    12    sample, two's complement
chirp_start         in    1     one-cycle chirp strobe from the sequencer
m_axis_tdata        out   64    stream word
m_axis_tvalid       out   1     stream word valid
m_axis_tlast        out   1     last word of a record
m_axis_tready       in    1     stream consumer ready
ring_clk            in    1     register ring clock, 25 MHz, asynchronous to clk
ring_rst_n          in    1     ring reset, active low, asynchronous to ring_clk
ring_in_data        in    8     ring byte from the previous node
ring_in_frame       in    1     ring_in_data is a frame byte
ring_out_data       out   8     ring byte to the next node
ring_out_frame      out   1     ring_out_data is a frame byte
test_mode           in    1     1 in scan test
scan_en             in    1     scan shift enable
scan_in             in    8     scan chain inputs
scan_out            out   8     scan chain outputs, 0 while test_mode is low
=================== ===== ===== =======================================================

Samples
-------

A sample is taken in every ``clk`` cycle with ``smp_valid`` high. Receivers
may come in any order, one sample a cycle at most. A receiver that is not
enabled for the current chirp has its samples dropped, and so has every
sample past a receiver's 1024th in a chirp. ``chirp_start`` is high for one
cycle, at least one cycle ahead of the chirp's first sample. A sample in the
strobe's own cycle belongs to the chirp that the strobe ends. At full load all
four receivers deliver 1024 samples each, in 4096 cycles.

No sample and no strobe is taken while the core is in reset, or at the first
two ``clk`` edges that see ``rst_n`` high.

Stream
------

The stream is AXI4-Stream. A word is transferred in a cycle with
``m_axis_tvalid`` and ``m_axis_tready`` both high. While ``m_axis_tvalid`` is
high and ``m_axis_tready`` low, the word and ``m_axis_tlast`` stay unchanged.
``m_axis_tvalid`` is low during a core reset.

Each complete, recorded chirp sends one record of 64 words per enabled channel.
The channel of receiver r and kept band b (band index 0 to 3 for bands 1, 3, 5
and 7) is ``4*r + b``. Records leave in ascending channel order, only for the
receivers that were enabled for that chirp, and ``m_axis_tlast`` is high on
word 63 of each record. Word w of a record holds:

=========== ==================
Bits        Content
=========== ==================
15:0        I of sample 2w
31:16       Q of sample 2w
47:32       I of sample 2w + 1
63:48       Q of sample 2w + 1
=========== ==================

Chirps leave in the order in which they completed. A chirp is not streamed
when it is short (a strobe came before every enabled receiver had delivered
1024 samples), when it had no enabled receiver, or when both banks were busy
as its first band sample reached the writer (an overrun). The short and
overrun counters count these cases.

Register ring
-------------

Frames
~~~~~~

A frame is seven bytes on ``ring_in_data`` with ``ring_in_frame`` high on each,
and frames are separated by at least one idle byte.

==== ===========================================================
Byte Content
==== ===========================================================
0    bit 7 read, bit 6 accept, bits 5 to 0 node number
1    register address, bits 15 to 8
2    register address, bits 7 to 0
3    data, bits 31 to 24
4    data, bits 23 to 16
5    data, bits 15 to 8
6    data, bits 7 to 0
==== ===========================================================

The node forwards every byte, idle bytes included, and its frame bit one
``ring_clk`` cycle later.
For a frame addressed to its node number, with the accept bit clear, the node
sets the accept bit in the forwarded byte 0 if the core is ready and no
access of this node is pending. The master sends frames with the accept bit
clear, and a frame that comes back without it is sent again. An accepted
write frame writes the data to the address. An accepted read frame reads the
address, and the node replaces the frame's data bytes with the result of the
previous read that it accepted. The first read after a core reset returns an
undefined value. A frame that is refused is forwarded unchanged.

The access starts when ``ring_in_frame`` falls after exactly seven bytes. A
frame with fewer or more bytes is dropped, even if the accept bit went out.
From the frame's last byte an access takes about nine ``ring_clk`` cycles,
and a profile access can wait 24 more core cycles, about five ring cycles. A
frame to this node that starts at least 17 bytes after the previous accepted
one, or 23 after a profile access, is accepted while the core is ready. One
that starts sooner may be refused, which costs time but no data.

What meets on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A ring access to a profile word and the datapath's read of the same macro
  never share a cycle. The ring access waits for a free cycle, at most 24
  cycles.
* A profile that is rewritten during a chirp gives each sample whichever word
  is in the macro when that sample reads it. Software should write profiles
  between chirps.
* A coefficient, weight, offset step or coupling enable written during a
  chirp takes effect at once, for every sample that reaches the unit
  afterwards. Software should write them between chirps.
* Receiver enables written during a chirp take effect at the next strobe. The
  stream of a chirp always uses the enables that were active for that chirp.
* I/Q swaps written during a chirp take effect at the next strobe too, so
  every sample of a chirp is taken with the swaps that were in force for that
  chirp.
* A write of RX_ENABLE, IQ_SWAP, CHIRP_CONTROL, CHIRP_STEP or START_PHASE in
  the strobe's own cycle is applied at the strobe after it.
* A chirp strobe while the streamer sends a bank changes nothing in that bank's
  stream.
* A read frame or a write frame that arrives while an access is pending is
  refused, and the master sends it again.
* A write to SATURATION in the cycle in which a stage reports a clamp for a
  flag that the write clears leaves that flag set. Flags whose data bits are
  0 are never touched by the write.

Resets
~~~~~~

* ``rst_n`` alone: the datapath stops within three ``clk`` cycles,
  ``m_axis_tvalid`` falls, both banks are freed, the register file takes its
  reset values, and the counters, the saturation flags, IQ_SWAP and the swaps
  in force clear. From the moment ``rst_n`` falls the node refuses every frame
  for itself. A frame whose byte 0 comes within two ``clk`` cycles plus two
  ``ring_clk`` cycles after ``rst_n`` rises is refused, and one that comes four
  ``clk`` cycles plus four ``ring_clk`` cycles after it or later is accepted.
  The ring keeps forwarding frames for other nodes. An access that the core
  had already started is performed once or not at all. A frame accepted
  before ``rst_n`` falls whose bytes end after the fall is not performed.
* ``ring_rst_n`` alone: ``ring_out_frame`` and ``ring_out_data`` are 0 from
  the third ``ring_clk`` edge after ``ring_rst_n`` falls, because the reset is
  synchronized, and the datapath and the register file keep
  running. The saturation flags keep their values and go on collecting, and
  IQ_SWAP and the swaps in force keep theirs. After the release the node
  forwards and decodes nothing until it sees ``ring_in_frame`` low at a
  ``ring_clk`` edge, the third edge that sees ``ring_rst_n`` high or a later
  one, so a frame cut by the reset is neither forwarded nor performed. A
  frame for this node whose end the node sees before the ring reset acts,
  that is at the first two ``ring_clk`` edges after ``ring_rst_n`` falls or
  earlier, is performed once, and the result of a performed read is returned
  by the next read.

Registers
---------

Addresses are register numbers, and every register is 32 bits. Bits outside
a register's fields read 0, and writes to them are ignored. Reads of an
unmapped address return 0, and writes to it are ignored. Writes to read-only
registers are ignored, except where a write clears a counter.

=============== ===================== ===== ========== ================================================
Address         Name                  Type  Reset      Content
=============== ===================== ===== ========== ================================================
0x0000          ID                    RO    0x54440003 block identifier, 0x54440002 in releases 1.2 to 2.0, 0x54440001 before
0x0001          RX_ENABLE             RW    0          bits 3:0 receiver enables, applied at the next strobe
0x0002          CHIRP_CONTROL         RW    1          bit 0 restart: the next strobe loads the start phases, then clears it
0x0003          COUPLING_ENABLE       RW    0          bits 15:0 subtract the profile of channel 15 to 0
0x0004          STATUS                RO    0          bits 3:0 active enables, 5:4 bank 0 state, 7:6 bank 1 state, 11:8 swaps in force
0x0005          CHIRP_COUNT           RC    0          strobes since reset, 16 bits, wraps; a write clears it
0x0006          SHORT_COUNT           RC    0          short chirps, 16 bits, saturates; a write clears it
0x0007          OVERRUN_COUNT         RC    0          chirps without a free bank, 16 bits, saturates; a write clears it
0x0008          SATURATION            W1C   0          bit 4s + r: stage s clamped a sample of receiver r, sticky
0x0009          IQ_SWAP               RW    0          bit r: take receiver r's samples with I and Q exchanged, applied at the next strobe
0x0100 + 8l + p COEFFICIENT           RW    0          bits 15:0 g_p[l], for l < TAPS
0x0200 + 2ch    WEIGHT_A              RW    0          bits 15:0 A.i, 31:16 A.q of channel ch
0x0201 + 2ch    WEIGHT_B              RW    0          bits 15:0 B.i, 31:16 B.q of channel ch
0x0300 + b      OFFSET_STEP           RW    0          bits 23:0 DF of band b
0x0304 + b      CHIRP_STEP            RW    0          bits 23:0 DP of band b
0x0308 + b      START_PHASE           RW    0          bits 23:0 S of band b
0x1000 + 128ch  PROFILE               RW    unknown    bits 15:0 K.i, 31:16 K.q of sample m of channel ch
+ m
=============== ===================== ===== ========== ================================================

Bank states in STATUS are 0 free, 1 writing, 2 full and 3 streaming. A counter
that is written in the same cycle as it would count is cleared.

SATURATION came with release 1.2. Its 16 flags are set by the pipeline as
the specification's saturation flags describe, with stage 0 the front end
(polyphase bank, phase offsets, FFT and sign correction), 1 the canceller, 2
the rotator and 3 the coupling subtraction. A write clears the flags whose
data bits are 1 and leaves the others, and a read clears nothing. A flag
whose clamp arrives in the same cycle as a write that clears it stays set, so
a clamp is never lost to the write that meets it. A flag is set no later than
the cycle in which the band sample that it concerns is written to its bank,
so a read that starts after a chirp's records are full shows every
saturation of that chirp.

IQ_SWAP came with release 2.1, for boards that route a receiver's I and Q
lines the other way round. Such a receiver sees a mirrored spectrum, and its
transmitter bands land in the wrong FFT bins. With bit r set, every sample of
receiver r is taken as ``smp_q + j*smp_i`` instead of ``smp_i + j*smp_q``,
before any processing, so the saturation flags and the records see the
exchanged sample. The exchange is exact, so the outputs stay bit-exact
against the model. A write is applied at the next strobe, as RX_ENABLE's is,
so that no chirp is processed half swapped, and STATUS bits 11:8 show the
swaps in force as bits 3:0 show the enables in force. A read of IQ_SWAP
returns the value written, which can differ from the swaps in force until
the next strobe. A block that reads ID as 0x54440003 has the register, and
earlier blocks read 0 at its address.

The flags are not kept per chirp. A ring access takes about nine ring
cycles, by which time the next chirp's first samples can already have set
flags, and a write of the value just read clears those too. A clamp near a
chirp boundary can therefore be reported with either chirp. The profile
registers are the coupling macros, whose contents survive a core reset and are
unknown at power-up. Scan shift drives the macros' request pins from the
chains, so a scan test can write any profile word, and the profiles must be
written again after one.
