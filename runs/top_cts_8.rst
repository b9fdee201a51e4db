Top clock tree, run 8
=====================

The tree of commit 077e4e4, built by ``make top-final`` at 12 threads on the placement of run
``top_place_7`` and the views of partition_route_8. It took 19 minutes.

Why: sign-off read ``s_axi_aclk`` port-register skew at 0.633 ns against 0.522 ns on the layout
of run ``top_route_8`` (top_signoff_3), and 0.636 ns after its ECO (top_signoff_5). The worst
register, ``u_axi_regs/write_data[20]``, sat 2.6 mm from its tree leaf, behind a leaf spread
buffer and a repair buffer, and the tree step had a step for early port registers only (13
port registers were more than 0.25 ns late in run ``top_cts_7``). The same layout missed setup
by 0.007 ns on ``stub_ready``, whose pin sign-off drives from a ``sg13g2_buf_4`` into 460 fF of
wire: ``buffer_ports`` leaves alone an input whose only load is a buffer already, and the
placer's long-wire buffer stood 2.0 mm from the pin. The fixes in this run:

* A port register more than 0.25 ns after its clock's mean arrival has the buffer that drives
  it fed from an earlier net of the same ungated tree, through a new ``sg13g2_buf_8`` beside
  that net's driver, so that the long wire loads no upper tree net. The feed is the latest tree
  buffer whose output comes the register's lateness plus 0.15 ns before the present feed's,
  no more than 150 um further from the driven buffer than the present feed. Registers behind a
  clock gate keep their feed.
* Every input whose nearest load lies more than 100 um from its pin gets a ``sg13g2_buf_8`` at
  the row point nearest to the pin. The ``stub_ready`` pin lies in the channel below the hub,
  which has no rows, so its buffer stands at the channel's top, 1.16 mm from the pin.

.. code-block:: text

   pin buffer for stub_ready at (1553.8, 1164.2), its nearest load had been 2020.2 um away
   288 leaf buffers for spread clock sinks
   649 port registers
   port register skew round 1: 1 leaf nets with early port registers, 9 with late ones, 7 fed earlier, 2 kept
   port register skew round 2: 4 leaf nets with early port registers, 2 with late ones, 0 fed earlier, 2 kept
   port register skew round 3: 1 leaf nets with early port registers, 2 with late ones, 0 fed earlier, 2 kept
   [INFO RSZ-0032] Inserted 1757 hold buffers.

.. list-table:: Placement parasitics on the fitted RC, at slow unless named
   :header-rows: 1

   * - figure
     - top_cts_7
     - top_cts_8
   * - mean latency of the ``clk``, ``link_clk`` and ``s_axi_aclk`` registers (ns)
     - 4.334, 3.825, 4.389
     - 4.332, 3.825, 4.373
   * - partition branch leads (ns), against the view's latency of 1.653
     - 1.609 to 1.672
     - 1.612 to 1.675
   * - stub queue macro lead (ns), against 0.8
     - 0.744
     - 0.747
   * - input pin buffers
     - none
     - 17
   * - late port registers' buffers fed earlier, kept
     - none
     - 7, 2
   * - port-register delay cells
     - 2
     - 7
   * - hold buffers
     - 1748
     - 1757
   * - worst setup slack and TNS (ns)
     - -0.058, -0.095
     - -0.074, -0.090
   * - worst hold slack, slow and fast (ns)
     - +0.065, +0.017
     - +0.055, +0.017

Two late groups kept their feed in every round: no tree buffer met both the timing and the
distance bound, or the register sits behind a clock gate. The stage does not name them; the
port skew that sign-off reads after routing judges them.

Not judged here: the clock slew and the port skew that sign-off reads after routing.
