Partition sign-off, run 3
=========================

The build machine was replaced, and ``make -j2 signoff`` rebuilt the partition from an empty
``build/`` on commit faed11a. The partition's flow and RTL were those of partition_route_7,
which passed (partition_signoff_2), but the rebuilt layout was not the same: the flow's own
extraction read +0.700 ns of setup and +0.055 ns of hold at fast, against +0.827 ns and
+0.070 ns in partition_route_7. The whole sign-off run on it failed two checks before DRC, and
was stopped during DRC once the cause was known:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 56 s
           fail nets: 1 nets break an antenna rule: net11126 on Metal2 at fanout11128/A (ratio 236.12, at most 200.00)
   FAIL  clocks       8 of 10 items passed, 208 s
           fail slew/func/typ_1p20V_25C: 371.67 ps (at most 150), bank1_word[36]$_DFF_P_/CLK; 1 of 2551 pins over
           fail slew/shift/typ_1p20V_25C: 371.67 ps (at most 150), bank1_word[36]$_DFF_P_/CLK; 1 of 2551 pins over

Every other check that ran passed, LVS and IR drop among them.

Causes
------

* The tree builder hung the register ``bank1_word[36]`` straight on an upper tree net
  (``clknet_5_28_0_clk_regs``), whose driver stands 250 um above it and whose other loads are
  leaf buffers up to 500 um away. This is the fault that the top's leaf spread already cures.
* The detailed route stage ran one round of diodes, and the flow's own check then still showed
  one net, which nothing acted on.

Fix
---

* The leaf spread moved from the top's tree script into ``flow/clock_leaves.tcl``, and the
  partition's tree runs it with a span of 150 um (``CTS_LEAF_SPAN``). It added 15 leaf buffers.
* Diode rounds repeat while a violation is left, up to three (``ROUTE_ANTENNA_ROUNDS``). The
  rebuild needed two rounds (2 nets, then 1, then none).

.. list-table::
   :header-rows: 1

   * - figure, flow extraction
     - rebuild on faed11a
     - partition_route_8 (90c162e)
   * - setup slack, slow (ns)
     - +0.700
     - +0.550
   * - hold slack, slow and fast (ns)
     - +0.228, +0.055
     - +0.245, +0.060
   * - antenna nets after routing
     - 1
     - 0
   * - leaf spread buffers
     - none
     - 15

Partition_signoff_4 is the whole sign-off run on partition_route_8.
