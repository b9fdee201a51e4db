Top sign-off, run 3
===================

``signoff run signoff/ncr_top.toml --record -j 10 --out build/signoff-top`` on commit 22e22aa,
on the layout of top_route_8 taken straight from detailed routing (its ECO did not finish,
top_eco_1), with the partition of partition_signoff_4. The pending list was still that of
top_signoff_2, so three of its rows named misses that no longer occur, and the command failed
them (``nothing fails under the pending row``). The list was rewritten from this run afterwards.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 148 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of ncr_partition
   FAIL  electrical   17 of 20 items passed, 323 s
           fail pending/capacitance/*: nothing fails under the pending row ncr_top:electrical:capacitance/*: remove the row
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_stub_queue/_1592_/B1 3.059 ns (at most 2.507), u_stub_queue/_1589_/B1 3.056 ns (at most 2.507)
   OPEN  slack        23 of 30 items passed, 337 s
           fail setup/func/slow_1p08V_125C: -0.12739 ns (at least 0), u_crossbar/g_head[6].u_head.out_data[21]$_DFF_P_/Q to u_crossbar/out_words[71]$_SDFFE_PP0P_/D; 9 of 23611 endpoints miss, by 0.4999 ns in all
           fail hold/func/fast_1p32V_m40C: -0.14651 ns (at least 0), u_crossbar/g_head[5].u_head.out_data[21]$_DFF_P_/Q to u_crossbar/g_head[5].u_head.spare_data[10]$_DFF_P_/SCD; 42 of 23491 endpoints miss, by 0.6597 ns in all
   FAIL  clocks       21 of 23 items passed, 764 s
           fail pending/slew/*: nothing fails under the pending row ncr_top:clocks:slew/*: remove the row
           fail port_skew/func/slow_1p08V_125C/s_axi_aclk: 0.63268 ns (at most 0.52174), u_axi_regs/write_data[20]$_DFF_P_/CLK at 4.935, mean 4.303; 7 of 100 port registers over
   PASS  power        5 of 5 items passed, 768 s
   PASS  routing      6 of 6 items passed, 1119 s
   PASS  mutants      2 of 2 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 1425 s
   PASS  lvs          11 of 11 items passed, 1987 s
   PASS  drc          3 of 3 items passed, 9213 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ncr_top:record: remove the row
   SIGNOFF FAIL ncr_top (not signed off): 27 passed; failed: clocks, electrical, record; open: slack; not applicable: frozen, rebuilt, faults

Every hold miss but one is at fast. The worst is a scan path into a crossbar head register
behind a skewed clock gate, whose capture clock comes 1.24 ns after its launch clock, and the
next are ``link_clk`` paths in the aligners and link FIFOs (-0.061 ns and less). The setup
misses are crossbar paths from the head registers to ``out_words`` and clock gate enables.
Sign-off's slack equals the flow's own extraction of top_route_8 to the picosecond
(-0.127 ns setup, -0.147 ns hold).

Against top_signoff_2 (top_route_7), the clock slew at typical is now within 150 ps, the
``clk`` and ``link_clk`` port registers are within their skew bound, and no pin is over its
load limit. The new miss is the ``s_axi_aclk`` port skew: ``write_data[20]`` sits 2.6 mm from
its tree leaf, whose net took a repair buffer and then a leaf buffer of its own, so its clock
comes two stages later than its neighbours'.

The run took 2 hours 35 minutes, DRC 2 hours 34 of them beside the other checks, and DRC and
LVS pass with the partitions and SRAMs as black boxes. Power on the workload is 187.19 mW with
each partition at its own 33.39 mW, the static drop 0.225%, clock slew at typical 92.4 ps,
and 70,709 cells are placed (41,744 logic cells). The ``--record`` option wrote the top's
figures to ``runs/signoff.csv``, and they were taken out again, because the top has not passed.
