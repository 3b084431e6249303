Own checks on the routed layout
===============================

We ran the four project checks that the sign-off does not make on the final
layout of run 12 (RTL of commit 5932ee5), with ``make final-checks``: the
netlist ``build/final/tethys_demux.v``, the routed database and the
extracted parasitics of each corner. All four passed. Each has a ``-fails``
target, and each was seen to fail on its bad input on the placed netlist
(a scan input tied low, a control flop's reset tied off, a 1 ps arrival
limit and power bars of 0%). Those proofs were not repeated on the routed
layout.

Scan shift
----------

Shift mode, both clocks at 40 ns, a walking one and a random pattern through
every chain. The falling-edge heads return each bit one cycle early, as
expected for a chain that starts on them.

.. code-block:: text

   chain clock     flops falling  latency compared  mismatch
   0     clk        1321      40     1320     4544         0
   3     clk        1321      39     1320     4544         0
   7     ring_clk    102       0      102     5762         0
   scan-shift: PASS, 8 chains, 5864 shift cycles

Four-state reset
----------------

Every flop starts unknown, both resets act for a few cycles and are
released, and the control outputs are sampled for 25 ring cycles.

.. code-block:: text

   RESET m_axis_tvalid unknown in 0 of 142 samples
   RESET m_axis_tlast unknown in 0 of 142 samples
   RESET ring_out_frame unknown in 0 of 142 samples
   RESET scan_out unknown in 0 of 142 samples
   reset-xcheck: PASS

The same check had failed on the placed netlist of commit 16601e3, where
``m_axis_tlast`` had no reset. Commit e0d5952 added the reset.

Clock arrivals
--------------

.. code-block:: text

   slow   clk        rise  8971 sinks  1.978 to 2.413 ns  skew 0.436 ns
   slow   port registers  clk -92 to +18 ps, ring_clk -4 to +6 ps from the mean
   fast   port registers  clk -60 to +23 ps, ring_clk -2 to +4 ps from the mean
   clock-report: PASS

Every port register lies well within 300 ps of its clock's mean arrival at
both corners (review R12). The report also lists each SRAM's clock pin
against its wrapper's request and capture registers, for reading only.

Power ratios
------------

Standard-cell power at the typical corner, macros excluded, from the
testbench's workload, idle and two_rx runs on the routed netlist, with the
extracted wires and propagated clocks.

============ ========== ============= =====
Run          Cells, mW  Of full load  Bar
============ ========== ============= =====
workload     34.54      100%
idle         3.05       8.8%          15%
two_rx       19.23      55.7%         60%
============ ========== ============= =====

No clock gate was open for more than 1% of the idle window (0 of 167),
which answers review R13. The activity comes from a zero-delay simulation,
so glitches are not counted.
