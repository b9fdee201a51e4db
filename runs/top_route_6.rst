Top global route, runs 5b, 6 and 6b
===================================

Three global routes that were stopped or left behind once the extracted run 5 showed that the
clock branches come late (record ``top_route_5``). None went on to detailed routing.

Run 5b
------

Run 5's scripts on the tree of ``top_cts_4`` with the slow corner's wire capacitance scaled by
1.5, a setup margin of 0.3 ns and a slew and load margin of 50%, as in the partition. Setup
read -2.41 ns on global-route parasitics, against -0.59 ns at nominal capacitance. The first
``repair_design`` had not reported past its first row after 30 minutes, and the run was
stopped.

Runs 6 and 6b
-------------

Both on the tree of ``top_cts_5`` (clock gates skewed), side by side at 4 and 3 threads. After
the 3188 hold buffers of that tree, the first route ends with an overflow of 29 or 30, against
1 on run 4's tree.

.. list-table::
   :header-rows: 1

   * - run
     - wire capacitance, slow
     - setup margin (ns)
     - slew margin (%)
     - before repair: setup, hold (ns)
     - end
   * - 6
     - 1.25 x
     - 0.3
     - 40
     - -1.85, -0.51
     - stopped in setup repair, when the tree was found to need rebuilding
   * - 6b
     - 1.0 x
     - 0.5
     - 50
     - -0.65, -0.70
     - grt.odb: setup -0.135 ns, hold -0.097 ns slow and -0.128 ns fast, overflow 36

Run 6 got through ``repair_design`` (207 buffers in 214 nets) where run 5b did not, so the
margin of 40% and the scale of 1.25 are kept for run ``top_route_7``. Run 6b's hold repair left
-0.173 ns on a scan data pin (RSZ-0064), and setup repair over 30% of 441 endpoints ended at
+0.024 ns with 179 below the margin.
