Top sign-off, run 8 (release run of fa20706)
==========================================

The clean clone of commit fa20706 that built and signed off the partition
(``runs/partition_signoff_5.rst``) went on to the top in the same ``make -k -j2 signoff
THREADS=8 TOP_THREADS=12``: the top's flow from synthesis through the three rounds of the ECO
stage to GDS and views (top_cts_9, top_route_10, top_eco_6), then ``signoff run
signoff/ncr_top.toml --record`` (this run) beside the project's checks. The clone was moved to
e506ca6 at 03:06, before the top's sign-off began; that commit changes records, the README and
``signoff/pending`` (emptied) only, so every flow file is fa20706's.

Top flow
--------

Times are wall-clock on the build machine (15 cores, the top's stages at 12 threads, the
partition's sign-off and a netlist simulation beside them).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - setup slack, slow (ns)
     - hold slack, fast (ns)
     - notes
   * - partition build (synthesis to views)
     - 02:30
     -
     -
     - 29 minutes; see partition_signoff_5
   * - top synthesis, floorplan, grid
     - 02:31
     -
     -
     - the top's netlist equal, byte for byte, to the one of every top layout since top_place_7
   * - placement
     - 02:37
     - +0.060
     - +0.195 (slow)
     - 59,853 cells, 1,127,575 um2
   * - clock tree (top_cts_9)
     - 02:56
     - -0.084
     - +0.044
     - 18 pin buffers, 18 late port registers fed from earlier tree nets, 7 port delay cells
   * - global route (top_route_10)
     - 03:16
     - +0.032
     - -0.056
     - overflow 12 (25 on top_route_9), 1,572 diodes beside the partitions' pins
   * - detailed route
     - 04:30
     -
     -
     - 0 violations after two antenna rounds, 0 antenna nets
   * - ECO round 1 (top_eco_6)
     - 05:03
     - -0.264 extracted, +0.044 estimated after repair
     - -0.068 extracted, +0.120 estimated
     - 80 hold buffers, 130 repair buffers, 1,722 cells new, resized or moved, 9,646 nets
       routed again; ``_0427_`` routed again, ``net25709`` not in this layout
   * - ECO round 2
     - 05:30
     - +0.045 extracted, +0.103 estimated
     - +0.043 extracted, +0.120 estimated
     - 66 cells, 344 nets routed again
   * - ECO round 3
     - 05:55
     - +0.041 extracted, +0.102 estimated
     - +0.044 extracted, +0.120 estimated
     - 21 cells, 99 nets routed again; 0 route violations, 0 antenna nets
   * - final (flow extraction, kit vias, per-corner scale)
     - 05:56
     - +0.028
     - +0.042
     - GDS 06:00, views 06:00

The top's build step took 3 hours 30 minutes (12,610 s), detailed routing 74 minutes and the
three ECO rounds 85 minutes of it. Each ECO round's setup figure after routing was 0.06 ns
below its estimate, so rounds 2 and 3 moved setup by little; the third round is kept, since
the stage's round count is part of the committed flow.

Sign-off
--------

``signoff run`` started at 06:00. Every check but DRC had ended by 06:32:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 314 s
   PASS  slack        30 of 30 items passed, 325 s
   PASS  clocks       22 of 22 items passed, 697 s
   PASS  power        5 of 5 items passed, 701 s
   PASS  routing      6 of 6 items passed, 1073 s
   PASS  mutants      2 of 2 items passed, 1333 s
   PASS  ir           2 of 2 items passed, 1383 s
   PASS  lvs          11 of 11 items passed, 1891 s

Setup slack at slow is +0.107 ns (``u_stub_queue/captured_word[32]`` from the stub queue SRAM's
read data), and hold slack +0.042 ns at fast (``g_link[4].u_fifo/read_data[1]``, scan input),
+0.100 ns at typical and +0.248 ns at slow, read from the timing reports of the run. LVS passes
on this layout, so the short of top_signoff_7 (review F31) did not recur.

DRC passed at 8,672 s, and the run ended in SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8672 s
   SIGNOFF PASS ncr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: power_mw=188.31 setup_slack_ns=0.10682 hold_slack_ns=0.042257 die_area_um2=1.5818e+07

Clocks at slow: port-register skew ``clk`` 0.396 ns, ``link_clk`` 0.405 ns (at most 0.5) and
``s_axi_aclk`` 0.460 ns (at most 0.522), no register over; clock slew 93.1 ps at typical. IR
drop 0.2525% (VDD) and 0.1328% (VSS) against 2%. Power on the workload 188.31 mW.

The run's summary (``build/signoff-summary.txt`` of the release clone; ``+wip`` because the run
itself rewrites ``runs/signoff.csv`` and the layout pictures):

.. code-block:: text

   make signoff on e506ca6+wip, 401 minutes, logs in build/signoff-steps
   step                 verdict   minutes  note
   partition-build      PASS         29.4  
   top-build            PASS        210.2  
   partition-signoff    PASS         26.0  29 passed; not applicable: frozen, rebuilt, levels, faults, record
   partition-check      PASS          0.2  
   partition-scan-sim   PASS          0.7  
   top-signoff          PASS        144.8  30 passed; not applicable: frozen, rebuilt, faults, record
   top-check            PASS          0.2  
   top-scan-sim         PASS         15.6  
   xcheck-netlist       PASS          1.8  
   flat-timing          PASS         17.0  
   make signoff: PASS

Both levels signed off and every project step passed in one ``make signoff`` of the committed
flow (401 minutes). The top's ``signoff run --release`` has not run: the command refuses
``--record`` with ``--release``, so it can follow only once the whole run has recorded the
top's figures, and it did not fit in the session.
