Partition routing, run 3
========================

The tree of partition_cts_3 was routed on the current RTL, with clock gates from synthesis. Global
routing kept zero overflow at almost the same demand as run 2:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          103218         39630           38.39%             0 /  0 /  0
   Metal3          181696         79007           43.48%             0 /  0 /  0
   Metal4          257877         45017           17.46%             0 /  0 /  0
   Metal5          308758         53316           17.27%             0 /  0 /  0
   Total           851549        216970           25.48%             0 /  0 /  0

Dead-cell row select
--------------------

In run 2 every failing path ran from ``in_eta`` to ``u_write_queue.dead_row_padded`` through
``sg13g2_buf_1`` cells and a hold cell that repair had put on the select shared with
``cfg_dead_mask``. Repair at global route also fixed setup before hold in one call, so the setup
loss of the hold cells was never repaired. We changed three things:

* Each mask input now gets ``sg13g2_dlygate4sd3_1`` beside its pin (0.26 ns at fast) in place of
  ``sg13g2_dlygate4sd1_1`` (0.08 ns), so the mask covers its 0.3 ns lead on its own.
* Hold repair at the tree and at global route runs with the nets from ``in_eta`` into the mask's
  registers set dont-touch (638 nets), and lifts it afterwards.
* At global route, hold is repaired first and setup after it.

Global-route repair then needed 10 hold buffers and none on the select:

.. code-block:: text

   hold repair holds 638 nets of the eta row select
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   [INFO RSZ-0094] Found 61 endpoints with setup violations.
   final | 5 | 24 | 37 | 0 | 28 | +0.0% | -0.380 | -3.1 | -1.5 | 5 | stat_seed_issue$_SDFF_PN0_/D

On the extracted routing, the worst eta path to ``dead_row_padded[0]`` has 0.296 ns of setup at
slow, and the worst mask path 0.099 ns of hold at fast.

Detailed routing
----------------

The first route reached zero violations in about 16 minutes. One net broke the antenna rule, got
one diode, and the second route cleared again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7573.
   [INFO DRT-0199]   Number of violations = 1668.
   [INFO DRT-0199]   Number of violations = 1345.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Final timing
------------

With the flow's own extraction (nominal RC for both corners):

.. code-block:: text

   wns_slow_ns 0.023
   hold_slow_ns 0.193
   wns_fast_ns 2.986
   hold_fast_ns 0.044
   tns_ns 0.000

The five worst setup paths now start at the seed issue register and end on itself or on
``u_seed_queue.candidate_select[60..63]``. This loop runs from ``candidate_valid`` through
``entry_issue`` and ``entry_match`` into ``lowest_one`` and back, and synthesis builds the search
over 64 entries as a chain of about 30 cells. It missed by 0.38 ns at placement and at global
route, and passes here by 0.023 ns only because the nominal RC is lighter than sign-off's max RC
(see partition_signoff_1, where it misses by 0.339 ns). The fix belongs in the RTL, for example
a search in a tree of 4-entry groups.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - global route overflow
     - 0
     - 0
   * - detailed route violations, antenna violations
     - 0, 0
     - 0, 0
   * - wire length (um), vias
     - 1,597,759, 174,421
     - 1,591,730, 171,512
   * - worst setup slack, slow, extracted (ns)
     - -0.672 (eta row select)
     - 0.023 (seed issue loop)
   * - eta row select setup slack, slow, extracted (ns)
     - -0.672
     - 0.296
   * - TNS, slow, extracted (ns)
     - -2.698
     - 0.000
   * - worst hold slack, fast, extracted (ns)
     - 0.032
     - 0.044

``make partition-views`` wrote the final database, GDS, netlist, SPEF and the three Liberty views
from this run into ``build/ncr_partition/views``, and ``runs/ncr_partition_route.png`` was drawn
from its DEF. The scan shift simulation was not run on this netlist.
