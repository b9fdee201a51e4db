Top ECO, run 5: three rounds
============================

The ECO stage on the routed database of top_route_9, at 12 threads, in three rounds. Each
round extracts the last round's layout in a session of its own, repairs on that extraction,
and routes the changed nets again. The rounds did not all run with one script, and this record
says which ran how:

* Round 1 ran as ``make top-final`` on commit dbd4963 (one round; its hold repair keeps the
  setup margin and a second setup repair follows it), into ``build/ncr_top``. The final stage
  of the same make read its layout.
* Round 2 ran the script of commit c27f84e without its step for shared hold buffers, as a
  separate openroad invocation on round 1's database, and make then took its database as the
  stage's output for the final stage, GDS and views of ``build/ncr_top``.
* Round 3 ran the script of commit c27f84e, with the step that moves setup-critical loads
  ahead of shared hold buffers, as a separate invocation on round 2's database in
  ``build/ncr_top_r3``; the final stage, GDS and views of that folder were made by
  ``make TOP_OUT=build/ncr_top_r3 -o build/ncr_top_r3/eco.odb``.

The committed stage (``TOP_ECO_ROUNDS = 3``, commit c27f84e) runs that step in every round,
rounds 1 and 2 included. That form has not run as a whole yet; the layout judged here is the
one of the rounds above.

Why three rounds
----------------

Round 1 repaired setup to +0.106 ns and hold to +0.120 ns on its extraction, and the final
extraction of its layout read -0.128 ns: rerouting the 3,737 nets of its 1,889 changed cells
took 0.23 ns back on one crossbar path. Its hold repair, now held to the setup margin, took only
0.004 ns of it. Round 2 changed 65 cells and rerouted 128 nets, and still lost 0.155 ns on the
same register's paths, which carry three shared hold buffers (``hold32063``, ``hold31184``,
``hold29298``, 2.07 ns at slow) that serve a scan path into
``u_crossbar/g_head[1].u_head.spare_data[15]``, clocked 1.1 ns later. Round 3 moved the
functional load ``u_crossbar/_4861_`` ahead of those buffers and changed 19 cells.

.. code-block:: text

   round 1: extracted before the ECO: wns_slow_ns -0.351, hold_slow_ns -0.080, wns_fast_ns 2.225, hold_fast_ns -0.145, tns_ns -3.188
   round 1: estimated after the repair: wns_slow_ns 0.106, hold_slow_ns 0.149, wns_fast_ns 2.225, hold_fast_ns 0.120, tns_ns 0.000
   round 2: extracted before the ECO: wns_slow_ns -0.128, hold_slow_ns 0.163, wns_fast_ns 2.218, hold_fast_ns 0.067, tns_ns -0.350
   round 3: extracted before the ECO: wns_slow_ns -0.055, hold_slow_ns 0.163, wns_fast_ns 2.218, hold_fast_ns 0.075, tns_ns -0.067
   round 3: shared hold buffers: 1 loads moved ahead of their hold buffers, 0 buffers removed

.. list-table:: Flow extraction (kit's rules, sign-off's corner scaling)
   :header-rows: 1

   * - round
     - cells changed, nets rerouted
     - repaired (estimate), setup and fast hold (ns)
     - final extraction, setup slow / hold slow / hold fast (ns)
     - router violations after the first pass, diode rounds
     - minutes
   * - 1
     - 1,889, 3,737
     - +0.106, +0.120
     - -0.128 (TNS -0.350) / +0.163 / +0.067
     - 7,127 to 0, one (13 nets)
     - 36
   * - 2
     - 65, 128
     - +0.100, +0.120
     - -0.055 (TNS -0.067) / +0.163 / +0.075
     - 390 to 0, one (2 nets)
     - 32
   * - 3
     - 19, 43
     - +0.106, +0.120
     - +0.070 / +0.163 / +0.075
     - 113 to 0, one (3 nets)
     - 27

Sign-off's timing of round 2's layout (top_signoff_6, ``--only timing,antenna,routing`` and
``--only clocks``) read setup -0.0547 ns on the path that the flow read at -0.055 ns, no hold
miss, clean antennas and routing, and every port register within its bound (``s_axi_aclk``
0.480 ns against 0.522 ns, ``clk`` 0.454 ns and ``link_clk`` 0.493 ns against 0.5 ns at
slow), with clock slew 85.0 ps at typ. The whole run on round 3's layout is top_signoff_7.

The flow's extraction cannot place 26 SPEF lines of two nets on the clone of a sorter clock
gate whose instance name, ``clone_1_u_sorter/_28360_``, holds a slash (STA-1650); the flow reads
those two nets without that gate's pins, as in the runs before.
