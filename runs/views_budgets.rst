Port budgets of the hand-off views
==================================

The read-back of the hand-off views failed on the stream outputs and on
``scan_out[0]`` to ``[6]`` in every release so far (``signoff/pending``):
the router's flat timing of those ports read up to 0.17 ns less slack than
sign-off's, against the check's limit of 0.10 ns, and the views followed the
router. Run 38 is the fix, made on the two layouts of run 37 (release 1.1's
and the ECO of release 1.2, DEF SHA-256 ``12877e21...`` and
``7f04877e...``) with that run's sign-off reports, in a build folder of its
own with four threads:

.. code-block:: text

   make TOOL_THREADS=4 views eco-views                 20 s a layout, four sessions
   make TOOL_THREADS=4 READBACK_...=<layout> views-readback views-readback-fails \
        views-readback-shift-fails views-readback-signoff-fails views-paths

Cause
-----

Every port budget of ``constraints/func.sdc`` and ``constraints/shift.sdc``
counts from the clock arrival at a reference register, given with
``-reference_pin``. The two timers read such a budget differently on
outputs. Sign-off's timer takes the register's late arrival for a setup
check and its early arrival for a hold check, on inputs and outputs alike,
and credits no clock path. The router takes the early arrival for output
setup and the late one for output hold, and credits the clock path that the
output register shares with the reference register. On the stream outputs
the two registers share only the clock port and its first two buffers, so
the credit (0.043 ns) is far below the early-to-late spread of the reference
register (0.189 ns at the slow corner), and the router read the stream
0.146 ns tighter. ``scan_out[0]`` to ``[6]`` count from the same register
and missed in the same way.

