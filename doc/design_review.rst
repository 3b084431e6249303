Design review
=============

The plan was read by reviewers who had no part in it, with only the
requirements and the plan in hand. They worked concrete cases through it and
reported the faults that they could show. A second reading of the plan found
six more cases (S1 to S6). Every row below was settled in
:doc:`specification` and :doc:`interface`, and names the test or run that
covers it. Test names are runs of the top-level testbench (``+test=NAME``)
unless they say otherwise.

========= ========= ================================================= ================================================= ==========================================
Case      Severity  Failing case                                      Fix                                               Covered by
========= ========= ================================================= ================================================= ==========================================
R1        serious   Subfilter taps ``h[8l+p]`` without the sign       ``g_p[l] = (-1)^l h[8l+p]`` held in the           model test ``test_band_separation`` and
                    ``(-1)^l``: a tone at the centre of band 3 comes  coefficient registers, and the DFT kernel         its negative case with the sign removed
                    out at 0.43 in bins 2 and 4 and zero in bin 3.    ``e^(+j2pi kp/8)`` written out.
R2        serious   Strobe a cycle after the last sample: the phase   A pending phase per band in chirp control, a      ``back_to_back``
                    advances at once and the previous chirp's last    flag on each chirp's first vector, and the
                    16 samples are rotated by an extra chirp step.    rotator takes the pending phase at that vector.
R3        moderate  The chirp phase only ever advances, so the phase  A start phase per band and a restart bit that     ``back_to_back`` (two frames with a
                    between transmitters differs in every frame.      the next strobe applies.                          restart, both bit-exact)
R4        serious   Complete, short, complete: the third chirp takes  Bank states free, writing, full and streaming,    ``chirp_errors``
                    a bank that the streamer has not read yet.        band samples tagged with their chirp, short
                                                                      chirps' banks freed.
R5        serious   The streamer reads the other bank only after a    A bank passes to the streamer as soon as its      ``workload`` (no strobe after the last
                    strobe, so the last chirp before a pause is       chirp is complete.                                chirp)
                    never sent.
R6        serious   Enables changed between chirps: the streamer      Enables latched with each bank.                   ``enables``
                    sends the older chirp with the new mask.
R7        serious   Ring reset released in mid-frame: a data byte is  Ring outputs cleared at a ring clock edge, no     ``ring_reset``
                    decoded as a header, and the fragment is          decoding or forwarding until an idle byte,
                    forwarded.                                        frames under seven bytes dropped.
R8        serious   The ring's copy of core-ready is still 1 for two  The copy is cleared directly by ``rst_n``.        ``core_reset``
                    ring cycles after ``rst_n`` falls, so a frame is
                    accepted by a core in reset.
R9        moderate  A core reset clears the read result while the     The read-result register has no reset.            ``core_reset`` (read in flight)
                    ring loads it.
R10       serious   Falling-edge wrapper flops at the chain tails     Falling-edge flops at the chain heads, chains     scan shift simulation; port timing of
                    lose a bit in each shift and miss the scan_out    ending on rising-edge flops by the south pins.    ``scan_out`` in both modes at sign-off
                    budget.
R11       moderate  The planned cell area was below the scan flops    Estimates corrected, die computed from the        ``runs/synthesis_taps.rst``;
                    alone, so the die would start near 60%.           first synthesis, TAPS chosen from the counts.     ``make check-floorplan``
R12       moderate  Stream registers at the far east edge get about   Every port register within 300 ps of its          clock report script; sign-off port
                    2.2 ns of insertion delay.                        clock's mean arrival at both corners.             timing
R13       moderate  Ungated wrapper registers clock every cycle at    Wrapper registers gated by the macro access.      power-ratio script on ``idle`` and
                    idle, about 25% of full-load power.                                                                 ``workload``
R14       moderate  A burst keeps the profile macros busy for 24      Burst bound 24 cycles, frames 17 bytes apart,     ``ring``
                    cycles, and a frame 15 bytes behind is refused.   a refused frame is resent.
