Top floorplan, run 1
====================

The first floorplans of ``ncr_top`` on the L outline, from the synthesized top with the
partition as a black box. The partition had not written its abstract yet, so these runs read a
stand-in abstract made outside the repository: a block with the partition's ports on its top
edge, 1651.2 um by 1152.9 um, and TopMetal1 straps on the partition's scheme (76.8 um pitch, VDD
a quarter pitch from the left edge). Every figure below rests on that stand-in.

Three faults stopped the floorplan and power grid in turn.

The pin placer crashed on the polygon die once the link and stub groups were constrained to
their edges:

.. code-block:: text

   [INFO PPL-0067] Restrict pins [ link_data[0] link_data[100] ... ] to region 1300.32u-2600.64u at the RIGHT edge.
   Error: top_floorplan.tcl, 255 vector::_M_range_check: __n (which is 17010) >= this->size() (which is 17010)

The script now places each group with ``place_pin`` at computed, evenly spread track positions,
which also fixes the data-flow order exactly.

The power grid left every partition unconnected:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance g_partition\[0\].u_partition/VDD at location (844.800um, 599.130um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Two causes lay under it. ``add_pdn_stripe -offset`` places the strap centre, not its edge, so
the top's straps stood 1.1 um beside the partition's. pdngen also stops its straps 3.28 um
short of the partition's obstruction. The offset is now the column of the partition's first
VDD strap, and a 5 um TopMetal1 piece joins each partition strap end to the top's strap. Then
VSS failed on the row pieces in the channels and beside the partitions, which cross a VSS strap
but no VDD strap. Rows shorter than one strap pitch are removed (1356 pieces), after which
``check_power_grid`` reports every shape on VDD and VSS connected.

The hub fence, as planned with the crossbar, the sorter, the stub queue and FIFOs 0 to 5, did
not fit. The fence check stopped the floorplan:

.. code-block:: text

   Error: top_floorplan.tcl, 225 region hub needs 675819 um2 of cells in 811368 um2, above the fence density

The sorter alone takes about 0.5 mm2 of the top's 1.13 mm2 of cells (eight ``ncr_sorted_list``
instances, four partitions by two event banks). It is no longer fenced, and the fences are now
strips sized from their own cells: FIFOs 0 to 5 along the notch's upright edge, FIFOs 6 to 11
along its lower edge, and the register file with the counters at the left end of the spine.
With the spine at 120 um the unfenced logic filled about 62% of its rows, so the spine was
raised to 150 um.

.. list-table::
   :header-rows: 1

   * - figure
     - first floorplan
     - after the fixes
   * - die (um)
     - 5201.28 x 2600.64
     - 5322.24 x 2661.12
   * - spine height under the notch (um)
     - 125
     - 155
   * - pins placed
     - crash
     - all 620
   * - partitions on the grid
     - none
     - all four, VDD and VSS
   * - top utilization of unfenced rows (GPL-0019)
     - 62% (estimate)
     - 51.4%

Not checked here: IR drop (the feed pitch is not stated yet) and the fences' effect on timing.
