Top ECO, run 8 (release 1.1 run, port reference chosen on the extraction)
==========================================================================

The release 1.1 run's top (``runs/top_route_12.rst``) did not close setup in its ECO stage:
-0.193 and -0.238 ns after the first two rounds, -0.313 ns before the third, with the total
negative slack growing from -4.6 to -25.9 ns. The run was stopped there by the end of its
session.

Cause
-----

The SDC counts the top's port delays from the mean clock arrival at the registers:
``at_mean_arrival`` gives each port delay a ``-reference_pin``, the register whose clock
arrival lies nearest the mean, and it chooses that register when the SDC is read. The ECO
stage read the SDC from the routed database before it read the extraction, so the register was
chosen on a tree without wire delay. A probe on the release run's ``eco_2.odb`` with its
extraction (slow corner) read:

.. list-table::
   :header-rows: 1

   * - SDC read
     - clk's reference register
     - its arrival against the mean (4.980 ns)
     - worst setup
     - total negative slack
   * - before the extraction (the ECO stage as it was)
     - ``u_sorter/g_partition[1].list_entries[178]``
     - +0.457 ns
     - -0.313 ns (stub_ready to ``u_stub_queue/_1868_``)
     - -25.857 ns
   * - again after the extraction
     - ``g_link[6].u_aligner/oldest_seen[3]``
     - +0.251 ns
     - -0.124 ns (``u_crossbar/out_words[71]``); the stub queue gate -0.106 ns
     - -1.744 ns

Every input path read 0.206 ns too late and every output path that much too early, so the
ECO rounds repaired input paths that sign-off does not see failing (three ``sg13g2_buf_1``
rebuffers were strung on the stub queue gate's path) and left the register paths that it
does. Reading the extraction a second time after the second SDC read changed nothing on this
database. The stub queue gate's own clock, 1.45 ns before the mean, is not the cause: its
registers are port registers that the tree holds at the mean, so the gate leads by the depth
of its own branch.

Fix
---

``flow/top_port_reference.tcl`` (commit a2fe219): the ECO stage and the final stage read the
SDC again once the extraction is in, and then the extraction again, since the SDC also sets
the port loads. The stage log names each clock's reference register. The clock tree and
global-route stages are unchanged (review F35).

Run
---

The release run resumed at 02:13 UTC on 2026-12-23 in its clone, checked out at a2fe219, with
the same command; every stage up to detailed routing kept its content key, and the ECO stage
ran again from ``route.odb``. The second clean build resumed beside it in its own clone at the
same commit (``runs/repeat_1.rst``).

.. list-table::
   :header-rows: 1

   * - round
     - setup before (ns)
     - TNS before (ns)
     - hold before, slow and fast (ns)
     - setup after repair, estimated (ns)
     - cells changed
     - ended
   * - 1
     - -0.093
     - -0.598
     - -0.182, -0.180
     - +0.005
     - 1,978
     - 02:55
   * - 2
     - -0.138
     - -0.197
     - +0.206, +0.046
     - -0.011
     - 237
     - 03:30
   * - 3
     - -0.178
     - -0.265
     - +0.197, +0.061
     - -0.016
     - 49
     - 03:57
   * - final stage
     - -0.164
     - -0.395
     - +0.209, +0.074
     -
     -
     - 04:03

With the reference chosen on the extraction the first round starts from -0.093 ns instead of
-0.293 ns and closes hold, but the stage still does not converge on setup: each round's
extraction reads 0.14 to 0.15 ns below the repair's own estimate of the round before, and
the repair does not reach its margin of +0.1 ns on the estimate either. The worst paths before
the third round show why:

* ``u_axi_regs/read_word[0]`` to ``s_axi_rdata[30]`` (``s_axi_aclk``, -0.178 ns): the read
  select drives the register file's read multiplexer through a chain of ten ``sg13g2_buf_1``
  from the placement's repair (``place25493`` to ``place25510``) and three ``sg13g2_buf_1``
  fanout buffers, two of them added by the second round's design repair (``fanout35003``,
  ``fanout35004``, 1.06 and 1.24 ns each), with three hold buffers on the same path.
* ``stub_ready`` to ``u_stub_queue/head_valid`` (-0.026 ns): seven ``sg13g2_buf_1``
  rebuffers in a row (``rebuffer33084`` to ``rebuffer33090``), 0.75 ns, strung by the setup
  repair of the earlier rounds.

