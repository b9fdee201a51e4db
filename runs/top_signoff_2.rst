Top sign-off, run 2 (timing and antennas only)
==============================================

``signoff run signoff/ncr_top.toml --only timing,antenna --out build/signoff-top-d`` on the
layout of ``top_route_7`` (commit 56aaf0f, with the pending list of 99128a5), run so that the
changes of that layout were read by sign-off's own extraction before the session ended. It is
not a whole run: the function, logic, layout and deck checks were not run on this layout.

.. code-block:: text

   SIGNOFF FAIL ncr_top (not signed off): 5 passed; failed: antenna, clocks, electrical; open: slack

Against ``top_signoff_1`` (layout of ``top_route_5``):

.. list-table::
   :header-rows: 1

   * - item
     - top_signoff_1
     - top_signoff_2
   * - setup, slow
     - -1.573 ns, 149 endpoints
     - -0.798 ns, 20 endpoints
   * - hold, slow / typ / fast
     - -0.208 / -0.159 / -0.158 ns
     - -0.163 / -0.218 / -0.246 ns (10, 67, 204 endpoints)
   * - antennas
     - 2 nets
     - none
   * - fanout over 8
     - 4 clock roots
     - none
   * - load over 300 fF, slow
     - 8 pins, 355.8 fF
     - 8 pins, 346.1 fF
   * - slew over the limit, slow
     - none
     - 3 pins, 2.566 ns against 2.507 ns
   * - clock slew, typ
     - 387.7 ps, 44 pins
     - 360.2 ps, 45 pins
   * - port-register skew, slow
     - link_clk 0.710 ns
     - clk 1.415 ns (256 of 287), link_clk 0.610 ns

The antenna check failed only on the pending row that nothing failed under any more, and the
fanout row likewise; both rows were removed.

New misses and their causes:

* ``clk`` port-register skew: the clock gate skew of ``top_cts_6`` delayed the stub queue's
  gated registers, which are the stub port's registers, by up to 1.4 ns. The skew step must
  leave a gate alone when its registers face a port; that is not done yet.
* Hold: the enables of the skewed crossbar gates (``g_link[4].u_aligner/count[0]`` to
  ``u_crossbar/_7865_/GATE``), whose clock the skew made later, and ``s_axi_aclk`` to ``clk``
  paths (``u_axi_regs/close_delay[0]`` to ``u_event_control.delay[0]``), since extraction puts
  the ``s_axi_aclk`` registers 0.62 ns ahead of ``clk``'s (``top_route_7``).
* Slew: three pins of the register file's read path at 2.566 ns against 2.507 ns.
