Top route 12 (release 1.1 run, in progress)
===========================================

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

The misses at global route are of the size that the ECO stage closed in release 1.0 (top_route_11:
+0.033 ns setup and -0.080 ns hold before three rounds, +0.049 ns and +0.049 ns after). The ECO
stage, the final stage, the GDS, the views and the top's sign-off had not run when this
record was written. The release run resumes from its last finished stage.
