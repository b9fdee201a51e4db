Top sign-off, run 13 (release 1.3, release run)
===============================================

The release run of release 1.3 (``runs/top_route_15.rst``) is a clean clone of 5aab0a4 at
``/var/cache/ncr-rel13/ncr``, moved on to d0ddbc1 and then to f59b557 and resumed each time
with the same command, ``make -k -j2 signoff THREADS=8 TOP_THREADS=12``, from a login shell
with an empty HOME. The last resume started at 10:27 UTC on 2026-12-25. It kept every stage
up to the ECO stage, ran the fix round of f59b557 (10:27 to 10:49 UTC), the final stage, GDS
and views, and then the steps of ``make signoff``. The partition's steps ran again beside it
and passed (partition-signoff SIGNOFF PASS, 28 passed).

The top's sign-off step is ``signoff run signoff/ncr_top.toml --record`` on that layout. Its
checks, in the order in which they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        17 of 17 items passed, 50 s
   PASS  placement    3 of 3 items passed, 85 s
   PASS  antenna      1 of 1 items passed, 144 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  crossings    4 of 4 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  parasitics   3 of 3 items passed, 235 s
   PASS  electrical   19 of 19 items passed, 237 s
   PASS  slack        30 of 30 items passed, 241 s
   PASS  corners      12 of 12 items passed, 243 s
   PASS  macros       11 of 11 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 288 s
   PASS  gatesim      24 of 24 items passed, 365 s
   PASS  power        5 of 5 items passed, 474 s
   PASS  constrained  19 of 19 items passed, 521 s
   PASS  exceptions   3 of 3 items passed, 526 s
   PASS  clocks       22 of 22 items passed, 526 s
   PASS  sdc          22 of 22 items passed, 528 s
   PASS  routing      6 of 6 items passed, 773 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1000 s
           note: survivor 23 (all): rtl/ncr_link_fifo.v:60: the value after 'next_release = clear_ack_seen;' stuck at 0 in 'if (clear_request) begin', in the logic of g_link[5].u_fifo.next_release
           note: survivor 105 (control): rtl/ncr_link_fifo.v:64: the value after 'next_release = clear_ack_seen;' stuck at 0, in the logic of g_link[3].u_fifo.next_release
           note: survivor 106 (control): rtl/ncr_link_fifo.v:62: g_link[8].u_fifo.clear_ack_seen inverted in 'link_reset_n & clear_ack_seen', in the logic of g_link[8].u_fifo.next_release
   PASS  rtl          6 of 6 items passed, 1121 s
   PASS  lvs          11 of 11 items passed, 1266 s

