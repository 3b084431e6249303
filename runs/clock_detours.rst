Clock skew from nets round the macro strips (runs 2 and 3)
===========================================================

The clock tree came out balanced by the tree builder's own estimate, with
124 ps of skew on ``clk`` and 16 ps on ``ring_clk``, and hold met everywhere
after the repair at the clock-tree stage. At global route of run 2 hold
missed by 0.29 ns, on scan inputs between neighbouring flops:

.. code-block:: text

   u_canceller.c_index[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    1.47    1.18   -0.29 (VIOLATED)
   u_canceller.c_last$_DFF_P_/SCD (sg13g2_sdfrbpq_1)        1.46    1.18   -0.28 (VIOLATED)

The data path is one buffer in both reports. The capture clock grew by 0.39
ns, in two nets of the tree:

.. code-block:: text

                                                   placed   global route
   clkbuf_5_1__f_clk/X (sg13g2_buf_16)              0.133          0.265
   clkbuf_2_0__f_u_canceller__00007_/X (sg13g2_buf_4) 0.103        0.328

Their routes leave the box of their pins by hundreds of microns. Net
``clknet_3_1_0_clk``, for example, is driven at (1733, 862), just north of the
profile strip, and has a load at (1519, 412) south of it. Its route runs to
the east edge of the die and back. No vertical layer crosses a macro, and
the tree builder estimates its wires straight across the strips, so its
balance does not hold once the nets are routed. In run 10, 25 clock nets
left their pins' box by 140 to 800 um. They are upper levels of the ``clk``
tree and the roots of the gated subtrees of the canceller, the rotator and
the coupling unit, whose flops lie on both sides of the profile strip. Run 12
limits leaf clusters to 100 um across (``route_repair.rst``), and 12 such nets
are left, the longest detour 465 um.

Run 3 routed the clock nets on Metal4 and Metal5 alone, for their lower
resistance. It was worse, with hold at -0.41 ns and 0.94 ns of skew at global
route, since fewer tracks are left to go round a strip. A rebalancing of the
routed tree by the router's own tuning brought the skew to 0.75 ns but the
clock edges at the registers to 275 ps, over sign-off's 150 ps, so we kept
neither and went back to Metal2 to Metal5.

================================ ========== ========== ==========
Clock ``clk``                    Run 2      Run 3      Run 12
================================ ========== ========== ==========
Clock layers                     M2 to M5   M4 and M5  M2 to M5
Skew, tree builder               124 ps     114 ps     119 ps
Skew at global route             not kept   942 ps     n/a
Skew after routing, slow         n/a        n/a        0.49 ns
Worst hold before repair         -0.29 ns   -0.41 ns   -0.32 ns
================================ ========== ========== ==========

The skew is left as it is and paid for with hold delay, which the repairs after
global route and after extraction add. The port registers are not affected,
because they lie at the west and east edges, away from the strip crossings.
Sign-off found every one within 118 ps of its clock's mean arrival in
functional mode, against 300 ps in the plan and 500 ps in sign-off's own limit.
What stays open is the cause. A tree that crossed the strips only at their
ends, or a placement that kept each gated group on one side of the profile
strip, would remove most of the hold cells.
