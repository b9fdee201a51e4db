Top route 14 (release 1.3)
==========================

The repaired top (RTL of 15962dd) is built on release 1.1's outline and flow, on the
partition of release 1.1. The run is a clone of the main line at 15962dd in its own folder,
whose partition was built there from an empty ``build/`` and equals release 1.1's (final
netlist c8b2589e..., GDS 81a58231..., synthesized netlist 4f7ec727...). The top's stages ran
with ``make top-report top-views top-route-picture THREADS=8 TOP_THREADS=12``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack, slow (ns)
     - hold slack (ns)
     - other
   * - synthesis
     -
     -
     - 50,554 cells (release 1.1: 45,101), of which 12 aligners at 731 and 12 link FIFOs at
       866
   * - placement
     - +0.056
     - +0.195
     - 66,603 cells, 1,213,590 um2; scan chains 3942, 3942 (clk), 2328 (link_clk), 1132
       (s_axi_aclk), 1,679 scan enable buffers in 4 levels, no lockup latch
   * - clock tree
     - -0.087
     - +0.003 slow, -0.002 fast
     - worst paths: a link FIFO's judge pointer into its verdicts, and ``stub_ready`` into the
       stub queue's free-word count (-0.071); partition clock lead 1.598 to 1.669 ns at slow
       against the views' 1.636 ns
   * - global route, after repair
     - +0.005
     - -0.128 slow, -0.124 fast
     - overflow 35 (Metal3 13, Metal5 22), where release 1.1 left 89; 1,576 partition diodes
   * - detailed route
     -
     -
     - 0 violations (17 passes); 46 nets over the antenna limit, 7 after the first antenna
       round and 1 after the second
   * - ECO round 1, extraction before it
     - -0.620 (TNS -8.145)
     - -0.123 slow, -0.302 fast
     - worst a link FIFO's judge pointer into its verdict registers (link 0, then link 5),
       through the storage multiplexer built of small cells
   * - ECO round 1, estimate after its repair
     - +0.026
     - +0.234 slow, +0.120 fast
     - worst ``stub_ready`` into the stub queue's free-word count; capture skew on the verdict
       registers, 136 buffers for slew and fanout; its detailed route began with 32,147
       violations on its first pass (7,853 on the second)

The run was still in the first ECO round's detailed routing when these figures were taken
(23:05 UTC), so the extraction after it, the later rounds, the final stage, GDS, views and
sign-off have no figures here.

Two placements came before this one, on earlier states of the repair. The first (cd96b7c)
read -0.772 ns after placement on a path from the head word through the aligner's judgement
into the FIFO's held flag, and the second (0b60545) -0.116 ns from the judge pointer through
the storage multiplexer to the aligner and back. Both were mended in the RTL (0b60545, 15962dd) before this run.

A make of the second placement's state was left running in the same folder for about 70
minutes beside this run's, and both wrote the same stage databases. Its last write was its
global route at about 19:54 UTC, before this run's tree (19:43) was read by this run's global
route and before that global route wrote ``grt.odb`` at 20:12. Each database of this run that
later stages read carries the repaired RTL's nets (96 nets of the aligners' range outputs in
``place.odb``, ``cts.odb`` and ``grt.odb``, none of the earlier version's), and the other make
was stopped at 21:07 during its detailed routing, which had written nothing. A clean run of
the same commit is still to be made for the release.