The worst stream output of release 1.1's layout, ``m_axis_tdata[29]``,
setup at the slow corner (``make views-paths``; the sign-off column is the
path in sign-off's timer on sign-off's own extraction, whose slack equals
sign-off's table):

========================================= ============ ============ =========== ============
Step (ns)                                 Views, after Flat, before Flat, after Sign-off
========================================= ============ ============ =========== ============
Clock edge to the output register's clock the model's  2.025        2.025       2.012
                                          arc
Data at the port                          3.226        3.221        3.221       3.206
Reference register's arrival              1.988 in the 1.798 early  1.987 late  1.979 late
                                          budget view
Shared clock path credited                0            0.043        0           0
Required time                             4.671        4.524        4.670       4.662
Slack                                     1.445        1.303        1.449       1.456
========================================= ============ ============ =========== ============

``scan_out[0]``, setup at the slow corner in shift mode, from the same
reference register (``g_record[3].u_macro.rdata[35]``):

========================================= ============ ============ =========== ============
Step (ns)                                 Views, after Flat, before Flat, after Sign-off
========================================= ============ ============ =========== ============
Data at the port                          3.075        3.072        3.072       3.052
Reference register's arrival              1.988 in the 1.798 early  1.987 late  1.979 late
                                          budget view
Shared clock path credited                0            0.043        0           0
Required time                             25.738       25.591       25.737      25.729
Slack                                     22.663       22.519       22.666      22.677
========================================= ============ ============ =========== ============

Fix
---

The views now state the reference register's arrival as a number. ``make
views`` writes a budget file beside each model (``tethys_demux_slow_budgets.sdc``
and the other three), in the same session: after the model is written, the
constraints' input drivers are put back on the ports, and each port delay
of the mode's constraints is written with the reference register's late
arrival added for setup and its early arrival for hold, which is how
sign-off counts them (``flow/budgets.tcl``). The models themselves did not
change; the new ones are identical to run 37's but for their date. Flat
timing in the read-back applies the same rule to the same constraints, with
sign-off's reference registers, and the top reads the budget file of its
mode and corner instead of shifting the constraints by the flat timing's
figures. No budget names a register any more, so neither timer's reading
of ``-reference_pin`` enters the comparison and no path has a credit.

Nothing in the check was relaxed. It compares the same ports and figures,
in both modes at both corners, with 25 ps between the views and flat timing,
0.10 ns and 3% of the arrival between flat timing and sign-off. It gained a
comparison: no port may read more than 25 ps above sign-off through the
views. ``make views-readback-signoff-fails`` lowers sign-off's figures of the
stream outputs by 50 ps, which keeps them within 0.10 ns of flat timing,
and the check fails on exactly the 128 stream figures (127 on the ECO,
where the setup of ``m_axis_tdata[15]`` already read 26 ps below sign-off):

.. code-block:: text

   FAIL m_axis_tdata[63] max views 1.854 sign-off 1.812
   FAIL m_axis_tdata[62] max views 1.858 sign-off 1.817
   views-readback slow: FAIL, 128 figures off

The two earlier proofs fail as before: the fast model read at the slow
corner on 330 figures (226 in run 22), and the altered shift model on
exactly its three figures.

Results
-------

All eight read-backs pass. Largest differences in ns, per layout, mode and
corner (before: run 37's read-back; views against flat less the credit):

======= ===== ====== ======= ===== ================= ===== ==================== ===== ==============================
Layout  Mode  Corner Before  After Views-flat before after Flat-sign-off before after Views above sign-off
======= ===== ====== ======= ===== ================= ===== ==================== ===== ==============================
1.1     func  slow   132 off PASS  0.005             0.004 0.169                0.045 +0.020 (m_axis_tdata[5] hold)
1.1     func  fast   PASS    PASS  0.002             0.004 0.068                0.012 +0.007 (m_axis_tdata[5] hold)
1.1     shift slow   146 off PASS  0.005             0.004 0.169                0.045 +0.020 (m_axis_tdata[5] hold)
1.1     shift fast   PASS    PASS  0.003             0.004 0.068                0.012 +0.007 (m_axis_tdata[5] hold)
1.2 ECO func  slow   107 off PASS  0.005             0.004 0.173                0.041 +0.020 (m_axis_tdata[15] hold)
1.2 ECO func  fast   PASS    PASS  0.002             0.003 0.070                0.012 +0.007 (m_axis_tdata[5] hold)
1.2 ECO shift slow   121 off PASS  0.005             0.005 0.173                0.041 +0.020 (m_axis_tdata[15] hold)
1.2 ECO shift fast   PASS    PASS  0.003             0.003 0.070                0.012 +0.007 (m_axis_tdata[5] hold)
======= ===== ====== ======= ===== ================= ===== ==================== ===== ==============================

The closest figure is the hold of the stream outputs at the slow corner,
which reads 20 ps above sign-off through the views, within the 25 ps
allowed. Flat timing reads it 19 ps above sign-off, since it takes the
views' extraction and the router's arrival at the reference register
(1.798 ns early against sign-off's 1.790 ns).

The tables of every interface follow, with the worst figure of each. The
sign-off column is run 37's and did not change. A flat figure before the
fix is given with the credit that the router took in parentheses.

Release 1.1, func, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ============ =========== ============== ========== ========
Interface      Check Views before Views after Flat before    Flat after Sign-off
============== ===== ============ =========== ============== ========== ========
smp_*          setup 3.082        3.081       3.080          3.080      3.099
smp_*          hold  0.528        0.529       0.531          0.531      0.536
chirp_start    setup 2.761        2.761       2.759          2.759      2.766
chirp_start    hold  0.515        0.516       0.517          0.517      0.511
m_axis_tready  setup 0.767        0.766       0.765          0.765      0.790
m_axis_tready  hold  0.545        0.545       0.546          0.546      0.546
stream outputs setup 1.255        1.445       1.303 (0.043)  1.449      1.456
stream outputs hold  0.465        0.654       0.507 (0.043)  0.653      0.649
ring_in_*      setup 16.572       16.571      16.568         16.568     16.613
ring_in_*      hold  0.871        0.871       0.875          0.875      1.110
ring_out_*     setup 19.996       20.077      20.046 (0.046) 20.081     20.080
ring_out_*     hold  0.852        0.933       0.894 (0.046)  0.930      0.927
============== ===== ============ =========== ============== ========== ========

Release 1.1, func, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ============ =========== ============== ========== ========
Interface      Check Views before Views after Flat before    Flat after Sign-off
============== ===== ============ =========== ============== ========== ========
smp_*          setup 4.167        4.170       4.166          4.166      4.175
smp_*          hold  0.169        0.167       0.170          0.170      0.165
chirp_start    setup 3.436        3.438       3.435          3.435      3.440
chirp_start    hold  0.179        0.177       0.180          0.180      0.175
m_axis_tready  setup 1.921        1.924       1.920          1.920      1.930
m_axis_tready  hold  0.182        0.180       0.184          0.184      0.181
stream outputs setup 2.112        2.190       2.130 (0.017)  2.194      2.193
stream outputs hold  0.150        0.233       0.167 (0.017)  0.230      0.231
ring_in_*      setup 19.882       19.882      19.879         19.879     19.892
ring_in_*      hold  0.272        0.272       0.274          0.274      0.359
ring_out_*     setup 21.119       21.157      21.153 (0.032) 21.160     21.158
ring_out_*     hold  0.286        0.325       0.305 (0.022)  0.323      0.322
============== ===== ============ =========== ============== ========== ========

Release 1.1, shift, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ============ =========== ============== ========== ========
Interface      Check Views before Views after Flat before    Flat after Sign-off
============== ===== ============ =========== ============== ========== ========
smp_*          setup 22.049       22.048      22.047         22.047     22.066
smp_*          hold  0.528        0.529       0.531          0.531      0.536
chirp_start    setup 22.628       22.628      22.626         22.626     22.633
chirp_start    hold  0.515        0.516       0.517          0.517      0.511
m_axis_tready  setup 21.834       21.833      21.832         21.832     21.857
m_axis_tready  hold  0.545        0.545       0.546          0.546      0.546
stream outputs setup 22.322       22.512      22.370 (0.043) 22.516     22.523
stream outputs hold  0.465        0.654       0.507 (0.043)  0.653      0.649
ring_in_*      setup 18.572       18.571      18.568         18.568     18.613
ring_in_*      hold  0.871        0.871       0.875          0.875      1.110
ring_out_*     setup 21.996       22.077      22.046 (0.046) 22.081     22.081
ring_out_*     hold  0.852        0.933       0.894 (0.046)  0.930      0.927
scan_in[0:6]   setup 1.978        1.977       1.976          1.976      1.981
scan_in[0:6]   hold  20.822       20.823      20.825         20.825     20.824
scan_out[0:6]  setup 22.473       22.663      22.519 (0.043) 22.666     22.677
scan_out[0:6]  hold  0.679        0.867       0.720 (0.043)  0.866      0.858
scan_in[7]     setup 22.045       22.045      22.042         22.042     22.038
scan_in[7]     hold  1.168        1.168       1.171          1.171      1.173
scan_out[7]    setup 21.777       21.859      21.828 (0.046) 21.863     21.843
scan_out[7]    hold  1.417        1.498       1.460 (0.046)  1.495      1.496
============== ===== ============ =========== ============== ========== ========

Release 1.1, shift, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ============ =========== ============== ========== ========
Interface      Check Views before Views after Flat before    Flat after Sign-off
============== ===== ============ =========== ============== ========== ========
smp_*          setup 23.134       23.137      23.133         23.133     23.142
smp_*          hold  0.169        0.167       0.170          0.170      0.165
chirp_start    setup 23.303       23.305      23.302         23.302     23.307
chirp_start    hold  0.179        0.177       0.180          0.180      0.175
m_axis_tready  setup 22.988       22.991      22.987         22.987     22.997
m_axis_tready  hold  0.182        0.180       0.184          0.184      0.181
stream outputs setup 23.179       23.257      23.198 (0.017) 23.261     23.260
stream outputs hold  0.150        0.233       0.167 (0.017)  0.230      0.231
ring_in_*      setup 21.882       21.882      21.879         21.879     21.892
ring_in_*      hold  0.272        0.272       0.274          0.274      0.359
ring_out_*     setup 23.119       23.157      23.153 (0.032) 23.160     23.158
ring_out_*     hold  0.286        0.325       0.305 (0.022)  0.323      0.322
scan_in[0:6]   setup 3.114        3.117       3.113          3.113      3.116
scan_in[0:6]   hold  20.236       20.234      20.238         20.238     20.236
scan_out[0:6]  setup 23.241       23.319      23.260 (0.017) 23.324     23.325
scan_out[0:6]  hold  0.230        0.313       0.246 (0.017)  0.310      0.309
scan_in[7]     setup 23.071       23.071      23.069         23.069     23.066
scan_in[7]     hold  0.442        0.442       0.444          0.444      0.447
scan_out[7]    setup 22.997       23.036      23.022 (0.022) 23.039     23.032
scan_out[7]    hold  0.494        0.533       0.514 (0.022)  0.531      0.533
============== ===== ============ =========== ============== ========== ========

Release 1.2 (ECO), func, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ============ =========== ============== ========== ========
Interface      Check Views before Views after Flat before    Flat after Sign-off
============== ===== ============ =========== ============== ========== ========
smp_*          setup 3.081        3.077       3.079          3.079      3.096
smp_*          hold  0.529        0.532       0.531          0.531      0.539
chirp_start    setup 2.764        2.761       2.762          2.762      2.765
chirp_start    hold  0.511        0.514       0.514          0.514      0.511
m_axis_tready  setup 0.771        0.768       0.769          0.769      0.792
m_axis_tready  hold  0.545        0.548       0.547          0.547      0.548
stream outputs setup 1.255        1.448       1.303 (0.043)  1.450      1.459
stream outputs hold  0.469        0.656       0.556 (0.088)  0.657      0.651
ring_in_*      setup 16.465       16.465      16.461         16.461     16.502
ring_in_*      hold  0.871        0.871       0.874          0.874      1.121
ring_out_*     setup 19.995       20.077      20.045 (0.046) 20.081     20.081
ring_out_*     hold  0.849        0.931       0.892 (0.046)  0.928      0.925
============== ===== ============ =========== ============== ========== ========

Release 1.2 (ECO), func, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ============ =========== ============== ========== ========
Interface      Check Views before Views after Flat before    Flat after Sign-off
============== ===== ============ =========== ============== ========== ========
smp_*          setup 4.168        4.168       4.167          4.167      4.173
smp_*          hold  0.165        0.165       0.167          0.167      0.162
chirp_start    setup 3.437        3.438       3.436          3.436      3.439
chirp_start    hold  0.177        0.176       0.178          0.178      0.175
m_axis_tready  setup 1.924        1.925       1.923          1.923      1.931
m_axis_tready  hold  0.182        0.181       0.183          0.183      0.180
stream outputs setup 2.112        2.192       2.130 (0.017)  2.194      2.195
stream outputs hold  0.153        0.234       0.170 (0.017)  0.233      0.232
ring_in_*      setup 19.848       19.847      19.845         19.845     19.857
ring_in_*      hold  0.271        0.271       0.273          0.273      0.362
ring_out_*     setup 21.118       21.157      21.142 (0.022) 21.159     21.158
ring_out_*     hold  0.285        0.324       0.305 (0.022)  0.322      0.322
============== ===== ============ =========== ============== ========== ========

Release 1.2 (ECO), shift, slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ============ =========== ============== ========== ========
Interface      Check Views before Views after Flat before    Flat after Sign-off
============== ===== ============ =========== ============== ========== ========
smp_*          setup 22.048       22.044      22.046         22.046     22.063
smp_*          hold  0.529        0.532       0.531          0.531      0.539
chirp_start    setup 22.631       22.628      22.629         22.629     22.632
chirp_start    hold  0.511        0.514       0.514          0.514      0.511
m_axis_tready  setup 21.838       21.835      21.836         21.836     21.859
m_axis_tready  hold  0.545        0.548       0.547          0.547      0.548
stream outputs setup 22.322       22.515      22.370 (0.043) 22.517     22.526
stream outputs hold  0.469        0.656       0.556 (0.088)  0.657      0.651
ring_in_*      setup 18.465       18.465      18.461         18.461     18.502
ring_in_*      hold  0.871        0.871       0.874          0.874      1.121
ring_out_*     setup 21.995       22.077      22.045 (0.046) 22.081     22.081
ring_out_*     hold  0.849        0.931       0.892 (0.046)  0.928      0.925
scan_in[0:6]   setup 1.975        1.971       1.973          1.973      1.975
scan_in[0:6]   hold  20.823       20.825      20.825         20.825     20.826
scan_out[0:6]  setup 22.470       22.663      22.516 (0.043) 22.663     22.676
scan_out[0:6]  hold  0.681        0.867       0.722 (0.043)  0.868      0.858
scan_in[7]     setup 22.027       22.027      22.024         22.024     22.020
scan_in[7]     hold  1.181        1.181       1.185          1.185      1.187
scan_out[7]    setup 21.778       21.860      21.828 (0.046) 21.864     21.845
scan_out[7]    hold  1.415        1.497       1.458 (0.046)  1.494      1.495
============== ===== ============ =========== ============== ========== ========

Release 1.2 (ECO), shift, fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ============ =========== ============== ========== ========
Interface      Check Views before Views after Flat before    Flat after Sign-off
============== ===== ============ =========== ============== ========== ========
smp_*          setup 23.135       23.135      23.134         23.134     23.140
smp_*          hold  0.165        0.165       0.167          0.167      0.162
chirp_start    setup 23.304       23.305      23.303         23.303     23.306
chirp_start    hold  0.177        0.176       0.178          0.178      0.175
m_axis_tready  setup 22.991       22.992      22.990         22.990     22.998
m_axis_tready  hold  0.182        0.181       0.183          0.183      0.180
stream outputs setup 23.179       23.259      23.197 (0.017) 23.261     23.262
stream outputs hold  0.153        0.234       0.170 (0.017)  0.233      0.232
ring_in_*      setup 21.848       21.847      21.845         21.845     21.857
ring_in_*      hold  0.271        0.271       0.273          0.273      0.362
ring_out_*     setup 23.118       23.157      23.142 (0.022) 23.159     23.158
ring_out_*     hold  0.285        0.324       0.305 (0.022)  0.322      0.322
scan_in[0:6]   setup 3.114        3.115       3.113          3.113      3.114
scan_in[0:6]   hold  20.236       20.235      20.237         20.237     20.237
scan_out[0:6]  setup 23.239       23.319      23.268 (0.026) 23.322     23.324
scan_out[0:6]  hold  0.231        0.313       0.257 (0.026)  0.311      0.309
scan_in[7]     setup 23.065       23.065      23.063         23.063     23.059
scan_in[7]     hold  0.446        0.447       0.449          0.449      0.452
scan_out[7]    setup 22.997       23.036      23.022 (0.022) 23.039     23.033
scan_out[7]    hold  0.493        0.532       0.513 (0.022)  0.531      0.532
============== ===== ============ =========== ============== ========== ========

The record run
--------------

Run 39 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 01fcf8d with an empty build folder, both configurations in one
command, in 118 minutes. It built release 1.1's layout and the ECO's with
the SHA-256 of runs 36 and 37 (``12877e21...`` and ``7f04877e...``), and
wrote ``runs/signoff.csv`` again with the same content as before, since
neither layout nor the bench's cycle figures moved. Both sign-offs passed,
and so did every project check on both layouts, so ``make signoff`` exited
with 0:

.. code-block:: text

   SIGNOFF PASS tethys_demux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan-shift: PASS, 8 chains, 5872 shift cycles
   power-ratio: PASS, idle 11.5% (bar 15%), two_rx 57.3% (bar 60%)
   views-readback slow: PASS
   views-readback shift slow: PASS
   PASS  frozen       7 of 7 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 624 s
   PASS  drc          3 of 3 items passed, 2922 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS tethys_demux-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   scan-shift: PASS, 8 chains, 5892 shift cycles
   power-ratio: PASS, idle 11.7% (bar 15%), two_rx 57.4% (bar 60%)
   views-readback slow: PASS
   views-readback shift slow: PASS

Its read-back reports equal run 38's to the digit on both layouts. The ECO's
sign-off gave 23.91 mW, setup +0.479 ns, hold +0.147 ns, 383 cells added and
34 removed as in run 36, and its mutant check caught 27 of 30 and 20 of 20
with lines at 99.90% and branches at 99.64%, with the patched bench of
release 1.3.

The release run
---------------

Run 40 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
the release commit e8194b0 with an empty build folder, in 43 minutes. It
gave both layouts with the same SHA-256 again, both sign-offs compared their
figures with ``runs/signoff.csv``, and every project check passed, so
``make signoff`` exited with 0:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tethys_demux: 30 passed; not applicable: frozen, rebuilt, levels, faults
   views-readback slow: PASS
   views-readback fast: PASS
   views-readback shift slow: PASS
   views-readback shift fast: PASS
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tethys_demux-eco: 31 passed; not applicable: rebuilt, levels, faults
   views-readback slow: PASS
   views-readback fast: PASS
   views-readback shift slow: PASS
   views-readback shift fast: PASS

The release bars leave DRC's extra rules out at this size (590 rules against
run 39's 862), which run 39 ran on both layouts with no marker. The
read-back reports equal those of runs 38 and 39.

What the top must assume
------------------------

The budgets hold at the top when its tree clocks the block's neighbours at
the reference register's arrival after the block's clock pin: at the late
arrival for setup and at the early one for hold, as sign-off reads them.
A neighbour clocked at the mean of the two loses half the spread on output
setup and output hold against these figures (0.095 ns at the slow corner
on ``clk``, 0.041 ns on ``ring_clk``) and gains as much on the inputs. The
smallest output slacks through the views (stream setup 1.445 ns and hold
0.654 ns at the slow corner, hold 0.233 ns at the fast corner) leave room
for it. ``doc/integration.rst`` gives the arrivals of both releases.

What was not done
-----------------

Only one attempt was needed, so no change of the clock distribution was
sized. The typical corner was not read back. The budget files give the
reference register that the router chose in the view session, which can
differ from sign-off's (``u_history.h_taps_i[13]`` against
``g_record[3].u_macro.rdata[35]`` at the slow corner on release 1.1); their
arrivals lie within 3 ps of those of sign-off's register in the router.
The figures above come from run 38, and runs 39 and 40 repeated them
inside ``make signoff``.
