Partition clock tree, run 1
===========================

The register tree is built on ``clk`` with at most eight sinks a leaf and a buffer every 200 um
on the trunk, with the four SRAM clock pins taken off the net. They get a branch of their own
from a buffer beside the clock pin, with one buffer in each channel. The script measures the
registers' mean arrival at the slow corner and adds delay cells to the branch, or ahead of the
register tree's root, until the branch leads by 0.8 ns within 80 ps. The SDC is then read again
with the tree built, so the port budgets count from the mean arrival, and setup and hold are
repaired at the slow and fast corners together.

The first try used a buffer every 100 um and stopped:

.. code-block:: text

   SRAM clock lead 1.211 ns at slow, registers at 2.009 ns
   SRAM clock lead 1.097 ns at slow, registers at 1.999 ns
   SRAM clock lead 1.096 ns at slow, registers at 2.010 ns
   ...
   Error: the SRAM clock leads by 1.084 ns after 16 delay cells

Each new delay cell was hung on the clock port instead of in front of the previous one, so all
but the first drove nothing. With that fixed and the trunk buffers 200 um apart, the registers'
latency fell by 0.3 ns and one delay cell set the lead:

.. code-block:: text

   SRAM clock lead 0.937 ns at slow, registers at 1.733 ns
   SRAM clock lead 0.822 ns at slow, registers at 1.723 ns
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table::
   :header-rows: 1

   * - figure
     - try 2
     - try 3 (run 3 placement)
   * - register latency, slow and fast (ns)
     - 1.696, 0.862
     - 1.729, 0.884
   * - SRAM clock lead, slow and fast (ns)
     - 0.810, 0.411
     - 0.822, 0.430
   * - worst setup slack (ns)
     - -0.053
     - 0.028
   * - worst hold slack (ns)
     - 0.051
     - -0.071

The lead at the fast corner is 0.41 to 0.43 ns, a little above the 0.35 ns that the
specification derives, because the delay cell scales less than the buffers.

Both tries end with a dead-cell mask path. The configuration may change 0.3 ns before the clock
edge, so ``cfg_dead_mask`` to ``u_write_queue.dead_row_padded`` needs hold buffers at the fast
corner, and that mask meets ``in_eta`` in the row select. Repair put its delay cells behind the
select, on the eta's setup path (-0.053 ns in try 2), and in try 3 it stopped at -0.071 ns:

.. code-block:: text

   Startpoint: cfg_dead_mask[156] (input port clocked by clk)
   Endpoint: u_write_queue.dead_row_padded[6]$_DFFE_PP_
   Corner: fast
     -0.300    0.539 ^ input external delay
     ...
     -0.071   slack (VIOLATED)

Each ``cfg_dead_mask`` input now gets an ``sg13g2_dlygate4sd1_1`` beside its pin (about 0.1 ns
at fast and 0.25 ns at slow) before repair, which leaves the eta's path alone. That run had not
finished when this record was written, and its figures are not checked yet.
