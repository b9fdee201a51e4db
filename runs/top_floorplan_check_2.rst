Top floorplan check, run 2
==========================

The top's floorplan checks (``flow/check_top_floorplan.tcl``) now run in CI on the top's
floorplan database, which needs no placement, and they check the two fences. The checks that
need the placed top stay in ``make signoff``'s top-check step. The script takes
``TOP_CHECK_STAGE`` (``floorplan`` or ``place``) and fails on any other value, and a run passes
only if it exits with 0 and prints ``CHECK PASS``, so a crash fails.

What each database is held to
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - floorplan database (CI)
     - placed database (sign-off)
   * - L outline, macros inside the die and clear of the notch and of each other
     - yes
     - yes
   * - partition orientation and pins facing the spine, arms and channels, stub queue pair
     - yes
     - yes
   * - every pin on its stretch of edge, at or below Metal5
     - yes
     - yes
   * - signal, clock and pin layers in the settings at or below Metal5
     - yes
     - yes
   * - each fence: one INCLUSIVE region with one box, three sides on the outline, clear of the
       macros and of the other fence, members from exactly its links
     - yes
     - yes
   * - fence depth against the cells' area at ``TOP_FLOORPLAN_FENCE_DENSITY``, within 1%
     - yes
     - no, since placement adds and resizes fenced cells
   * - no shape on TopMetal2, and a power grid present
     - no, the floorplan has no grid
     - yes

``make ci-top-floorplan`` writes the partition's views from its placed database, builds the
top's floorplan on them, runs the check and three copies of the settings with one bad value
each. Each copy must fail with its expected line:

.. code-block:: text

   FAIL the channel between g_partition[0].u_partition and g_partition[1].u_partition is 38.40 um, below the floorplan's 45 um
   FAIL 25 pins lie off their stretch of edge, the first stub_data[0] (stub, at 1556.64 0.50 um)
   FAIL region edge_links is 130.05 um deep, but its 3372 cells of 109343 um2 need 173.27 um at density 0.45
   ci-top-floorplan: the check fails on every bad setting, as it must

``make ci-top-checks`` on the placed top keeps its two bad copies and adds a third
(``TOP_FLOORPLAN_CORE_SPACE = 10``), which the fence check fails
(``FAIL region edge_links has x1 = 2808.540 um, not 2802.320 um``). A missing database, an unknown
stage, a missing or extra region, a region of another type, a second box, a moved box and a
foreign member were each seen to fail the check.

From an empty ``build/``, the target took 132 s at 4 threads on the shared build machine, most
of it in the partition's placement (56 s) and the top's synthesis (28 s). In CI the partition is
already placed by then; the step took 25 s in the CI run of 73906be.

Weaknesses
----------

* The strips are sized before ``repair_tie_fanout`` adds 1,446 ties to each fence, which raise
  the fenced area by 9.6%, so the strips fill to about 0.66, not 0.60. The check sizes them the
  way the floorplan does, without the ties.
* The regions have no members, so nothing holds the fenced cells after the placement script
  spreads them. On a placed top of the release 1.1 flow, 552 of 5,089 ``edge_links`` cells lie
  outside their strip (293 of them more than 20 um, the worst 1,393 um) and 194 of 5,087
  ``floor_links`` cells (the worst 18 um), counted by a probe that is not committed. A
  containment check would fail sign-off's top-check step, so it was not added (review F34).
* CI builds the top's floorplan on partition views written from placement, so its figures are
  those of an early partition. The check reads every size from the database, so it holds.
* The partition views from placement have no GDS, and every top make in CI prints a harmless
  ``cat`` message for the missing file, which the top's floorplan key hashes.
* The TopMetal2 check has no negative test, since no setting puts a shape on TopMetal2.