S1        serious   Ready high one cycle in four with strobes every   A bank is given when the chirp's first band       ``backpressure`` (average rate, no
                    4096 cycles: at the third strobe one bank still   sample reaches the writer, about 50 cycles after  chirp lost)
                    streams and the other waits, so one chirp in      the strobe.
                    three is lost.
S2        serious   With ``x[8(m-l)-p]`` a vector completes on the    The input is indexed ``x[8(m-l)+7-p]``, so a      model tests; every bit-exact run
                    chirp's first sample and mixes in the previous    vector completes on its eighth sample with all
                    chirp, and eight vectors can meet a four-entry    entries from one chirp.
                    FIFO.
S3        serious   Chirps with no receiver enabled take both banks,  A chirp that delivers no vector takes no bank.    ``chirp_errors`` (disabled chirps, then a
                    which never fill, and recording stops until                                                         normal one)
                    reset.
S4        serious   A short chirp's tail carries the same bank tag    The writer closes a chirp only at the next        ``chirp_errors`` (short chirp with its
                    as the next chirp in that bank and can mark it    chirp's first band sample, and the tail lands in  tail in flight)
                    full early.                                       its own bank.
S5        serious   ``rst_n`` asserted during a profile write clears  Both edges of each reset are synchronized, and    ``core_reset`` (reset during a profile
                    the address register before the falling-edge      SRAM address, data and mask registers have no     write, neighbours read back)
                    copy and writes the sample elsewhere.             reset.
S6        serious   An unsynchronized ring reset clears the output    Both edges of the ring reset are synchronized,    ``ring_reset`` (reset while forwarding)
                    registers at different times, so a frame leaves   and the local accept state is taken from the
                    with mixed bits.                                  forwarded accept bit.
========= ========= ================================================= ================================================= ==========================================

Power recovery of release 1.1
-----------------------------

The circular history, the two-level clock gates and masked data of the
history and the FFT, and the operand isolation proposed for the canceller,
coupling and streamer (``runs/power_recovery.rst``) were reviewed in the same
way by reviewers who had no part in them, with the requirements, the plan and
the change in hand. They ran an old-against-new differential bench (both
datapaths side by side, 90 runs at three, four and five taps, random receiver
order, bursts, pointer wrap, short and back-to-back chirps, enable changes and
core resets in mid-traffic, backpressure), in which every stage output and
every streamed word matched, and laid the change out on the frozen outline.

========= ========= ================================================= ================================================= ==========================================
Case      Severity  Failing case                                      Fix                                               Covered by
========= ========= ================================================= ================================================= ==========================================
P1        serious   With the canceller's FIFO hold selects on the     The canceller, coupling and streamer isolation    run 30 and the record run: setup met
                    frozen outline, setup fails at the slow corner    was not taken. It saved 0.25 mW for 3.9% more     without it (``runs/power_recovery.rst``)
                    (-1.65 ns on 73 endpoints, a weight register      cell area.
                    north of the coupling strip driving a product
                    south of it); without them it closes.
P2        moderate  The history and FFT add about 6,000 synthesized   The floorplan builds on the frozen outline; the   ``make check-floorplan``; sign-off's
                    cells. With a die sized from the netlist the      specification's size is corrected; starting       ``goals`` and ``placement``
                    die-area goal fails (3.77 against 3.60 mm²), and  utilization 55.6%.
                    on the frozen die the starting utilization is
                    above 54%.
P3        minor     A register with asynchronous reset on a gated     None needed: in silicon the reset acts on its     every testbench run; ``make
                    clock (history pointer) stays at its random       level. Every bench drives a falling edge of the   reset-xcheck``
                    start in a two-state simulation whose reset       reset.
                    never falls, because no clock edge comes.
