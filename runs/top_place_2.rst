Top placement, run 2
====================

The first global placements of ``ncr_top``, on the floorplan of run 1 and the same stand-in
partition abstract. Three tool faults stopped them one after the other.

With the fences given to the global placer as regions, each region got a negative target
density and the placer diverged:

.. code-block:: text

   [INFO GPL-0015] Region area:                183472.446 um^2
   [INFO GPL-0017] Fixed instances area:       3525625.958 um^2
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0300.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The fixed area that the placer charged to every region, 3.53 mm2, is the notch of the L. The
fences were then lifted for global placement and applied by moving each fenced unit into its
strip afterwards. The legalizer refused that too, even with a displacement limit of 6250 sites:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance g_link\[1\].u_fifo/g_pointer_sync\[2\].u_write_sync.stage1$_DFF_P_.

The script now keeps each fence's strip free with a placement blockage while the global placer
runs, removes the blockages, maps each fenced unit into its empty strip in the order that the
placer gave it, and legalizes without groups. The fences are no longer held by the tools after
that, so later stages move those cells only by legalization.

Between the two, the timing-driven placer stopped in its first repair:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_stub_queue/g_macro\[1\].u_sram.u_macro/A_DOUT[9] of type RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The flow platform's copy of the macro Liberty gives ``A_DOUT`` a max_capacitance of 6.4e-14 under
a pF unit. The kit's own copy gives 0.064 pF, the last load of the macro's tables. The top now
reads the macro's LEF and Liberty from the kit, as the partition does.

.. list-table::
   :header-rows: 1

   * - figure
     - fences as regions
     - fences after placement
     - blockages, then fences
   * - global placement
     - diverged at 0.15 overflow
     - converged
     - see run 3
   * - legalization
     - not reached
     - DPL-0017
     - see run 3
