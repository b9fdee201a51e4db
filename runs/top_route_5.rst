Top route, run 5
================

The first top run to reach GDS: global route, detailed route, final extraction and GDS on the
tree of run ``top_cts_4``, with ``TOP_ROUTE_CAP_SCALE = 1.0`` and
``TOP_ROUTE_SETUP_MARGIN = 0.2`` set on make's command line (the committed values of this
commit are those of run ``top_route_7``). Global route ran with the scripts of commit a12cdd5,
in ``build/ncr_top_a``; the final stage and the GDS were run by their recipes' commands, since
the later change of the tree script would have made ``make`` rebuild the tree there.

Global route
------------

Antenna repair now places diodes only, and may leave an overflow to detailed routing
(``repair_antennas -diode_only -allow_congestion``), since the jumpers of run 4 stopped the
reroute (GRT-0232). Setup repair covers 30% of the failing endpoints.

.. code-block:: text

   worst slack max -0.59
   worst slack min -0.55
   [INFO RSZ-0046] Found 731 endpoints with hold violations.
       final |       0 |      13 |  ... |  -0.049 |  -0.049 | u_crossbar/g_head[9].u_head.out_data[14]$_DFF_P_/SCD
   [INFO RSZ-0099] Repairing 57 out of 193 (30.00%) violating endpoints...
       final | ... |    0.006 | ... |     31 | u_stub_queue/free_words\[10\]$_SDFF_PN1_/D
   Total          3858151        754911           19.57%             2 /  0 /  2
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.

After the second route, setup read -0.225 ns (TNS -0.464 ns; the crossbar's clock gate
enables and ``stub_ready``), hold +0.001 ns at slow and -0.068 ns at fast (scan data pins).
Run 4's record read the hold line as "most of 735 endpoints left"; its log shows one endpoint
left at -0.049 ns, as here.

Detailed route
--------------

55 minutes at 8 threads, 5.53 m of wire, 498,765 vias, no violation after the seventh round.
Antenna check then found 34 nets; one round of diodes and a second detailed route (24 minutes)
left 2 nets over the limit.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 34 net violations.
   [INFO ANT-0002] Found 2 net violations.

Final
-----

On the flow's own extraction (one nominal SPEF, both corners):

.. code-block:: text

   wns_slow_ns -0.939
   hold_slow_ns -0.299
   wns_fast_ns 2.491
   hold_fast_ns -0.121
   tns_ns -9.388

The GDS merges the four partitions (``flow/top_stream_gds.py``) and holds 211 cells.

Diagnosis
---------

Two causes, read from the extracted database:

1. The clock branches to the partitions and the stub queue macros arrive late. The tree stage
   balanced them on placement parasitics, which put the ``clk`` registers' mean latency at
   4.806 ns at slow; extraction gives 4.103 ns, while the branches, mostly delay cells and
   ``sg13g2_buf_16`` repeaters, barely move. The leads (register mean minus branch arrival):

   .. list-table::
      :header-rows: 1

      * - parasitics
        - register mean, slow (ns)
        - partitions 0 to 3, slow (ns)
        - stub queue, slow (ns)
        - register mean, fast (ns)
      * - placement, platform clock RC
        - 4.809
        - 1.482, 1.511, 1.540, 1.445
        - 0.791
        - 2.692
      * - global route
        - 4.444
        - 1.096, 1.289, 1.452, 1.110
        - 0.506
        - 2.269
      * - extraction
        - 4.103
        - 0.800, 0.891, 0.989, 0.806
        - 0.141
        - 1.906
      * - placement, Metal4 RC for clock wires
        - 4.070
        - 0.774, 0.943, 1.100, 0.765
        - 0.225
        - 1.886

   The wanted leads are 1.500 ns (the partition views' latency) and 0.8 ns. The late branches
   give the hold misses at the partitions' ``scan_in`` pins (-0.301 ns) and at the SRAMs'
   ``A_ADDR`` and ``A_DIN`` pins (-0.23 ns). The platform estimates clock wires at 2.49 ohm/um,
   four times Metal4's 0.63 ohm/um; estimated with Metal4's values, the leads come within
   0.11 ns of the extracted ones. Run ``top_cts_6`` builds the tree on those values.

2. Weak drivers on long routed nets: the worst setup path, ``g_link[7].u_fifo/read_data[3]``
   to ``read_count[1]`` (-0.945 ns), has ``sg13g2_nand3b_1`` at 1.874 ns, ``sg13g2_inv_1`` at
   0.857 ns and ``sg13g2_buf_1`` at 0.802 ns, which the global-route repair, at nominal wire
   capacitance, had left. Run ``top_route_7`` repairs on 1.25 times the slow corner's wire
   capacitance, with a setup margin of 0.3 ns.

The whole sign-off run on this layout is summarized in ``top_signoff_1``.
