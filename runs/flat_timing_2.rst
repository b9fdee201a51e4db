Flat timing, run 2
==================

``make flat-timing FLAT_TOP_OUT=build/signoff-top-a`` on the netlists and extractions that
sign-off wrote for the routed top of ``top_route_5`` (record ``top_signoff_1``) and for the
partition (partition_signoff_2), every copy of the partition linked in, one corner a session.

The first run (commit 8648a01) read each copy's extraction before the top's extraction was read
a second time (after the SDC, for its loads), and 1804 drivers, the nets across the partitions'
edges, read as partly unannotated; the check failed on that, as it should on any unannotated
net. With the copies' extractions read again after the top's (commit 99128a5), no driver with
loads is left unannotated, and the slow corner gives the same worst setup slack as sign-off.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat (ns)
     - hold, flat (ns)
     - setup, sign-off (ns)
     - hold, sign-off (ns)
   * - slow
     - -1.573
     - -0.147
     - -1.573
     - -0.208
   * - typ
     - +1.707
     - -0.113
     - (met)
     - -0.159
   * - fast
     - +2.626
     - -0.115
     - (met)
     - -0.158

Sign-off times the partitions by their Liberty views, flat timing by their own netlists and
extractions, so hold differs where a path ends inside a partition: the worst hold across a
partition's input edge is -0.048 ns at slow (partition 0), -0.040 ns at typ (partition 1) and
-0.081 ns at fast (partition 1), against sign-off's -0.208 ns at the same pins through the view.
At fast, three more clock pairs miss hold by 1 to 14 ps (``link_clk`` to itself,
``s_axi_aclk`` to ``clk`` and to itself).

The check fails on the negative slack, as sign-off's does; its row stays in ``signoff/pending``.
The extraction with one net taken out still fails, as it must (``loaded nets without
parasitics: 1``).
