Power recovery for release 1.1
==============================

Release 1.0 (commit aff37e0) signs off at 29.38 mW on the testbench's
workload, and release 1.1 aims at 25.0 mW or less with every other target
kept. This record starts from where that power goes.

Where release 1.0's power goes
------------------------------

``make power-breakdown`` (``scripts/power_breakdown.tcl``, in OpenROAD) reads
sign-off's own power table of every instance (``power/instances.tsv``), its
database of the layout, its typical SPEF and its activity file, and sorts the
instances by class and unit. The clock network is walked from the clock
ports: the planned region roots and trunk, the tree ahead of the clock gates,
leaf buffers of registers without a gate, the gates, and the buffers behind
them. It also times the registers again with every pin but the clock held
still, which gives the share of the registers' power that their clock pins
take. It was run on the folder of run 23, the release run of aff37e0:

.. code-block:: text

   class                          cells internal_mw switching_mw leakage_mw  total_mw
   clock_behind_gates               458     0.340     0.431     0.000     0.772
   clock_gates                      225     0.475     0.030     0.000     0.506
   clock_leaf_behind_gates         1897     0.720     0.829     0.001     1.549
   clock_leaf_without_gate           54     0.150     0.116     0.000     0.266
   clock_roots_and_trunk             10     0.177     0.172     0.000     0.349
   clock_tree_ahead_of_gates        158     1.034     0.937     0.000     1.971
   hold_cells                       561     0.055     0.033     0.000     0.088
   logic                          39886     2.853     5.075     0.005     7.933
   port_buffers                     129     0.027     0.011     0.000     0.038
   registers                       9349    11.342     1.162     0.007    12.511
   repair_buffers                  6773     0.364     2.083     0.001     2.448
   sram_macros                        6     0.948     0.002     0.002     0.952
   total                         188412    18.485    10.882     0.017    29.384
   register_clock_pins 5.968 mW (internal power with only the clock moving, within registers)

Fill, antenna, scan-enable and reset cells take under 0.002 mW together.
Glitch power is not in the figure, because sign-off's activity comes from a
simulation without cell delays, and it was not estimated here.

The registers take 12.5 mW, and 6.0 mW of that is their clock pins. The other
6.5 mW is data: a register whose Q moves, and a gated register whose D moves
while its clock is held low. In the kit's scan flop an edge of D with the
clock low costs about 0.02 pJ, twice a clock edge, because the master latch
is then open. Most gated banks here sit on a bus that moves with every
sample.

The clock network takes 5.41 mW, 1.97 mW of it in the tree ahead of the 225
gates, which runs at full rate, and 2.3 mW behind the gates. The 2,019 leaf
buffers drive 4.9 registers each on average, under the fanout limit of 8,
because many gated groups are small and the clock plan splits them by
region.

The repair buffers that timing-driven placement inserted (6,229 named
``rebuffer``) take 2.2 mW, more than all hold cells, port buffers and
scan-enable and reset trees together.

By unit, in mW (clock network, repair and hold cells are ``top_level``):

=============== ========= ====== ====== ======
Unit            Registers Logic  Gates  Total
=============== ========= ====== ====== ======
top_level       0.000     0.001  0.000  7.474
u_fft           2.780     1.715  0.078  4.573
u_polyphase     1.557     2.709  0.031  4.297
u_canceller     1.659     2.023  0.047  3.729
u_history       2.974     0.085  0.024  3.083
u_rotator       0.939     1.233  0.022  2.194
g_record        0.426     0.000  0.016  1.400
u_streamer      0.578     0.102  0.052  0.732
u_coupling      0.572     0.035  0.019  0.626
u_input         0.472     0.021  0.034  0.527
u_record_writer 0.290     0.005  0.012  0.307
u_regs          0.106     0.002  0.162  0.270
=============== ========= ====== ====== ======

``g_record`` holds the four record SRAMs (0.95 mW). The largest items, in
order:

#. Registers of the history lines (2.97 mW). Each receiver's line shifts all
   16 entries of 24 bits on every one of its samples, so 384 registers load
   where one entry of new data arrives.
#. The clock tree ahead of the gates with roots and trunk (2.32 mW), at full
   rate in every cycle, and the 225 gates themselves (0.51 mW).
#. FFT registers (2.78 mW), clocked at 6% of cycles on average but with D
   pins moving 29 million times a second each. The seven vector registers of
   every receiver all sit on the polyphase output, and the first radix-2
   stage reads the bank and the current sample in every cycle but loads only
   when a vector completes.
#. Repair buffers (2.45 mW with those of fanout, slew and load repair).
#. Logic of the polyphase bank, canceller and rotator (2.7, 2.0 and 1.2 mW),
   the multipliers.
#. Leaf buffers behind the gates (1.55 mW).