P4        minor     The mutant draw on the new RTL holds the request  None in this release, because the testbench is    ``make bench`` (probes on);
                    gate of ``g_record[1].u_macro`` stuck to the new  held as release 1.0 left it. The check passes     ``make signoff-function``
                    access, which sign-off's build of the testbench   at 26 of 30, the bar, so one more survivor would
                    (without the RTL probes) cannot show.             fail it.
========= ========= ================================================= ================================================= ==========================================

No reviewed layout, nor the record run, split a group behind two levels of
gates across regions, so one review moved eight history entries and three and
a half FFT receivers across regions by hand and ran the clock plan: every copy
of a receiver or line gate stood beside the copies of its entry gates, and
the plan's netlist was proven equal to the placed one register by register.
The scan shift simulation passed through both gate levels. Not covered:
capture-mode test coverage through the two gate levels, and glitch power.

Saturation flags of release 1.2
-------------------------------

The SATURATION register and the plan of its ECO on release 1.1's routed
database were read before the patch was written, by a reviewer with no part
in them, with the requirements, the plan, the change and release 1.1's
layout in hand. The reviewer traced the cases through the RTL of release
1.1, checked the clamp conditions of the FFT's folded rounding against the
model over 600,000 cases, and measured room, clock leaves and slack in the
routed database. E1 to E6 are the faults found, and the rows after them the
cases that were worked through without one.

========= ========= ================================================= ================================================= ==========================================
Case      Severity  Failing case                                      Fix                                               Covered by
========= ========= ================================================= ================================================= ==========================================
E1        serious   The plan joins each new flop to its nearest clock The ECO script joins a flop only to a leaf with   ECO layout log (leaf and distance of
                    leaf. 355 of 2,055 leaves already drive 8 sinks,  fewer than 8 sinks, and places the flop beside a  each new flop); sign-off's
                    the fanout limit: the polyphase clamp flop's      register of that leaf. It stops if no leaf of     ``electrical`` and ``clocks``
                    nearest leaf would take 9, and all 16 flags       the flop's gate group has room.
                    would join one north leaf and give it 17.
E2        moderate  Every free site of the routed database holds a    Fill goes only under and beside each new cell     sign-off's ``frozen`` on the ECO
                    fill cell (1.34 mm²), so with every start cell    (12 um each side, one row up and down), the gaps  layout; ``runs/eco_saturation.rst``
                    locked no new cell can be placed. Removing all    are filled again after routing, and all other
                    fill would count against the frozen placement.    fill stays as it was.
E3        moderate  The bench, its cases and the model still expect   The patch updates the model (flags, clear,        all twelve runs of the patched bench;
                    ID 0x54440001, the ring case writes 0x0008 as an  reset, ID), the bench's ID, and the generator:    ``make signoff-function`` (folded in
                    unmapped address, and the reset-value reads stop  the unmapped probe moves to 0x0009 and 0x0008     release 2.0)
                    at 0x0007.                                        joins the reset reads.
E4        minor     "No saturation is lost" read as a promise per     The interface says that the flags are not kept    :doc:`interface` (SATURATION)
                    chirp: a clear written about 160 cycles after a   per chirp and that a clamp near a chirp boundary
                    read erases the next chirp's early flags.         can be reported with either chirp.
E5        minor     The coupling flag is set one cycle before the     The patched bench reads SATURATION as soon as     ``idle`` (from release 1.3 a read timed
                    macro write, but a bench read lands 70 or more    the stream offers the bank's first word, about    to the write of the clamped coupling
                    cycles later, so a clamp bit late by about 20     36 cycles after it. A flag late by 60 cycles      sample, without slack); ``make
                    cycles would pass.                                fails that run, one late by 20 still passes.      visibility-fails``; the other flags are
                                                                      Release 1.3 adds a read timed to the write.       still read after the bank fills
E6        minor     Nearest-chain stitching would put all 16 flags    The closest places are taken first, with no core  ECO layout log; ``build/eco/scan_chains
                    on two chains and unbalance them.                 chain longer than an equal share: seven chains    .txt``; scan shift simulation of the
                                                                      of 1,329.                                         ECO netlist
