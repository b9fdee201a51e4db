Top ECO, run 4
==============

The ECO stage on the routed database of top_route_9, by ``make top-final`` at 12 threads on
commit 077e4e4, with margins of 0.1 ns for setup and 0.12 ns for hold (raised from 0.05, since
the rerouting of run 3 took 0.063 ns of setup and 0.082 ns of hold back). The extraction took
5 minutes in its own session and the ECO 37.

.. code-block:: text

   extracted before the ECO: wns_slow_ns -0.351, hold_slow_ns -0.080, wns_fast_ns 2.225, hold_fast_ns -0.145, tns_ns -3.188
   [INFO RSZ-0038] Inserted 105 buffers in 57 nets.
       final |       0 |      31 |       10 |      0 |    10 |    +0.0% |    0.110 |    -1331.6 |        0.0 |      0 | u_crossbar/out_words\[77\]$_SDFFE_PP0P_/D
       final |       0 |      48 |            0 |    +0.3% |   0.120 |   0.000 | g_link[5].u_fifo/g_entry[0].entry_word[7]$_DFF_P_/SCD
   ECO: 1889 cells new, resized or moved, 0 wires with an extended point, 3737 nets routed again

The incremental route went from 7,114 violations to none, and one round of diodes (13 nets)
left no antenna violation.

The final stage's extraction of the ECO's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - repaired, estimated
     - final extraction
   * - setup slack, slow (ns)
     - -0.351
     - +0.110
     - -0.110 (3 endpoints, TNS -0.291)
   * - hold slack, slow and fast (ns)
     - -0.080, -0.145
     - +0.120 (the repair's worst)
     - +0.167, +0.067

The three misses are one crossbar head register, ``u_crossbar/g_head[4].u_head.out_data[21]``,
into ``out_words[77]``, ``[76]`` and ``[61]``. Its register sits behind a skewed clock gate,
0.71 ns after the capturing register at slow, and its output carries three hold buffers
(``sg13g2_dlygate4sd3_1``, 2.07 ns at slow) that serve a scan path into
``g_head[1].u_head.spare_data[15]``, whose clock comes 1.10 ns after the launch at fast. Two of
them come from the tree step and one from the global route's hold repair. The ECO's setup
repair had reached +0.110 ns, and its hold repair, whose setup guard stood at 0, and the
rerouting took 0.22 ns back; the stage printed no figure between the two repairs, so the
shares are not known.

Fix for the next run (top_eco_5): the ECO's hold repair keeps the setup margin
(``-setup_margin``), a second setup repair follows it, and the stage prints its estimate after
the repair.

The flow's extraction cannot place 26 SPEF lines of two nets on the clone of a sorter clock
gate, whose instance name ``clone_1_u_sorter/_28360_`` holds a slash (STA-1650); the flow reads
those two nets without that gate's pins, as in the runs before.
