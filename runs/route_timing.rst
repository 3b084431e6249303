Routed timing against sign-off (runs 4 to 6)
============================================

Run 4 was the first to reach extracted timing. Functional mode met at both
corners, but in shift mode one reset pin missed its bound:

.. code-block:: text

   u_record_writer.mem_write[2]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_2)    8.124    8.166   -0.042 (VIOLATED)

In test mode the reset synchronizers pass ``rst_n`` straight to every clear,
and the constraints bound that path by one core period. The layout stages
time functional mode with ``scan_en`` left free, but ``test_mode`` was held
at 0, so the repairs never saw the direct way from the pin, which runs
through some thirty buffers to the record writer. From
run 5 on, the stages behind the clock tree leave ``test_mode`` free too
(``flow/timing_tree.tcl``), with a false path from the pin itself, which is
static in both modes. Shift mode then met with 0.76 ns in hand.

Run 5 was the first to go through sign-off's timing checks (``--only
slack,electrical,clocks``). The clocks passed, with every port register within
138 ps of its clock's mean arrival. Two faults were found:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.22492 ns (at least 0),
        u_canceller.weight_b_q[5]$_DFF_P_/Q to u_canceller.low_q[21]$_DFF_P_/D;
        31 of 19698 endpoints miss, by 2.602 ns in all
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[6], scan_out[7]

The flow had read the same path at -0.05 ns. The weight register sits north
of the profile strip and its loads south of it, so its output runs round the
strip with 0.30 pF of wire behind a flop:

.. code-block:: text

     5  297.4316    0.9512    0.9882    3.7655 ^ u_canceller.weight_b_q[5]$_DFF_P_/Q (sg13g2_sdfrbpq_2)

On such long wires sign-off's extraction reads slower than the flow's.
The scan outputs end in the AND gates that the stitching adds after port
buffering, and buffering leaves out outputs that case analysis holds. Four of
them had since got a buffer from repair, four had not. From run 6 on, the
clock-tree stage gives every output that logic drives a buffer of its own,
kept from later repairs.

Run 6 tried to cover the difference at global route, with a setup margin of
0.25 ns in the repair there. That made things worse: the repair could not
reach the margin, traded sizing against hold, and sign-off then read -0.36 ns
on 27 endpoints, with hold at -0.03 ns on three scan inputs. The margin at
global route went back to 0.1 ns, and the difference was taken up after
extraction instead (``route_repair.rst``).

================================ ========== ========== ==========
Sign-off, func                   Run 5      Run 6      Run 8
================================ ========== ========== ==========
Setup, slow corner               -0.225 ns  -0.362 ns  +0.212 ns
Endpoints missing setup          31         27         0
Hold, fast corner                +0.033 ns  -0.027 ns  +0.097 ns
Ports without a buffer           4          not run    0
================================ ========== ========== ==========

Note that the fix to the port buffers and the change to ``test_mode`` in
the layout leave the constraints of sign-off as they were.
