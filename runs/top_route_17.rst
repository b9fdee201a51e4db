Top route 17 (release 1.4, release run)
=======================================

This is the release run of release 1.4 with both of its repairs: a clean clone of 225ee0a at
``/var/cache/ncr-rel14b/ncr`` with an empty ``build/``, started with an empty HOME at 19:19 UTC
on 2026-12-25 by ``make -k -j2 signoff THREADS=8 TOP_THREADS=12`` on the 15-core build machine
of top_route_16. The flow and settings equal those of f59b557 (release 1.3's release run), and
the RTL differs from release 1.3's in the link FIFO and the aligner alone
(``runs/repairs_2.rst``, ``runs/repairs_3.rst``).


The run was stopped in detailed routing, for the reasons below.

Partition
---------

The partition was built from RTL in 13.5 minutes (``partition-build PASS 808``) and equals
release 1.1's byte for byte:

.. code-block:: text

   c8b2589e1546d50a4037fbd7be02ffad  build/ncr_partition/final.v
   81a5823151797f14b5d1edfd166a2e14  build/ncr_partition/final.gds
   4f7ec72773ff45f984bea580bc58813b  build/ncr_partition/synth.v

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - top_route_17 (225ee0a)
     - top_route_16 (eb8e481)
   * - synthesis
     - 51,290 cells, ``synth.v`` dfdd4af252e173d829f64476f301eb34
     - 51,778 cells
   * - placement
     - 66,852 cells, setup -0.037 ns, hold +0.195 ns
     - 67,510 cells, setup -0.008 ns
   * - clock tree
     - setup -0.377 ns, hold -2.615 ns (slow), -1.135 ns (fast); 59 hold buffers, RSZ-0064
     - setup -0.391 ns, hold -3.006 ns (slow), -1.309 ns (fast); 646 hold buffers, RSZ-0064
   * - global route
     - setup -1.347 ns, TNS -21.67 ns, hold -0.341 ns (slow), -0.347 ns (fast), overflow 152
     - setup -0.071 ns, hold -0.154 ns (slow), -0.135 ns (fast), overflow 82

The one-hot judge select took the link FIFO's judge paths out of the worst: the worst path
through the storage multiplexer on the placed top, from ``g_link[11].u_fifo`` entry word 7
into an entry verdict, has 2.700 ns of slack against its 8.317 ns bound. The worst placed path
is now the aligner's read judgement through its ready into the FIFO's fetch and the judge
select (``g_link[0].u_aligner/range_oldest[1]`` to ``g_link[0].u_fifo/judge_select[1]``,
-0.037 ns), which the clock tree stage's setup repair brought to +0.031 ns on its estimate
before the tree's own figures.

The clock tree stage's hold misses come from the clock gate skew step. It moves a gate later
while the paths that its registers launch keep 1.0 ns of setup, but it does not look at the
paths that those registers capture. The crossbar's ``g_head[11].u_head.spare_data`` registers
were clocked at 9.35 ns against 4.09 ns for the aligner registers that feed them, and the worst
hold path reads -2.615 ns. The stage's hold repair stopped at that endpoint after 59 buffers
(``RSZ-0064``). In top_route_16 the global-route stage's hold repair then mended the same kind
of misses (-3.031 ns to +0.050 ns, 216 buffers).

The clock tree stage's worst setup path is the link FIFO's judge path in ``g_link[5].u_fifo``,
from ``judge_select[4]`` through the storage multiplexer and the range verdict into an entry
verdict (-0.377 ns; top_route_16: -0.391 ns on the tree's worst path). Its 20 cells lie within
about 130 x 210 um (x 2674 to 2807 um, y 2551 to 2759 um), and the path crosses that box several
times on sg13g2_nand2_1 and sg13g2_nor2_1 cells, up to 1.0 ns a stage. It is the same spot
where release 1.3's first ECO round routed slowly. The verdict's logic depth is not the cause.
A verdict that compares the word with each of the last four indices instead of subtracting
and comparing with the span was written and proved equal to the present one for open spans
of up to three events (Yosys ``sat -prove`` on a miter; the proof fails, as it must, on a
version whose indices do not wrap at 128 and on spans up to four). Synthesized alone and timed
at the slow corner with OpenSTA, it took 1.97 ns from the word to the verdict against 1.91 ns,
so it was not used. Its first version, whose indices did not wrap at 128, passed all twelve
top runs: it misjudges only a word of the older of two open events at ``CLOSE_DELAY`` 2 while
the newest event is 0, and no run sends one. That gap is listed in the README.

The global route read -1.347 ns, again on ``g_link[5].u_fifo``'s judge path (``judge_select[6]``
into the entry verdicts), with stages of up to 1.15 ns on sg13g2_inv_1 and sg13g2_a21oi_1 cells,
and an overflow of 152, 150 of it horizontal. The congestion map of the global-route database
(``make top-congestion-map``, not committed) puts the overflow at the top of the upright strip of
link FIFOs 0 to 5, where FIFO 5 lies, and at the corner where the two strips meet. With timing
this far from met the run was not taken further. Its detailed routing had started at 20:08 UTC
and ran at lower priority until the next run, a clean clone of 7080a22, reached its global
route, and it was stopped at 21:09 UTC. The one-hot select had not shortened the path at the
tree stage either, so 7080a22 goes back to the binary judge pointer of release 1.3, with the
rest of the repair unchanged. Its global route read -0.193 ns with an overflow of 27
(``runs/top_route_18.rst``).

Its partition sign-off step passed (``partition-signoff PASS 647 28 passed``, SIGNOFF PASS, setup
+0.022069 ns, hold +0.063091 ns, 33.238 mW), and partition-check and partition-scan-sim passed.
Nothing after the top's global route has figures from this run.