E7        none      A clear and an event on the same flag in one      (no fault) The event wins; other flags are set    ``idle`` (clear during a stream of
                    cycle, and on different flags.                    or cleared on their own.                          clamps); the same-cycle race is not
                                                                                                                        observable from the ports
E8        none      Each reset alone in mid-traffic and an access in  (no fault) Events are gated by stage valids that  ``idle`` (both resets in the saturation
                    the first cycle after it ends.                    ``rst_n`` clears; ``ring_rst_n`` leaves the       series); ``core_reset``, ``ring_reset``
                                                                      flags.
E9        none      A read right after a chirp's records fill.        (no fault) Coupling output and clamp load at      ``idle`` (read right after the bank
                                                                      edge T, the flag and the bank's full state at     fills)
                                                                      T+1, the macro write at T+2.
E10       none      RTL clamp conditions against the model's sat()    (no fault) The FFT's folded even and odd bins     model tests (``SaturationTest``);
                    calls, stage by stage.                            clamp exactly where the model's rounding or sign  ``saturation`` and ``idle``
                                                                      correction does. The even bins' I clamp of the
                                                                      sign correction cannot be reached.
E11       minor     Flag paths from the west strip and the south band The review found no fault by estimate (paths      ECO timing at the slow corner
                    to the register file within one period.           across the middle strip have 2.99 ns of slack,    (``runs/eco_saturation.rst``)
                                                                      the FFT clamp cone 0.3 to 0.5 ns). Routed, the
                                                                      copied odd-bin cones of the FFT clamp missed by
                                                                      0.32 ns, and repair on the new cells alone
                                                                      closed them.
========= ========= ================================================= ================================================= ==========================================

The review did not have the ECO netlist, so its crossings, equivalence and
slack cases rest on release 1.1's paths. They were checked afterwards on the
ECO's layout (``runs/eco_saturation.rst``).

Findings on release 1.2
-----------------------

The review of what release 1.2 landed found four items. Each is settled by
the test or run named, in the patch's tests where a test was asked for, and
neither the ECO's RTL nor its layout changed for them.

===== ================================================= ================================================= ==========================================
Item  Finding                                           Outcome                                           Settled by
===== ================================================= ================================================= ==========================================
R1    The visibility bound had no check: a flag late by The idle run times a SATURATION read to the       ``idle``; ``make visibility-fails``
      up to about 40 cycles passed the patched bench.   write of a clamped coupling sample, without       (flags one cycle late fail); the other
                                                        slack. The bench before passed flags 52 cycles    stages' flags are not held to the bound
                                                        late.