The step then ended (DRC 5,413 s, started about 11:08 UTC, ended about 12:34 UTC):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5413 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.5818e+07 (at most 1.385e+07) [open: the die is release 1.1's outline, ...]
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dropped=0 synth_cells=51148 die_area_um2=1.5818e+07 core_area_um2=1.5754e+07 cell_area_um2=1.4441e+06 wire_length_um=6.6655e+06 power_mw=191.98 period_ns=8.6956 setup_slack_ns=0.01927 hold_slack_ns=0.041806 timed_endpoints=49220 exceptions=12 excepted_endpoints=2256 max_delays_ns=48.3
   SIGNOFF OPEN ncr_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

Every check passes but the die-area goal, which the pending list holds open, so the top of
release 1.3 is not signed off. The electrical and slack checks, which failed on the ECO stage's
layout (the macro pin's slew and -0.035 ns of setup, ``runs/top_route_15.rst``), pass on the
fix round's. The step wrote its 14 figures into the clone's ``runs/signoff.csv``, which is
committed from this run, so that file now holds release 1.3's top figures (release 1.1's are in
``runs/top_signoff_12.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top_signoff_12)
     - this run
   * - setup slack, slow
     - +0.065 ns
     - +0.019 ns (``u_crossbar/g_head[8].u_head.out_valid`` to the enable of ``u_crossbar/_7908_``; flow extraction +0.019 ns)
   * - hold slack, fast / typ / slow
     - +0.065 / +0.180 / +0.219 ns
     - +0.042 / +0.096 / +0.137 ns (fast: ``g_link[5].u_fifo/read_data[1]`` into ``read_verdict[1]``'s scan input; flow extraction +0.042 ns)
   * - clock slew, typ
     - 111.4 ps
     - 96.6 ps, 0 of 11,344 pins over 150 ps
   * - port register skew, slow
     - clk 0.477, link_clk 0.491, s_axi_aclk 0.382 ns
     - clk 0.479, link_clk 0.490, s_axi_aclk 0.464 ns (bounds 0.5, 0.5, 0.522 ns)
   * - static IR drop
     - 0.2616% (VDD), 0.1623% (VSS)
     - 0.2306% (VDD, 2.77 mV), 0.1669% (VSS, 2 mV)
   * - power, sustained workload, typ
     - 187.82 mW
     - 191.98 mW (macros and partitions 137.23, clock 31.26 mW)
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20 (survivors 23, 105, 106)
   * - line and branch coverage
     - 684 of 684, 314 of 315
     - 736 of 736, 348 of 349 (not ``rtl/ncr_counters.v:37``)
   * - DRC
     - clean, 862 rules (3,822 s)
     - clean, 862 rules, density not checked (5,413 s)
   * - LVS
     - 11 of 11
     - 11 of 11
   * - synthesized cells, timed endpoints
     - 45,101; 47,374
     - 51,148; 49,220

The project's top steps of the same ``make signoff`` that had ended passed:

.. code-block:: text

   top-check        PASS  CHECK PASS on the placed top; the floorplan checks fail on each bad setting, as they must
   top-scan-sim     PASS  SCAN PASS 12 chains, 21548 flip-flops; the cut chain fails, as it must
   xcheck-netlist   PASS  PASS on the design, and the netlist whose stub-port valid register holds its own output fails

Flat timing of the top with every partition copy's own extraction then passed in all six
sessions (``make signoff``'s flat-timing step, 12.5 minutes):

.. code-block:: text

   func-slow:  FLAT worst setup 0.019 ns, hold 0.137 ns
   func-typ:   FLAT worst setup 1.485 ns, hold 0.096 ns
   func-fast:  FLAT worst setup 2.234 ns, hold 0.042 ns
   shift-slow: FLAT worst setup 18.847 ns, hold 0.137 ns
   shift-typ:  FLAT worst setup 20.326 ns, hold 0.096 ns
   shift-fast: FLAT worst setup 21.180 ns, hold 0.042 ns

``make signoff`` ended at 12:40 UTC, 133 minutes after the last resume, with every step but the
top's sign-off passing (``build/signoff-summary.txt``; the summary names ``f59b557+wip``
because the sign-off step had written ``runs/signoff.csv`` in the clone):

.. code-block:: text

   partition-build      PASS          0.0
   top-build            PASS         30.3
   partition-signoff    PASS         14.1  28 passed
   partition-check      PASS          0.1
   partition-scan-sim   PASS          0.2
   top-signoff          OPEN         90.5  every failure listed in signoff/pending: 28 passed; open: goals
   top-check            PASS          0.3
   top-scan-sim         PASS         14.5
   xcheck-netlist       PASS          1.9
   flat-timing          PASS         12.5
   make signoff: FAIL, 1 of 10 steps did not pass

Flow figures of the same layout (the final stage's extraction, ``build/ncr_top/reports``):

.. code-block:: text

   wns_slow_ns 0.019      u_crossbar/g_head[8].u_head.out_valid to the enable of u_crossbar/_7908_
   hold_slow_ns 0.137
   wns_fast_ns 2.240
   hold_fast_ns 0.042
   register_latency_clk_slow_ns 4.042
   register_latency_link_clk_slow_ns 3.929
   register_latency_s_axi_aclk_slow_ns 4.036

The die is release 1.1's outline (1.5818e7 um2), over the locked die-area goal of 1.385e7 um2,
which ``signoff/pending`` lists; that goal cannot pass on this outline, and neither can
``signoff run --release`` of the top.

Release bars (top_release_2)
----------------------------

After ``make handoff`` in the same clone (12:37 UTC; the top's 14 views and their
``SHA256SUMS``, the abstract read back in OpenROAD, the sign-off extractions of this run, whose
verdict the hand-off names as OPEN), ``signoff run signoff/ncr_top.toml --release -j 8 --out
build/signoff-top-release`` ran on this run's own layout from 12:37 to 12:57 UTC
(top_release_2):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1189 s
   PASS  lvs          11 of 11 items passed, 1194 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.5818e+07 (at most 1.385e+07) [open: the die is release 1.1's outline, ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL ncr_top (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

Under ``--release`` a pending item fails, so the top of release 1.3 fails its release bars on
the die-area goal alone; every other check passed, and the record matched the 16 figures of
``runs/signoff.csv`` written by the step above.
