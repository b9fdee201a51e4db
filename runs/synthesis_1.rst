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
     - 42,000
     - 38,588
     - 41,627
     - 9,498
     - 354
   * - ``ncr_top`` (9280e31)
     - 42,000
     - 41,756
     -
     -
     -

``SEED_QUEUE_DEPTH`` stays at 64. The partition is within 5% of its plan with it, and 64
entries are what ``CLOSE_DELAY`` 2 needs at 21 seeds an event. A smaller queue would bring the
partition no nearer to 16,000 cells than it already is.

The top came out at about three times its first plan of 14,000 cells. The registers that the
function needs explain most of it: the sorter's lists and merge banks (3,328 bits), the link
FIFOs and aligner queues, the 1,024-bit dead-cell mask and the counters. The timing registers
added about 3,200 cells. The plan was corrected to this count, 42,000 cells for the top, which
puts the whole design at about 106,000 unique synthesized cells and the top's cell ceiling at
84,000. The planned column above gives the corrected figure. We have not padded or cut function
to move either figure.