R2    The record said that the shift-mode path from     No cell or wire of the path changed. The 86 ps    ``runs/eco_saturation.rst`` (timing of
      ``u_ring.ring_address[12]`` to                    came from the coupling of three new or longer     both layouts on sign-off's parasitics,
      ``u_regs.ring_rdata[24]`` lost 86 ps with         neighbouring nets, and 78 ps return when their    with nets' parasitics swapped)
      registers the ECO did not change, and guessed     parasitics are taken from release 1.1.
      nothing about its cone.
R3    Three lost-reset mutants survive.                 No run within the specification can show them:    ``runs/eco_saturation.rst`` and the
                                                        two valids are cleared at the reset's first       patched ``tests/README.rst``; the
                                                        clock edge, and the bank counter is loaded        four-state reset check with each reset
                                                        before it is read. A test-mode reset pulse        tied off
                                                        shorter than a cycle shows two of them.
R4    The FFT's even bins and subtracting odd sites     Twelve directed chirps clamp every reachable      ``idle``; nine single-site mutants made
      clamped only together with every other stage.     site alone. Bin 0 I and bins 2, 4 and 6 can       by hand fail it
                                                        never clamp.
===== ================================================= ================================================= ==========================================

Release 2.0: the fold and the spare cells
-----------------------------------------

The fold of release 1.2's patch into the sources and the first plan of the
spare cells were read by a reviewer with no part in them, with the
requirements, the plan, the fold's commit, the patch, and a floorplan and a
routed trial layout with the first spares in hand. The reviewer applied the
patch to a checkout of release 1.3 and compared it with the fold, recomputed
the spares' reach from the Liberty tables and their coverage from every site
of every row, and read the trial's sign-off report. F1 to F4 are the faults
found, and the rows after them the cases worked through without one.

========= ========= ================================================= ================================================= ==========================================
Case      Severity  Failing case                                      Fix                                               Covered by
========= ========= ================================================= ================================================= ==========================================
F1        major     The first plan hung 110 spare flops on ``clk``    Each region's spare flops hang on a spare clock   sign-off ``power`` and ``goals``, and
                    with tree branches of their own. Sign-off read    gate whose enable is a spare flop held in reset,  ``make power-ratio`` (24.10 mW, idle
                    25.46 mW at the workload against the 25.0 mW      so that timing sees them clocked and the closed   12.4%, two receivers 57.8% in the
                    goal (0.56 mW in the flops, the rest in 120 more  gate leaves them and their tree without dynamic   trial run 44); ``runs/spares.rst``
                    clock buffers and 22.6 mm of clock wire).         power. Tying their clocks, or a gate with a
                                                                      constant enable, leaves them unclocked
                                                                      (sign-off's ``constrained``), and hanging them
                                                                      on the nearest leaf broke the clock slew limit.
F2        major     The reach of 280 um rested on the rising arc of   ``scripts/spare_reach.py`` takes the worse arc of ``make spare-reach``; :doc:`floorplan`
                    a size-1 NAND2 at 180 to 300 fF. With its         the feeding NAND2 and of every spare output at    (Spare cells)
                    falling arc and the real loads a fix cost 0.70 ns 23 to 65 fF: 212 um for 0.5 ns. The size-1
                    at 280 um, and 1.43 ns through the size-1 NOR4.   NOR4, NAND4 and XOR gave way to cells that drive
                                                                      like a size-1 inverter or better.
F3        minor     Four points at the east core edge lay 280.2 to    The placing script counts a point as reached only ``make check-floorplan`` (every kind, the
                    281.6 um from the nearest NAND2, and the check    when every cell of a group is in reach, and both  rows' ends), ``make check-spares-fails``
                    passed them: its grid stopped 10.9 um short of    sample the rows' ends.
                    the core edge and the placement measured from
                    group centres.
F4        minor     The plan's text claimed two groups in reach of    The text says what the layout shows: 96% of the   :doc:`floorplan` (Spare cells)
                    every point east of the strips (3.9% had one),    points east of the strips reach two groups, and
                    gave a wrong group width and inverted the wire    the groups added for reach stand at the west edge
                    capacitance's corner.                             and the ends of the strips.
F5        none      The lock against the folded ``tests/``, and       (no fault) The patch applied to release 1.3       ``signoff lock``; sign-off ``bench``
                    ``design.json``, ``CASE_DIR`` and the crossings   gives the fold's ``rtl/`` and ``model/``          and ``crossings``
                    against the ECO's configuration.                  exactly, the generated cases equal the lock,
                                                                      ``CASE_DIR`` falls back to ``tests/cases/``, and
                                                                      the crossings are the ECO's.
F6        none      Spares against the keep-outs, the pins and the    (no fault) The nearest spare stands 15.7 um       ``make check-floorplan``
                    via stacks of the TopMetal1 straps.               outside a keep-out, none overlaps a pin or
                                                                      another cell, and no spare signal pin comes
                                                                      within 0.18 um of a Via1 array.
F7        none      Routing, the capture flops' rows, the scan        (no fault) Global route overflowed no more than   trial sign-off runs 42 to 44;
                    chains and the other sign-off checks with the     without spares, the rows in front of the macro    ``make scan-shift``; ``make
                    spares in the layout.                             pins stay free, the spare flops stay out of the   equivalence-scan``
                                                                      chains, the proofs pass with the spares in the
                                                                      netlist, and every tie cell drives eight inputs,
                                                                      the Liberty's fanout limit.
========= ========= ================================================= ================================================= ==========================================

F1 and F2 changed the plan. The review read the first spares, run 42 of
``runs/spares.rst``, and the plan that came from it is runs 43 to 46.

Release 2.1: the I/Q swap on the spare cells
--------------------------------------------

The change (IQ_SWAP, :doc:`interface`) and the plan of its metal-only ECO
were reviewed before the patch and the layout were written, with release
2.0's DEF, netlist and timing at hand. The review worked through where the
swap sits, a write in mid-chirp and in the strobe's cycle, each reset, the
clocks and scan of the spare flops, the read path, the spares by kind and
the long nets.

========= ========= ================================================= ================================================= ==========================================
Case      Severity  Failing case                                      Fix                                               Covered by
========= ========= ================================================= ================================================= ==========================================
G1        major     The plan's scan rule took the nearest links of    The ring_clk chain takes no spare flop, no link   ``make eco-checks`` (scan shift through
                    all eight chains. Chain 7 is the ring_clk chain,  beside a synchronizer stage is used, and each     every chain of the ECO netlist),
                    where the flops of group 69 would sit between     flop joins one of the shortest core chains:       ``make eco-check-floorplan``; sign-off
                    two synchronizer stages and miss hold by about    1330 or 1331 flops in each (``eco/edit.tcl``).    ``slack`` in shift mode
                    0.3 ns in shift, and by distance alone chain 5
                    would take seven of the nine flops.
G2        major     The plan left the spare flops' RESET_B pins       The cones give every net of the core reset tree   sign-off ``equiv`` and ``rtl`` (resets),
                    open. On their tie they hold iq_swap at 0, the    as equal candidates and the layout takes the      ``electrical`` (fanout); bench
                    nearest core-reset leaves carry 8 loads already,  nearest with room. s_swap, which has no reset in  ``core_reset`` and ``ring_reset``
                    and the nearest net with room near group 69 is    the RTL, takes a tie-high net with room.
                    the raw rst_n branch.
G3        minor     Three of the stage clock's leaves near s_i and    The spare flop of s_swap (group 10) takes leaf    sign-off ``clocks``; ``make eco-checks``
                    s_q are full. From group 08 the only free leaf    3 of the stage clock, about 211 um away, for an   (clock report)
                    is 498 um away, about 255 ps of slew against the  estimated 116 ps at the typical corner.
                    150 ps limit.
G4        minor     The plan's power figures for opening a spare      Corrected: run 42 had 110 spare flops on clk      sign-off ``power`` and ``goals``;
                    clock gate were wrong. Opening the north gate     (+1.71 mW), so the north band's 60 flops and 45   ``make power-ratio`` on the ECO layout
                    costs about 0.55 to 0.93 mW (24.7 to 25.0 mW),    tree buffers cost 0.55 to 0.93 mW. The flops go
                    the nine flops on leaves about 0.08 mW.           on leaves and every spare clock gate stays shut.
G5        minor     Random patterns find the identifier's departure   Every register whose input depends on a new       sign-off ``equiv`` and ``rtl``;
                    at address 0 with about 2**-17 per pattern, so    register is compared over all patterns of its     ``make eco-equivalence``
                    ten thousand patterns miss it.                    support where that has at most 20 inputs, and
                                                                      taken as changed otherwise (``eco/cones.py``).
                                                                      read_change bits 0 to 3 and 8 to 11 are found.
G6        minor     At the input stage register only 4 groups lie     The swap sits at the history's input, where 7     ``build/eco/spares.tsv`` (every spare
                    within reach, about 18 muxes against 27 (24 and   groups offer about 28 muxes. A mux2 that is not   within 212 um of its cone's box);
                    the select). A greedy order can still leave the   the nearest way gives way to an a21o or a21oi     ``runs/eco_iq_swap.rst``
                    select unplaced.                                  with a nor2 and an inverter of one group.
G7        none      The swap's paths through spares at the slow       (no fault) The s_i and s_q paths into the         sign-off ``slack``
                    corner.                                           history had 4.97 to 5.18 ns of slack, and the
                                                                      spares add 0.42 to 1.05 ns.
G8        none      The four active_swaps nets of up to 1.56 mm.      (no fault with a source buffer) Nets longer than  sign-off ``electrical`` and ``slack``
                                                                      twice the reach get spare buffers on the way,
                                                                      and no net drives more than 8 pins.
G9        none      A write in mid-chirp and in the strobe's cycle,   (no fault) accept and s_swap read the old enables bench ``iq_swap`` and ``enables``
                    and a sample in the strobe's cycle.               and swaps in the strobe's cycle and both change
                                                                      at the same edge, and s_swap moves with its
                                                                      sample on the same gated clock.
G10       none      The read path through read_change for 0x0000,     (no fault) Only 0x0000, 0x0004 and 0x0009 change, bench ``ring``
                    0x0004, 0x0008 and 0x0009.                        and the new decodes include page 0.
G11       none      Crossings, X after reset and the metal-only       (no fault) No new crossing source, s_swap is      sign-off ``crossings`` and ``frozen``;
                    rule.                                             masked until its sample is valid, and the fill    ``make eco-checks`` (reset check)
                                                                      stays.
========= ========= ================================================= ================================================= ==========================================

G1 and G2 changed the plan before the layout was made, and G3 and G6 chose
the spares of s_swap and of the muxes.

Release 2.1.1: the ECO's equivalence reference
----------------------------------------------

A review of release 2.1 as it landed found the change well placed and one
fault in how its equivalence was judged.

========= ========= ================================================= ================================================= ==========================================
Case      Severity  Failing case                                      Fix                                               Covered by
========= ========= ================================================= ================================================= ==========================================
H1        major     Sign-off's equiv of release 2.1 left 45 to 50     The reference keeps release 2.0's synthesized     sign-off ``equiv`` of the ECO (every point
                    products of the polyphase bank undecided, and     module of every unit whose source and             decided, runs 51 to 53); ``make
                    the pending row called it a limit of the          parameters the patch leaves as they are (nine     eco-reference-fails``; ``make eco-equivalence``
                    command. The command did what it documents (an    units, 14 instances); the top and the four        (``tools/README.rst``); ``runs/eco_iq_swap.rst``
                    undecided point fails equiv). Its reference was   changed units come from the patched copy's
                    a fresh synthesis of the whole patched RTL,       synthesis (``eco/reference.py``). The units are
                    which builds the unchanged multipliers otherwise  chosen from the sources, and the build stops if
                    than release 2.0's cells, which a metal-only      a changed unit would be taken from release 2.0.
                    ECO keeps. Patience 3, patience 12 and the        The pending row and ``make eco-unchanged-cones``
                    project's own netlist proof were one approach     left.
                    tried three times.
========= ========= ================================================= ================================================= ==========================================

H1 changed the ECO's reference netlist and nothing else: the RTL, the patch,
the layouts and the limits are release 2.1's.

Release 3.0: the 140 MHz plan
-----------------------------

The plan of the 140 MHz grade (:doc:`specification`, Speed grades, and
:doc:`floorplan`, Clock structure) was reviewed from those documents alone,
without the RTL, by working the latency bound, the canceller's FIFO, ready,
the SRAM timing, power and the crossings through it. The FIFO bound, the
canceller's longest busy stretch of 24 cycles, the request side of the SRAMs
and the capture hold at the fast corner were found sound.

========= ========= ================================================= ================================================= ==========================================
Case      Severity  Failing case                                      Fix                                               Covered by
========= ========= ================================================= ================================================= ==========================================
I1        major     Closure at 140 MHz was not shown: run 55 missed   Each run is recorded with its commit, and the     sign-off of both grades
                    setup by 0.210 ns in the flow's own extraction,   same routed layout is signed off at 7.143 ns and  (signoff/tethys_demux_140.toml,
                    the canceller change was in no run, and no layout at 8.333 ns.                                      signoff/tethys_demux.toml) in the record
                    was signed off at 120 MHz.                                                                          and release runs; run 59
                                                                                                                        (runs/grade_140.rst)
I2        major     The canceller's change was undefined: the         The specification's table says it. The copies are the bench's cycle-exact runs and make
                    pairwise sums, the output stage that now holds    of the canceller's weight operand registers (64   test; run 59's paths (products into
                    the four-way sum, and what the weight copies are. flops), loaded in the same cycle as before, so a  outputs +0.84 ns placed)
                                                                      weight write takes effect as it did.