Both are the repair's own weak buffers on long wires, whose delay the placement estimate
reads low.

The final stage's extraction reads setup -0.164 ns at slow (``u_axi_regs`` read path) and hold
+0.074 ns at fast. This is the layout that the release run's top sign-off judges
(``runs/top_signoff_10.rst``); it misses setup.

Trials on the second round's layout
-----------------------------------

Each trial ran one ECO round on a copy of this run's ``eco_2.odb`` in a scratch clone, then
extracted the result and read it with the port reference chosen on that extraction, as the next
round would. The baseline is this run's own third round and final stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change to the round
     - estimate after repair (ns)
     - extraction after the round (ns)
   * - baseline (round 3)
     - none
     - -0.016
     - -0.164, TNS -0.395
   * - E1
     - ``sg13g2_buf_1`` rebuffers (``rebuffer*``) on paths within the 0.1 ns margin taken out
       before the repair (18 cells), and ``sg13g2_buf_1`` not used by the repair
     - -0.030
     - -0.035, TNS -0.097
   * - E2
     - as E1, with ``fanout*`` and ``place*`` buffers too, ``sg13g2_buf_2`` as well, within
       0.3 ns (106 cells)
     - -0.230
     - not routed (stopped)
   * - E3
     - the repair's own buffer removal allowed (no ``-skip_buffer_removal``), the 452 port and
       pin buffers held by ``set_dont_touch``, ``sg13g2_buf_1`` not used
     - -
     - crashed: GRT-0703 in the incremental global route during the repair
   * - E4
     - E1 and the clock sink buffers below, on the final stage's layout (a fourth round)
     - -0.019
     - -0.049, TNS -0.134 (stub_ready into the stub queue gate ``_1866_``)
   * - E5
     - E4's script with the capture skew below for clock gates only, on E4's layout (a fifth
       round): one buffer on ``u_stub_queue/_1866_``, 5 rebuffers out
     - -0.028
     - -0.040, TNS -0.061 (stub_ready into ``u_stub_queue/free_words[7]``)
   * - E6
     - the script of 88bf135 (capture skew for gates and flip-flops), on E5's layout (a sixth
       round): four ``free_words`` registers clocked later
     - +0.058
     - +0.047, TNS 0, hold +0.084 ns at fast

The first tries of E1 and E2 used ``remove_buffers`` inside the incremental global route and
stopped with GRT-0703; the removal is now done as the shared hold buffers are, by moving the
loads onto the input net in the database. With E1 the estimate agrees with the extraction to
5 ps, where the baseline's read 0.15 ns optimistic: the chains of ``sg13g2_buf_1`` on long
wires were what the estimate misjudged. The worst path left in E1 is ``stub_ready`` into the
stub queue's ``free_words`` counter (-0.035 ns), with no weak buffer on it.

Clock sink slew
---------------

The release run's top sign-off failed the clock slew bound on one pin (164 ps at typical against
150 ps, ``u_sorter/g_partition[3].done_queue[52]``, ``runs/top_signoff_10.rst``). The register
hangs on ``clknet_6_19_0_clk_regs``, an upper net of the register tree with three leaf buffers
on it (0.27 pF, 800 um); the tree builder put it there, as ``cts.odb`` already shows. Its slew
at slow on the flow's extraction is 0.256 ns, 1.56 times the typical figure. Of the clock pins
at slow, three read over 0.2 ns (0.219, 0.256 and 0.278 ns, the last a link FIFO clock gate) and
19 between 0.16 and 0.18 ns.

Fix (commit f75f86f)
--------------------

The ECO stage now, in every round, before the repair:

* gives each flip-flop clock pin over ``TOP_ECO_CLOCK_SLEW`` (0.2 ns at slow, about 0.13 ns at
  typical) a ``sg13g2_buf_4`` of its own beside it, fed from the same net; clock gates are left
  alone, since the bound covers the flip-flops and a later gate would move its registers;
* takes out the ``sg13g2_buf_1`` rebuffers on paths within the setup margin and keeps the
  repair from using that master (E1).

