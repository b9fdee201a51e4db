RC correlation, run 1
=====================

The flow's parasitics were measured against sign-off's on one routed database, the top of
``top_route_7`` (commit 8648a01), with sign-off's extraction from ``top_signoff_2``. Each
source was read in an OpenROAD session with the slow corner alone, as sign-off times it
(``flow/rc_correlation.tcl``), and compared by ``flow/rc_compare.py``: setup slack on the same
endpoints (sign-off's 100 worst) and the mean clock arrival at the partition, SRAM and register
clock pins of each clock.

Causes
------

* Sign-off extracts with the kit's rules, the same file as the platform's, and puts the kit's
  via resistance on the cut layers: 20 ohm on Via1 to Via4, 4 ohm on TopVia1 and 2.2 ohm on
  TopVia2, as in the kit's technology LEF. The platform's ``setRC.tcl`` writes 2 ohm, 0.4 ohm
  and 0.22 ohm into the database, and the flow's own extraction used those. A routed signal net
  has 5.1 vias per 100 um here, so the vias carry more resistance than the wires.
* Sign-off scales the extracted capacitance by 1.12 at slow and 0.88 at fast (the SPEF's
  ``C_UNIT``). The flow read one nominal SPEF for both corners.
* The platform's layer estimates are far from the extraction: Metal5 at 0.086 fF/um against
  0.196 fF/um extracted, and wire resistance 1.5 to 6 times too high.
* The delay cell that delays ``s_axi_aclk`` drove the long net to its tree's root. Its delay
  follows that net's load, which the estimates read at 0.194 pF and extraction at 0.108 pF
  (1.42 ns against 1.08 ns), so every ``s_axi_aclk`` register read 0.65 to 0.89 ns later on
  estimates than extracted.

``flow/rc_fit.py`` fitted resistance and capacitance per micron of each layer by least squares
over the 12,409 nets longer than 50 um, with the kit's via resistance taken out first. The
capacitance fit carries 2.75 fF a net for pin access, with a median error of 11%; the resistance
fit's median error is 0.3%.

.. code-block:: text

   FIT layer length_um cap_fF_per_um res_ohm_per_um
   FIT Metal2 629639 0.1389 0.4428
   FIT Metal3 1377883 0.1552 0.4428
   FIT Metal4 403932 0.1381 0.4357
   FIT Metal5 1110354 0.1958 0.4418
   FIT clock nets 240424 um, 0.1665 fF/um, 1.4442 ohm/um with vias
   FIT signal nets 3281384 um, 0.1733 fF/um, 1.4702 ohm/um with vias

Placement estimates of clock nets with the routed clock nets' 1.44 ohm/um put ``clk``'s
register latency 0.43 ns late. Two more readings, at 0.8 and 1.1 ohm/um with the fitted
capacitance, gave 4.719 ns and 4.903 ns against the extracted 4.690 ns, so clock wires are
estimated at 0.8 ohm/um. The Metal4 estimate used before read 4.405 ns.

Correlation
-----------

Setup slack against sign-off's extraction, on its 100 worst endpoints (positive is
optimistic):

.. list-table::
   :header-rows: 1

   * - source
     - mean
     - median
     - range
   * - flow extraction as run (2 ohm vias, one nominal SPEF)
     - +0.345 ns
     - +0.370 ns
     - +0.014 to +0.604 ns
   * - flow extraction with the kit's vias, capacitance x1.12
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
   * - global route, platform RC, capacitance x1.25 (as ``top_route_7`` repaired)
     - +0.205 ns
     - -0.217 ns
     - -0.849 to +1.653 ns
   * - global route, calibrated RC
     - +0.273 ns
     - +0.330 ns
     - -0.612 to +0.671 ns
   * - placement, Metal4 clock wires (as ``top_cts_6`` built)
     - +0.525 ns
     - +0.539 ns
     - -0.363 to +1.239 ns
   * - placement, calibrated RC
     - +0.359 ns
     - +0.371 ns
     - -0.437 to +1.166 ns

Mean clock arrival at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - source
     - partition ``clk``
     - SRAM ``clk``
     - registers ``clk``
     - registers ``link_clk``
     - registers ``s_axi_aclk``
   * - sign-off extraction
     - 2.877
     - 3.619
     - 4.690
     - 3.235
     - 3.939
   * - flow extraction as run
     - 2.796
     - 3.521
     - 4.500
     - 3.123
     - 3.801
   * - flow extraction with the kit's vias
     - 2.877
     - 3.619
     - 4.690
     - 3.235
     - 3.939
   * - global route, platform RC x1.25
     - 2.924
     - 4.087
     - 5.146
     - 3.222
     - 4.982
   * - global route, calibrated RC
     - 2.936
     - 3.716
     - 4.634
     - 3.164
     - 4.440
   * - placement, Metal4 clock wires
     - 2.743
     - 3.408
     - 4.405
     - 2.973
     - 4.278
   * - placement, calibrated RC
     - 2.858
     - 3.539
     - 4.719
     - 3.116
     - 4.534

Fix
---

* ``flow/top_rc.tcl`` sets the fitted layer and signal RC (``flow/top_rc_fit.tcl``, written by
  ``flow/rc_fit.py``), clock wires at 0.8 ohm/um with the fitted capacitance, the kit's via
  resistance, and sign-off's capacitance scale per corner. The tree, global route, ECO and final
  stages of the top read it. The global route's hand-made x1.25 scaling is gone.
* The final and ECO stages extract with the kit's via resistance and read one SPEF a corner,
  scaled as sign-off scales it. That extraction reads sign-off's slack to the picosecond.
* The delay cells of ``clk`` and ``s_axi_aclk`` at their ports now drive a strong root buffer
  beside the pin, which drives the long net (``top_cts_7``).

What is left: global route with calibrated RC still reads the worst endpoints 0.27 ns
optimistic on average, because the worst paths are weak drivers on long nets whose routed
length exceeds the global route's. The global-route setup margin of 0.3 ns stays, and the ECO
stage repairs on the extraction itself. The ``s_axi_aclk`` error in the tables above belongs to
the old root structure and is not yet measured on the new one.
