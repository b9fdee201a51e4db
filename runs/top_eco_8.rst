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
     -
     -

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