E4 ran that script's round on the final stage's layout; it buffered the three pins named above
(the clock gate among them, before the gates were left out) and removed 30 rebuffers. A new
release run of f75f86f started at 04:51 UTC in a clean clone with an empty ``build/``; it was
stopped at 05:54 UTC in the top's detailed routing, once 88bf135 (below) was made, and a clean
clone of 88bf135 with an empty ``build/`` started in its place (the second release run). The
second clean build's clone was checked out at 88bf135 at the same time and resumed from its
``route.odb``, so that both builds reach the new ECO stage.

Capture skew (commit 88bf135)
-----------------------------

What E4 left are input paths from ``stub_ready`` into the stub queue: the enables of its clock
gates, whose clock comes 1.3 ns before the mean because their registers face the port and the
clock tree stage leaves such gates in place, and its ``free_words`` counter. The ECO stage now
also gives a clock gate or flip-flop that captures a path within ``TOP_ECO_SKEW_STEP`` (0.08 ns)
of the setup margin a ``sg13g2_buf_2`` on its clock pin, when the paths that it and its
registers launch keep the margin beyond the shift, its data inputs keep 0.08 ns of hold, and its
latest register stays within 0.35 ns of the mean (sign-off allows 0.5 ns). E5 ran the gates'
part of it. E6 ran the committed script on E5's layout (a sixth round): it clocked the four
``u_stub_queue/free_words`` registers whose capture was within reach later (rooms 0.101 to
0.140 ns, their latest register 0.10 ns before the mean), removed no rebuffer, and the
estimate after repair read +0.058 ns. Its extraction read:

.. code-block:: text

   JUDGE wns_slow 0.047
   JUDGE hold_slow 0.228
   JUDGE wns_fast 2.539
   JUDGE hold_fast 0.084
   JUDGE tns 0.000

That is the first layout of release 1.1 whose flow extraction meets setup and hold, but it is
the end of a chain of trial rounds (rounds 1 to 3, the final stage, E4, E5, E6) on scratch
copies, not a build of the committed flow: the ECO stage runs three rounds from
``route.odb``, and the whole stage has not run with these changes, so whether it closes setup
is not yet known. Sign-off did not read the trial layouts.

Whole stage at 88bf135 (top_eco_9, second build's clone)
--------------------------------------------------------

The second clean build's clone, checked out at 88bf135, ran the whole ECO stage from its
``route.odb`` (equal to the first release run's) from 05:55 UTC on 2026-12-23, beside the second
release run. Each round's log:

.. list-table::
   :header-rows: 1

   * - round
     - extracted before (setup slow, hold fast, TNS; ns)
     - new clock buffers, rebuffers out
     - estimate after repair (setup, hold fast; ns)
     - ended
   * - 1
     - -0.093, -0.180, -0.598
     - capture skew on 7 (crossbar gate ``_7949_``, ``out_words[45]``, ``[72]``, ``[74]``,
       stub queue gate ``_1866_``, ``free_words[10]``, ``[7]``); clock sinks
       ``u_sorter/data_sampled[86]`` (0.218 ns) and ``u_sorter/g_partition[3].done_queue[52]``
       (0.303 ns)
     - +0.071, +0.120
     - 06:30
   * - 2
     - -0.158, +0.056, -0.158 (one endpoint: the crossbar gate ``u_crossbar/_7936_``, whose
       enable path carries two hold buffers of round 1)
     - capture skew on ``u_crossbar/_7946_``; 2 rebuffers out
     - +0.064, +0.120
     - 07:01
   * - 3
     - **+0.065, +0.062, 0**
     - none; no hold buffer moved
     - +0.057, +0.120 (25 cells changed, 180 nets routed again, 0 antenna nets after)
     - 07:46

The session that ran these rounds ended during the third round; that round was run again
from ``eco_2.odb`` with the stage's own two commands (extraction, then ``flow/top_eco.tcl``),
taken from ``make -n`` of the same clone, at 07:22 UTC on 2026-12-23. ``make
build/signoff-steps/top-build`` then built the final stage, GDS and views from that
``eco.odb`` (07:54 to 07:58). The final stage's extraction reads:

.. code-block:: text

   wns_slow_ns 0.065
   hold_slow_ns 0.219
   wns_fast_ns 2.544
   hold_fast_ns 0.065
   tns_ns 0.000

The layout after the second round is the first of the release 1.1 top whose flow extraction
meets setup and hold, with the ECO stage as committed. Sign-off's timing checks on the final
layout of this clone are in ``runs/top_signoff_11.rst``; the second release run builds the same
stages from its own clean clone, and its own sign-off is the one that counts.
