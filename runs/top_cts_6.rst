Top clock tree, run 6
=====================

The tree of run 5 (clock gates skewed), built and balanced with Metal4's resistance and
capacitance for clock wires (``TOP_CTS_CLOCK_WIRE_LAYER = Metal4``), with the scripts of this
record's commit and ``make top-cts``.

Why: on the routed top of ``top_route_5``, extraction put the ``clk`` registers' mean latency
0.7 ns below the placement estimate that the branches had been balanced against, and the
partitions' and stub queue macros' branches came 0.5 to 0.65 ns late. On the same database,
placement estimates with Metal4's values for clock wires gave the register mean within
0.033 ns and every branch lead within 0.11 ns of extraction (table in ``top_route_5``).

Figures (placement parasitics, Metal4 clock wires):

.. code-block:: text

   lead_g_partition_0..3_u_partition_slow_ns 1.485 1.460 1.532 1.465
   lead_stub_queue_slow_ns 0.852
   register_latency_clk_slow_ns 4.097
   register_latency_link_clk_slow_ns 2.851
   register_latency_s_axi_aclk_slow_ns 4.121
   lead_g_partition_0..3_u_partition_fast_ns 0.781 0.748 0.753 0.767
   lead_stub_queue_fast_ns 0.481
   register_latency_clk_fast_ns 1.899
   gate_delay_cells 98 (18 gates)
   wns_slow_ns -0.027
   hold_slow_ns 0.066
   hold_fast_ns 0.041
   tns_ns -0.057

Setup repair left one endpoint (``g_link[10].u_fifo/_708_/GATE``, a clock gate whose registers
launch paths with little slack, so it gets no skew). Hold repair placed 1755 buffers, against
3188 in run 5 on the platform's clock estimate.

Left open here: the tree builder gives the stub queue's four gated trees a root buffer with 16
loads (sign-off's fanout limit is 8), which global route run 7 splits; and a few leaf nets of
the ``s_axi_aclk`` and ``link_clk`` trees reach registers up to 1.4 mm from their driver, which
gave 388 ps of clock slew at typ and 0.71 ns of ``link_clk`` port-register skew on run 5
(record ``top_signoff_1``). An attempt to give each far group of sinks its own buffer found 159
groups more than 200 um from their driver, most of them ordinary, and was not run.
