Top placement, run 4
====================

Run 3 missed placed timing by 6.0 ns because of the RTL, and this run reworks the top so that no
path both crosses the die and does real work in one cycle. It is the first top run on the
partition's real abstract (1574.4 um by 1130.22 um, from ``build/ncr_partition/views``, copied
aside before the floorplan so that it could not change during the run). The partition is still
timed from its Liberty model, so every figure here is an estimate.

RTL changes
-----------

We made these changes before the first pass:

* Each link FIFO samples ``link_rst_n`` in its own pin register and drives ``link_ready`` from it.
  One register had fed all twelve FIFOs (-4.76 ns in run 3).
* Each FIFO copies its head word into a ``clk`` register. The storage multiplexer then lies only
  on a short crossing into that register, and not between the aligner's ready and the read
  pointer (-2.96 ns in run 3).
* The crossbar takes each aligner's head through a two-entry register slice with a registered
  ready, and registers each FIFO's urgency flag. The arbiters see only these registers, and
  their grants reach only registers inside the crossbar (-5.65 ns in run 3).
* Event control registers the combined ``close_space`` before it issues a close. The aligner
  queue grows from three entries to four, so that a token can still land two cycles after the
  count that allowed it.

First pass
----------

The first pass placed with WNS -2.411 ns. Three new causes showed in the report:

.. code-block:: text

   Startpoint: g_link[0].u_aligner.newest[1]$_DFFE_PP_
   Endpoint: g_link[0].u_aligner.entries[20]$_DFF_P_
        0.375 v g_link[0].u_aligner.newest[1]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
       10.481 ^ place25845/X (sg13g2_buf_8)
       -2.411   slack (VIOLATED)

   4.326 v link_rst_n (in)
   8.500 v g_link[2].u_fifo/link_reset_n$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -0.967   slack (VIOLATED)

* The first path starts at event control's ``newest`` register, which took an aligner's port
  name when synthesis flattened the top. It crosses the die into an aligner's judgement and
  goes on to the aligner's queue and the FIFO's read pointer.
  Each aligner now keeps registered copies of the open range and the close stream, and its
  module keeps its boundary in synthesis (``TOP_SYNTH_KEEP_MODULES``) so that the copies stay
  apart. Event control now sends the close before its register, so a token still reaches the
  aligners one cycle after its issue.
* The second is a floorplan fault. ``place_pin -force_to_die_boundary`` moves a pin to the bounding
  box of the L, so every link pin lay across the notch from its FIFO, up to 2.7 mm away.
  Links 0 to 5 stood at x = 5261.3 um instead of on the upright notch edge at x = 2630.9 um.
  The option is dropped, and the pins now lie on the notch edges.
* The single core reset register reached the sorter's lists 1.2 ns late. The sorter now takes
  the reset a cycle later from its own register, which no port can see, because the stub queue
  and the counters are already in reset in that cycle. The reset on ``space_seen`` was dropped,
  since the close queue is empty throughout a reset.

Result
------

The second pass placed every cell (``Total Placement Failures: 0``), and timing repair left one
group short:

.. code-block:: text

   Startpoint: u_counters/counts[96]$_SDFF_PN0_
   Endpoint: u_counters/counts[111]$_SDFF_PN0_
        0.398 ^ u_counters/counts[96]$_SDFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8.146 ^ u_counters/counts[111]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
       -0.101   slack (VIOLATED)

That path is the carry of one 32-bit saturating counter inside ``ncr_counters``, which ABC maps
as a ripple. It is local logic and not a wire across the die.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4, first pass
     - run 4
   * - partition view
     - stand-in
     - real abstract
     - real abstract
   * - worst setup slack, slow (ns)
     - -6.034
     - -2.411
     - -0.101
   * - total negative slack (ns)
     - -4151.0
     - -548.4
     - -0.159
   * - worst slack, FIFO crossings (ns)
     - -2.958
     - 5.102
     - 4.510
   * - worst slack, ``link_clk`` (ns)
     - -4.759
     - -0.967
     - 0.118
   * - worst hold slack, ideal clocks (ns)
     - 0.144
     - 0.207
     - 0.197
   * - synthesized cells, without buffers
     - 38,588
     - 40,708
     - 41,756
   * - placed cells, ties and repair buffers included
     - 56345
     - 59691
     - 59178
   * - cell area (um2)
     - 1038760
     - 1130320
     - 1123299

The die shrinks to 5261.76 um by 2630.88 um with the real abstract, and the global placer reads
54.3% (GPL-0019). The registers added by the pipeline account for most of the 3,168 extra
cells.

The top testbench passes ten of its eleven runs (``make -f mk/bench.mk bench-top``). The new
``reset_sweep`` run fails with three missing events after a one-cycle core reset 16 to 18
cycles after a closing strobe. It fails the same way on the RTL before these changes, so the
fault is older, and it is still open.

The early sign-off passed on the placed database (``make top-early``) and on the synthesized
netlist (``make ci-top-early``), both with the same verdict:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 63 s
   PASS  sdc          22 of 22 items passed, 64 s
   SIGNOFF PARTIAL ncr_top (not signed off): 4 passed; not applicable: placement; ...

Not checked in this run: the counter carry above, hold with a clock tree, scan stitching and
routability.
