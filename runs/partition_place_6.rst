Partition placement, run 6
==========================

The clock tree of run 5 went to global routing, which started its extra rounds at once. A probe
of five rounds on the same database left 124 overflow, 95 of it in channel 0:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          182584         78661           43.08%             3 /  0 / 48
   Metal5          310452         61661           19.86%             3 /  0 / 70
   Total           854131        225888           26.45%             6 /  1 / 124

Every overflowing gcell lay in the first 80 um of channel 0, where all its nets leave towards the
strip on Metal3 and Metal5. A channel of 27 rows carries about 310 horizontal tracks there, and
329 nets left channel 0 against 269 for channel 1. The difference was tie cells. The floorplan
sets each tie beside its pin, and a pin on a macro edge puts the tie in the halo, where no row
is. Those ties were not held, and the placer drew them out to the strip:

.. code-block:: text

   43 sg13g2_tielo in the strip -> A_BIST_DIN[*] in the column
   41 sg13g2_tielo in the strip -> A_BIST_BM[*] in the column
   19 sg13g2_tiehi in the strip -> RESET_B of a capture register

Placement now sets every tie cell whose pin lies in a channel on the channel row nearest that
pin, and holds it there through global placement with the capture registers. The global-route
run on this placement is partition_route_2.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - nets leaving channel 0, channel 1 (after the tree in run 5)
     - 329, 269
     - 226, 218
   * - cells held in the channels through global placement
     - 480
     - 1,204
   * - worst setup slack, slow (ns)
     - 0.075
     - 0.153
   * - cells, area after placement
     - 21,898, 332,081 um2
     - 21,825, 331,268 um2
   * - utilization after placement
     - 53.44%
     - 53.39%
   * - floorplan check
     - PASS
     - PASS

The repair rounds moved 4 cells and then none. The hand-off views were not written again from
this run, so until the routed views exist they are those of run 5, whose pins are the same.