I3        major     The SRAM branch was read as ungated, so an idle   No change: the macros' clock pins were never      the bench runs; make power-ratio at 140
                    macro would repeat its last access every cycle.   gated. The request gate stays open for one edge   MHz (idle 11.5%, run 59)
                                                                      after the last access, so the enables fall. The
                                                                      specification now says so (Memories).
I4        major     The macro's minimum period and pulse width were   The macro's Liberty has no minimum period and a   sign-off slack (pulse width items) in the
                    not checked at 140 MHz.                           0.4 ns minimum pulse width on A_CLK, which sign-  record and release runs
                                                                      off times at every corner.
I5        minor     The SRAM lead was given for one macro and one     make clock-report lists every macro's clock       make clock-report; doc/interface.rst
                    corner, and scan shift writes the profile macros. against its request and capture registers at both
                                                                      corners (1.38 to 1.54 ns slow, 0.52 to 0.63 ns
                                                                      fast, run 59). The interface says that profiles
                                                                      must be written again after a scan test.
I6        minor     Ready has less than 1.49 ns once flop setup,      Ready stays a select of the output and skid       sign-off port timing of m_axis_tready in
                    derate and port skew are taken, and it must not   registers' loads. Sign-off times it from the mean both grades; the bench's backpressure run;
                    reach a clock-gate enable.                        arrival, with the skew of the port registers in   make reset-xcheck
                                                                      the timing.
