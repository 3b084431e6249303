Global route capacity (runs 1 and 2)
====================================

The first global route took the layer adjustments that are common for large IHP
blocks: 65% of the capacity off Metal2, 50% off Metal3 and 15% off Metal4 and
Metal5. It ended with 597 tracks over the reduced capacity before repair and
541 after, on Metal2 mostly:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          240980         70674           29.33%             0 /  9 / 495
   Metal3          417901        135378           32.39%             1 /  0 / 12
   Metal4          691446        142798           20.65%             0 /  3 / 85
   Total          2247269        560021           24.92%             2 / 12 / 597

The die as a whole uses a quarter of its routing, and 0.2% of it was asked for
more than the detailed router can fill. The overflow sits in the
canceller, whose 15,000 cells are packed into the middle of the south band
below the profile strip, and in the mouth of the gap between the two profile
macros above it. Metal2 there reaches the pins of densely placed cells and
carries the vertical wires into the gap, so the reduction of 65% left it too
few tracks. The placement is not at fault as a whole, so we kept it and gave
the lower layers back some capacity.

Run 2 took 45% and 35% off Metal2 and Metal3, and the final choice (from run
4 on) 35% and 25%, with 15% on Metal4 and Metal5 throughout:

=============================== ========== ========== ==========
Adjustment Metal2 / Metal3      65% / 50%  45% / 35%  35% / 25%
=============================== ========== ========== ==========
Overflow before repair          597        68         11
Overflow after repair           541        32         4 to 32
Usage of the routing            24.9%      23.2%      22.1%
Detailed route markers          not run    not run    0
=============================== ========== ========== ==========

Every overflow left is against the reduced capacity, with free tracks below
it, and the detailed router closed every run from run 4 on without a marker
in about 20 seconds. Note that the gcell edges over the reduced capacity are
never quite zero, since the gap between the profile macros stays the tightest
place on the die.
