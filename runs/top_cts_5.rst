Top clock tree, run 5
=====================

The tree of run 4 with the crossbar's clock gates skewed (``make top-cts`` with the scripts of
this record's commit). Placement and the early trunk are those of run 4 and give the same
figures: partition leads 1.445 to 1.539 ns at slow against the views' 1.500 ns, the stub queue
macros 0.790 ns ahead, ``clk`` registers at 4.806 ns and ``s_axi_aclk``'s 0.014 ns ahead of them.

Diagnosis
---------

Every setup miss of runs 3 and 4 and of global route run 4 ends on a clock gate's enable
(``sg13g2_slgcp_1`` pin ``GATE``) in the crossbar, from a partition's register slice:

.. code-block:: text

   Startpoint: g_partition[3].u_slice.spare_valid$_SDFF_PP0_
   Endpoint: u_crossbar/_7871_ (rising clock gating-check end-point clocked by clk)
      5.320    5.320   clock network delay (propagated)
      4.168   12.864   clock network delay (propagated)
             -0.271   slack (VIOLATED)

The gate is a sink of the register tree one level from its leaves, so its clock comes 1.15 ns
before the launching register's. Read on global route run 5's database (placement parasitics),
19 gates had less than 1 ns on the enable while the registers behind them launched paths with
5.8 to 7.1 ns to spare, for example ``u_crossbar/_7871_``: enable -0.376 ns, its 24 registers'
outgoing paths +6.06 ns.

Fix
---

The new CLOCK GATE SKEW step of ``flow/top_cts.tcl`` puts delay cells ahead of a gate's clock
pin until its enable has ``TOP_CTS_GATE_MARGIN`` (1.0 ns), for as long as the paths that its
registers launch keep the same margin. Ten rounds placed 114 cells (one coarse
``sg13g2_dlygate4sd3_1`` where more than 0.7 ns was missing, then ``sg13g2_buf_2`` steps) ahead
of 19 gates; the last round still added 2, so a few gates end one fine step short.

Figures
-------

.. code-block:: text

   [INFO RSZ-0094] Found 111 endpoints with setup violations.
       final |  ... |   -0.074 | ... |      1 | u_crossbar/_7880_/GATE
   [INFO RSZ-0046] Found 3690 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3188 hold buffers.

On placement parasitics: setup -0.076 ns at slow (TNS -0.076 ns, one endpoint), hold
+0.054 ns at slow and +0.039 ns at fast, against -0.271 ns and +0.043 ns in run 4. The one
miss left is ``u_crossbar/_7880_``, whose registers launch paths with 0.5 ns only, so it gets
no skew. The skew costs hold buffers on the gated registers' inputs: 3188 against 2009 in run 3.