I7        minor     The FIFO wait was stated as 12 cycles here and 9  The specification keeps 12 as a bound, which      the record writer's assertion in every
                    in the plan; the worst chirp latency works out at gives 38 cycles against 60.                       bench run
                    35 cycles.
I8        minor     The crossing bound's treatment of clock latency   The constraints bound the crossings with          sign-off constrained and sdc; open item
                    and the synchronizers' resolution time at 7.143   -ignore_clock_latency. The synchronizers' MTBF at
                    ns were not stated.                               140 MHz was not computed, and is listed open.
I9        minor     Power arithmetic left out leakage and the growth  Both grades are measured on the same layout.      sign-off power at both grades; run 59 read
                    of the clock tree and repairs.                                                                      28.05 mW at 140 MHz
I10       minor     The spare reach assumes 0.5 ns of slack, which    The reach stays 212 um, for fixes off the         make check-floorplan; doc/floorplan.rst,
                    the tightest paths at 140 MHz lack, and opening a tightest paths, and this is listed open. A spare  Spare cells; open item
                    region's spare clock gate costs about 1.1 mW at   flop should join a clock leaf beside it, which
                    140 MHz.                                          now has a free sink, rather than open its
                                                                      region's gate. Tie cells follow the input count
                                                                      (six a group).
I11       minor     Constraints and hand-off per grade were missing.  The constraints take the period from              signoff/tethys_demux_140.toml; make views
                                                                      CORE_PERIOD_NS, a sign-off configuration judges   (tethys_demux_120_func.sdc); make views-
                                                                      each grade, and the views hold the SDC of each    readback
                                                                      mode at both grades.
========= ========= ================================================= ================================================= ==========================================

I3 and I4 rested on figures that the plan did not give, and changed nothing
in the design. I8 and I10 stay open in the release notes.

