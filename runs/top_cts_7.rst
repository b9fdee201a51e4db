Top clock tree, run 7
=====================

The tree of commit 90c162e, built by ``make -j2 signoff`` on the views of the rebuilt partition
(partition_route_8, whose view gives 1.653 ns of ``clk`` latency at slow and 0.879 ns at fast).
It took 26 minutes.

Why: sign-off read the layout of run 6 with 1.415 ns of ``clk`` port-register skew, 360 ps of
clock slew at typ and ``s_axi_aclk`` registers 0.62 ns ahead of ``clk``'s (top_signoff_2). The
causes and the fixes that went into this run:

* Placement estimates were 0.5 ns optimistic against extraction. The tree is now balanced on
  the RC fitted to sign-off's extraction, with clock wires at 0.8 ohm/um (rc_correlation_1).
* The gate skew step delayed the stub queue's gated output registers by 1.4 ns. Gates with a
  port register behind them now stay where the tree put them (4 gates).
* The tree builder hung registers straight on upper tree nets up to 1.5 mm long. The leaf
  spread gives every group of sinks wider or taller than 150 um its own leaf buffer.
* A delay cell drove the long net from the ``s_axi_aclk`` port to its tree's root, and its
  delay followed an estimate of that net that extraction did not share. The delay cells at the
  ``clk`` and ``s_axi_aclk`` ports now drive a ``sg13g2_buf_16`` beside the pin, which drives
  the long net.
* A gate to be delayed first looks for a later net of the ungated tree within 150 um, whose
  buffers scale with the tree's across corners, and takes delay cells only where none serves.
* A port register more than 0.25 ns ahead of its clock's mean arrival gets a delay cell on its
  clock pin.

.. code-block:: text

   288 leaf buffers for spread clock sinks
   s_axi_aclk registers 1.507 ns ahead of clk
   ...
   s_axi_aclk registers -0.000 ns ahead of clk
   649 port registers
   clock gate skew: 4 gates left in place for their port registers
   port register skew round 3: 0 leaf nets with early port registers, 13 port registers late
   [INFO RSZ-0032] Inserted 1748 hold buffers.

.. list-table:: Placement parasitics at slow unless named (run 6 on Metal4 clock estimates, run 7 on the fitted RC)
   :header-rows: 1

   * - figure
     - top_cts_6
     - top_cts_7
   * - mean latency of the ``clk``, ``link_clk`` and ``s_axi_aclk`` registers (ns)
     - 4.097, 2.851, 4.121
     - 4.334, 3.825, 4.389
   * - partition branch leads (ns), against the view's latency
     - 1.460 to 1.532, against 1.500
     - 1.609 to 1.672, against 1.653
   * - stub queue macro lead (ns), against 0.8
     - 0.852
     - 0.744
   * - branch delay cells, ``s_axi_aclk`` delay cells
     - 31, 3
     - 28, 5
   * - clock gates skewed, by tree taps and by delay cells
     - 18, none and 98
     - 26, 10 and 109
   * - leaf spread buffers
     - none
     - 288
   * - port-register delay cells, port registers late by more than 0.25 ns
     - none, not counted
     - 2, 13
   * - hold buffers
     - 1755
     - 1748
   * - worst setup slack and TNS (ns)
     - -0.027, -0.057
     - -0.058, -0.095
   * - worst hold slack, slow and fast (ns)
     - +0.066, +0.041
     - +0.065, +0.017

The ``link_clk`` registers' mean latency rose by 0.97 ns. The leaf buffers and the new wire
estimate both add to it, and their shares were not separated. ``link_clk`` is asynchronous to
``clk``, so only its port budgets and port-register skew follow its mean.

Not judged here: the clock slew and the port skew that sign-off reads after routing.
