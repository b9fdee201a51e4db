Synthesis 1: first count at full size
=====================================

Both levels were synthesized at full size with the project's Yosys script and the slow-corner
Liberty (``make partition-synth``, and ``make top-synth`` with the partition as a black box), on
commit 90c0f40 for the partition. The top was counted again on commit 9280e31, after its RTL was
registered for timing. Cells are counted without the buffers that ABC adds, as the floorplan
removes them again.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - cells
     - with ABC buffers
     - flip-flops
     - clock gates
   * - ``ncr_partition`` (90c0f40)
     - 16,000
     - 15,323
     - 17,485
     - 2,551
     - 73
   * - ``ncr_top`` (90c0f40, before the timing registers)
     - 14,000
     - 38,588
     - 41,627
     - 9,498
     - 354
   * - ``ncr_top`` (9280e31)
     - 14,000
     - 41,756
     -
     -
     -

``SEED_QUEUE_DEPTH`` stays at 64. The partition is within 5% of its plan with it, and 64
entries are what ``CLOSE_DELAY`` 2 needs at 21 seeds an event. A smaller queue would bring the
partition no nearer to 16,000 cells than it already is.

The top is about three times its plan. The registers that the function needs explain most of
it: the sorter's lists and merge banks (3,328 bits), the link FIFOs and aligner queues, the
1,024-bit dead-cell mask and the counters. The timing registers added about 3,200 cells. The
top's figure is near the sign-off size bar (1.5 times the 28,000 cells that the top's limits
plan, 42,000), which the ``size`` check will judge once the top is routed. We have not padded or
cut function to move either figure.
