Partition routing, run 2
========================

The clock tree of partition_place_6 (partition_cts_2 figures, with the same script) routed
globally without overflow in five extra rounds and 16 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          103218         40326           39.07%             0 /  0 /  0
   Metal3          182584         80229           43.94%             0 /  0 /  0
   Metal4          257877         45127           17.50%             0 /  0 /  0
   Metal5          310452         52213           16.82%             0 /  0 /  0
   Total           854131        217895           25.51%             0 /  0 /  0

Three changes since partition_route_1 brought the overflow from 2853 to zero:

* the channels hold only the capture registers, their bank-select gates and the tie cells of
  their own pins, under soft blockages;
* the scan chains run in horizontal bands;
* a cell in a channel with a net into the other channel or above the column is moved to the
  channel's mouth and repaired again, which puts the SRAM branch's channel buffers at the mouths
  too, so the clock trunk runs down the strip and not over the macros.

On global-route parasitics the design read -0.54 ns of setup and -0.27 ns of hold. Repair
closed setup to 0.020 ns and hold to 0.000 ns, moved nothing out of the channels, and the
incremental route kept zero overflow. After antenna repair (58 jumpers, 73 diodes) the
estimate read:

.. code-block:: text

   wns_ns -0.096
   tns_ns -0.187
   hold_ns -0.007

The worst setup path runs from ``in_eta[2]`` to ``u_write_queue.dead_row_padded[5]`` at slow,
and the worst hold path from ``cfg_dead_mask[153]`` to ``dead_row_padded[3]`` at fast. These
two meet in the dead-cell row select, the conflict that partition_cts_1 describes, and repair
reported it again (RSZ-0064). Detailed routing was started on these figures, because global-route
parasitics read setup pessimistically here.

Detailed routing
----------------

The first detailed route reached zero violations in 14 minutes and then stopped on its antenna
round, because the fill left no room for the diodes:

.. code-block:: text

   [INFO ANT-0002] Found 9 net violations.
   [INFO DPL-0034] Detailed placement failed on the following 20 instances:
   [ERROR DPL-0036] Detailed placement failed.

``detail_route.tcl`` wrote no database before that round, so the route was lost. The script now
writes ``route.odb`` after the first route, and the antenna round takes the fill out, adds the
diodes in one iteration, fills again and routes again. The committed script also passed layers to
``detailed_route`` by options that this OpenROAD refuses (DRT-0509), and now sets them with
``set_routing_layers``. The second run:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8062.
   [INFO DRT-0199]   Number of violations = 1583.
   [INFO DRT-0199]   Number of violations = 1366.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 20 diodes.
   [INFO DRT-0199]   Number of violations = 175.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Final timing
------------

With parasitics extracted by the flow (one RC model for both corners), setup misses at slow:

.. code-block:: text

   wns_slow_ns -0.672
   hold_slow_ns 0.176
   wns_fast_ns 2.735
   hold_fast_ns 0.032
   tns_ns -2.698

Every path in the report is the dead-cell row select, from ``in_eta`` to
``u_write_queue.dead_row_padded``. The worst one carries five ``sg13g2_buf_1`` on the eta's
fanout (2.8 ns between them) and a hold cell (``sg13g2_dlygate4sd3_1``, 0.75 ns) that hold repair
put on the logic shared with ``cfg_dead_mask``. The delay cells beside the ``cfg_dead_mask``
pins are too short to clear that hold at fast on their own, so each hold repair lengthens the
eta's setup path. Two fixes for the next run:

* a longer delay cell beside each ``cfg_dead_mask`` pin (``CTS_PORT_DELAY_CELL``), so that no
  hold repair reaches the shared select;
* setup repair after hold repair at global route, since hold was repaired last here and the
  setup loss went unrepaired.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - global route overflow
     - 2853 (failed)
     - 0
   * - detailed route violations, antenna violations
     - not reached
     - 0, 0
   * - wire length (um), vias
     - not reached
     - 1,597,759, 174,421
   * - worst setup slack, slow, extracted (ns)
     - not reached
     - -0.672
   * - worst hold slack, fast, extracted (ns)
     - not reached
     - 0.032

The database was built from the RTL and synthesis script of commit 22299e1. ``make
partition-views`` wrote the final database, GDS, netlist, SPEF and the hand-off views from this
run, and the views replace the placed estimates of partition_place_5. They still carry the
setup miss above. DRC, LVS, IR drop and extracted timing at every corner are left to the
sign-off run, which had not finished when this record was written.
