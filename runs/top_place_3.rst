Top placement, run 3
====================

The first complete placement of ``ncr_top``, with the reworked sorter (``ncr_merge_bank``) and
the same stand-in partition abstract as runs 1 and 2, so every figure here is an estimate.
Global placement kept the fence strips free by blockages (GPL-0019 read 55.8%), the fenced
units were spread over their strips by rank, and legalization placed every cell:

.. code-block:: text

   Total Placement Failures:          0
   average displacement       10.6 u
   max displacement          834.7 u

The first spread kept the placer's clusters and overfilled parts of the strips (DPL-0034 on 146
instances, 114 of them in ``u_axi_regs``), which the spread by rank cured. The fence and
legalization steps were then rerun from the global placement's checkpoint. Timing repair
(``repair_timing``) was started once and stopped after 1500 moves at -4.588 ns, because the
paths below are not a matter of sizing, so the figures are those before timing repair.

.. code-block:: text

   Startpoint: g_link[2].u_fifo/read_urgent$_DFF_P_
   Endpoint: g_link[9].u_aligner.entries[55]$_SDFF_PN0_
        0.573 v g_link[2].u_fifo/read_urgent$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        4.505 v u_crossbar/place29494/X (sg13g2_buf_2)
        8.870 ^ u_crossbar/_4805_/Y (sg13g2_nor3_1)
       -5.650   slack (VIOLATED)

The worst paths run from one link's FIFO through the crossbar's arbitration back into another
link's aligner within one cycle. FIFOs 0 to 5 sit on the notch's upright edge and FIFOs 6 to 11
on its lower edge, and their far ends lie about 4 mm apart, so such a path has about 4 ns of wire before about 4 ns
of arbitration logic. No placement of the crossbar fits both in 8.43 ns. The fix lies in the
RTL: register the crossbar's view of the twelve heads (valid, urgency and word) and its grants,
so that no path runs from a FIFO or aligner through the arbiter and back in one cycle.

The other failing groups are these:

* ``link_reset_n`` to every FIFO's ``ready_register`` and ``ready_sampled`` on ``link_clk``
  (-4.76 ns). One pin register of ``link_rst_n`` feeds all twelve FIFOs along both notch edges.
  A pin register in each FIFO would keep these paths local.
* FIFO storage to the FIFO's own read pointer and read synchronizer inputs, under the 8.3167 ns
  crossing bound (-2.96 ns). The read side decodes the stored word before it updates the read
  pointer, so the storage multiplexer lies on the crossing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - legalization
     - DPL-0017
     - clean
   * - worst setup slack, slow, before repair (ns)
     - not reached
     - -6.034
   * - total negative slack (ns)
     - not reached
     - -4151.0
   * - worst hold slack, ideal clocks (ns)
     - not reached
     - 0.144
   * - cells, ties and repair buffers included
     - 70066
     - 56345
   * - cell area (um2)
     - 1133394
     - 1038760

The early sign-off passed on this database, both with the partition taken from its RTL ports
and with the stand-in views named by ``-D partition=...``:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 73 s
   PASS  sdc          22 of 22 items passed, 74 s
   SIGNOFF PARTIAL ncr_top (not signed off): 4 passed; not applicable: placement; ...

Not checked in this run: timing repair, scan stitching (18870 scan pins are still undriven),
the partition's real abstract, hold with a clock tree, and routability.
