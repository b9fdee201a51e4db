Top route 12 (release 1.1)
==========================

The top of the release 1.1 run is built on partition_route_11's views by the run's top-build
step, which started at 22:38 UTC once the partition's build step had passed. Its netlist is new
(MD5 5c8d0522...), since synthesis sorts the design after ``splitnets``, and so is every stage
after it. The second clean build of the same commit built the same stages beside it
(``runs/repeat_1.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack, slow (ns)
     - hold slack (ns)
     - other
   * - placement
     - +0.162
     - +0.195
     - 59,630 cells, 1,127,359 um2; scan chains 3712, 3711 (clk), 2328 (link_clk), 1132
       (s_axi_aclk), 1,614 scan enable buffers in 4 levels, no lockup latch
   * - clock tree
     - -0.011
     - +0.051 (slow)
     - partition clock lead 1.537 to 1.622 ns at slow against the views' 1.636 ns; 144 gate
       delay cells, 27 skewed gates
   * - global route, after repair
     - -0.046
     - +0.002 slow, -0.104 fast
     - overflow 89 (Metal3 22, Metal5 67); 1,573 partition diodes; six pins over the fanout
       limit of 8 (the worst 33)
   * - detailed route
     - -0.293 (extraction before the first ECO round)
     -
     - 0 violations after the first pass (27 on its way), 0 after each of the two antenna
       rounds, 0 antenna violations

The ECO stage does not close setup on this layout. Each round repairs on the extraction of
the last round's layout (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - round
     - setup before
     - TNS before
     - hold before (slow, fast)
     - setup after repair
     - cells changed
   * - 1
     - -0.293
     - -4.612
     - -0.182, -0.180
     - -0.193
     - 1,994
   * - 2
     - -0.272
     - -12.094
     - +0.218, +0.033
     - -0.238
     - 237
   * - 3
     - -0.313
     -
     -
     -
     -

Release 1.0's rounds went from -0.391 to +0.063 ns (top_eco_7). Here hold closes in the first
round, but setup does not and the TNS grows. The worst path before round 3 runs from the
``stub_ready`` input (external delay 4.0 ns after the port registers' mean clock arrival of
5.437 ns) through the stub queue's control logic to the enable of its clock gate
``u_stub_queue/_1868_``, whose clock arrives at 3.984 ns, 1.45 ns before that mean. This is the
pin that stands 1.16 mm from its first buffer (top floorplan note, section Pins), now paired
with an early gate. Setup repair cannot move the gate's clock, so the next step is in the
clock tree stage, which skews clock gates late on their own (27 skewed gates here), or in the
input's buffering. The third round, the final stage, the GDS, the views and the top's sign-off
had not run when this record was written, and the top is expected to miss setup at sign-off
until this path is fixed. The release run resumes from its last finished stage.

Outcome
-------

The third round did not run in this form. The ECO stage was changed (f75f86f, 88bf135) to
take out its own weak rebuffers, buffer slow clock pins and clock early capture gates later,
and was run again from this ``route.odb`` (``runs/top_eco_8.rst``, top_eco_9): its rounds start
from -0.093, -0.158 and +0.065 ns setup, and the final extraction reads +0.065 ns setup and
+0.065 ns hold at fast. The second release run of 88bf135 built the same placement, clock tree,
global route and detailed route byte for byte (``runs/repeat_1.rst``), so the figures of the
table above are release 1.1's, and its top passed sign-off (top_signoff_12). The overflow of
89 after global routing stays a miss of the plan's zero. Detailed routing cleared it with no
violation, and its congestion map was not read.
