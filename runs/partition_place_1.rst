Partition placement, run 1
==========================

The first placement of the full partition RTL, at the slow corner with scan flops, clock gates,
5% derates and 0.2609 ns of setup uncertainty, and with the SRAM clock pins 0.8 ns early. Timing
repair stopped short of the target:

.. code-block:: text

   final |  3 | 429 | 89 | 0 | 58 | +0.5% | -1.703 | -225.8 | -1013.5 | 778 | u_write_queue.entry_data\[146\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The placed report read -1.179 ns. Every failing endpoint, 776 of them, starts at an input port
of the dead-cell mask. Grouped by start and end, the worst were these:

.. code-block:: text

   -1.179    64 cfg_dead_mask[*] -> u_write_queue.entry_older[*]
   -1.152   480 cfg_dead_mask[*] -> u_write_queue.entry_data[*]
   -1.012    64 cfg_dead_mask[*] -> u_seed_queue.entry_valid[*]

The write queue read ``cfg_dead_mask`` straight from its pins, through the 320-to-1 lookup of the
cluster's cell and the merge logic, into the queue entries. The input budget gives the top 3.778
ns of the cycle for these ports, so the path had under 4.4 ns for logic that needs about 5.5. The
cure lies in the RTL. The write queue now selects the mask's row by the incoming eta and
registers those ten bits with the input stage, so the lookup and merge start from registers.
Repair had also strung fifteen ``rebuffer`` cells in a row on this path, which did not help.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - worst setup slack (ns)
     - -1.179
     - 0.082
   * - failing endpoints
     - 776
     - 0

Not checked in this run: hold, which the report misread in seconds, and the floorplan check,
which did not exist yet.
