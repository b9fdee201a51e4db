Mutants 2: survivors answered with new runs
============================================

The function sign-off of the RTL at commit 4575840, where the seed queue searches its entries
through ``ncr_first_one``, met both mutant bars with the committed benches, but left twelve
mutants that no run caught. The top stood exactly at the all-modules bar:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 708 s
           note: survivor 7 (all): rtl/ncr_event_control.v:48: u_event_control.landing_slot[5] inverted
           note: survivor 9 (all): rtl/ncr_crossbar.v:36: bit 23 of 'both & ~{below[46:0], 1'b0}' stuck at 0 in 'first[11:0] | first[23:12]'
           note: survivor 21 (all): rtl/ncr_link_fifo.v:58: the value after 'end else if (clear_release) begin' stuck at 0
           note: survivor 24 (all): rtl/ncr_first_one.v:46: g_partition[0].u_partition.u_seed_queue.u_candidate_search.group_prefix[73] inverted
           note: survivor 93 (control): rtl/ncr_sorter.v:104: 'list_waiting & ~move' stuck at 0
           note: survivor 94 (control): rtl/ncr_write_queue.v:245: g_partition[3]...cluster_store stuck at 1 in 'entry_match[k] & cluster_store'
           note: survivor 95 (control): rtl/ncr_scheduler.v:46: g_partition[1]...issue_event[0] stuck at 0 in 'issue_event[0] == MACRO[1]'
           note: survivor 106 (control): rtl/ncr_link_fifo.v:60: g_link[8].u_fifo.clear_ack_seen inverted in 'link_reset_n & clear_ack_seen'
           note: survivor 109 (control): rtl/ncr_merge_bank.v:23: bit 4 of 'count - 5'd1' stuck at 0

At the partition, survivors 24 (``read_select`` loaded without ``issue_read``), 97 (entry 2 of
the write queue never counted as free below entry 3) and 99 (``stub_event`` loaded in idle
cycles) were left. The top's branch coverage also missed the sorter's lost-event branch
(``rtl/ncr_sorter.v:99``), which finding F4 of the design review describes and no run reached.

We traced each survivor in the netlist that sign-off mutates to the state in which it differs
from the design. Most needed a queue or an arbiter held in a state that the random and planned
loads pass through too briefly, so we wrote cases that hold it there.

New runs and checks
-------------------

* Partition ``merge``: a new case step waits for the first window read of an event with 48
  seeds, and a new flag makes the bench fail when ``in_ready`` is low for a cluster that the
  write queue has room for. With the reads holding macros 0 and 1, nine clusters on nine words
  must each be taken as offered (eight entries and the input register). Survivor 97 gives two
  entries to one cluster, so the ninth is refused.
* Partition ``overflow``: eight blocks in which event A takes the lowest seed entries, event B
  the next four to 24, and A the rest, with every seed isolated so that it gives a stub. A
  search that picks two entries at once loses a stub. This answers a mutant of the candidate
  search's prefix (``group_prefix[55]``) drawn from the seed queue before the search moved into
  ``ncr_first_one``, which is no longer in the draw.
* Top ``sorter_limit``, a new run for F4: partition 2 reads 64 seeds of event 70, while two
  index jumps 45 cycles apart make partition 0 end events 70, 71 and 90. Event 90 must be
  dropped whole and counted in ``EVENT_DROPS``, and the events around it must be exact. It
  catches survivor 93 and covers ``ncr_sorter.v:99``.
* Top ``pressure``, four more blocks:

  * Partition 1 writes all eight bank 1 words of the even event 66 beside the reads of 60
    seeds of the odd event 65, and 36 more words on three links must be judged before 66
    closes. A read that also takes macro 1 holds those writes, and 14 words come late (95).
  * Partition 3 holds six queued words of event 67 behind the reads of event 65 while the dead
    cell under each seed, and then a cell beside two of the seeds, are offered. A dead cell
    merged at all, or a cell merged into the wrong word, changes a stub (94).
  * Link 11 sends 30 words on the upper edge column of partitions 0 to 2 while the other links
    keep the upper partition busy. Its boundary words then wait for the upper output, so
    link 11 becomes the only urgent request with the pointer on it, which is the case that
    survivor 9 gets wrong.
  * Event 71 has 48 seeds in partition 0, so a candidate search that picks two entries loses
    a stub (24).

The reference model now estimates when each partition ends an event and when the sorter has
merged it, from cycle counts measured on the RTL, and drops an event that a partition ends
while two of its earlier events are held. It stops with an error when a case comes within 10
cycles of that limit. Every existing case generates unchanged under the new rule. In copies of
the model in which partition 2 reads 10, 44 or 56 seeds instead of 64, the model keeps event 90
at 10 and drops it at 44 and 56, and the bench passes each on the RTL. At 30 seeds it stops, as
it must::

   AssertionError: sorter_limit: event 90 in partition 0 ends too close to the sorter's hold limit

Each new check was also run against a hand-made fault in a scratch copy of ``rtl/``. Each fault
fails the run named, and the committed version of the same case (``sorter_limit`` aside, which
is new) passes it:

.. list-table::
   :header-rows: 1

   * - fault in the scratch copy
     - run
     - first error
   * - ``entry_free_below`` ignores entry 2
     - partition ``merge``
     - in_ready low for a cluster of event 82 that the write queue has room for
   * - group 10 of the candidate search also picks when groups 0 to 7 hold a match
     - partition ``overflow``
     - event 50 gave 51 stubs, the model 56
   * - the sorter's list takes a stub while it waits for the merge bank
     - top ``sorter_limit``
     - event 71 gave 6 words, the model expects event 71 with 3 words
   * - entry 4 of the write queue merges cells that are not stored
     - top ``pressure``
     - event 67 gave 6 words, the model expects event 67 with 6 words
   * - entry 5, cell 14 of the write queue merges every other word's cell
     - top ``pressure``
     - event 67 gave 6 words, the model expects event 67 with 6 words
   * - macro 1 of each partition taken by every read
     - top ``pressure``
     - register 00000200 reads 14, the model 0
   * - the round robin drops an urgent link 11 behind the pointer
     - top ``pressure``
     - event 68 gave 16 words, the model expects event 68 with 16 words

Results
-------

Both columns are on the RTL of commit 4575840. The first uses the committed benches and cases,
the second the benches and cases of this change.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - committed benches
     - with the new runs
   * - partition
     - mutants, all modules (bar 26 of 30)
     - 29 of 30
     - 29 of 30
   * - partition
     - mutants, control (bar 14 of 20)
     - 18 of 20
     - 19 of 20
   * - partition
     - lines, branches
     - 100%, 100%
     - 100%, 100%
   * - top
     - mutants, all modules (bar 26 of 30)
     - 26 of 30
     - 28 of 30
   * - top
     - mutants, control (bar 14 of 20)
     - 15 of 20
     - 18 of 20
   * - top
     - lines, branches
     - 100%, 311 of 313
     - 100%, 312 of 313

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 204 s
           note: survivor 24 (all): rtl/ncr_grid_store.v:117: u_grid_store.issue_read stuck at 1 in 'issue_read & ~issue_event[0]'
           note: survivor 99 (control): rtl/ncr_stub_former.v:170: 'stub_found | centred_done' inverted as the condition of 'stub_event <= centred_event;'

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 353 s
           note: survivor 7 (all): rtl/ncr_event_control.v:48: u_event_control.landing_slot[5] inverted
           note: survivor 21 (all): rtl/ncr_link_fifo.v:58: the value after 'end else if (clear_release) begin' stuck at 0
           note: survivor 106 (control): rtl/ncr_link_fifo.v:60: g_link[8].u_fifo.clear_ack_seen inverted in 'link_reset_n & clear_ack_seen'
           note: survivor 109 (control): rtl/ncr_merge_bank.v:23: bit 4 of 'count - 5'd1' stuck at 0

The new run and the longer cases cost little: ``sorter_limit`` simulates 10 us (1,150 cycles),
``pressure`` grows from 20 us to 25 us, ``overflow`` from 11 us to 22 us and ``merge`` from
11 us to 12 us. Each takes well under a second of wall time. The top now has twelve runs,
which is the most that sign-off allows. On the shared build machine the mutant check took 150
to 210 s at the partition and 350 to 500 s at the top over our runs, against 217 s and 708 s
for the committed benches, so the load of the moment decides more than the new cases do.

The sorter run also shows that a partition can end a third event while two of its events are
held, with strobes 45 cycles apart, when an index jump closes two events at one strobe. The
design review lists this as F7.

Survivors left
--------------

* Partition 24: ``read_select`` is also loaded in cycles without a window read. It only selects
  the captured words, and those reach the stub output only through a stage whose valid bit
  comes from ``issue_read`` (``window_read``, ``formed_candidate``, ``stub_found``), so a
  captured word of a cycle without a read never reaches a port.
* Partition 99: ``stub_event`` is loaded in the idle cycles and not in the cycles with a stub or
  done marker. The head event is stable for two cycles before every read and done marker, so
  the value held from the cycle before is always the right one, and only idle cycles differ.
  The interface gives ``stub_event`` no meaning in those cycles. A rule that it holds between
  stubs and done markers would make this testable.
* Top 7: slot 5 of event control's close queue is written wrongly. The queue holds six closes
  only when the aligners have had no room for about six slots. No run reaches that, because the
  reference model does not predict which words are judged in time under such backpressure.
  The third rule for refused strobes is untested for the same reason.
* Top 21 and 106: the link FIFO's clear handshake leaves out its last phase, so ``link_ready``
  rises earlier after every link reset, on link 5 by three ``link_clk`` cycles and on link 8 by
  four. A probe of the ``link_reset`` run on the mutated netlist shows only that difference.
  The interface bounds the rise from above only (12 cycles), and the words offered after the
  reset are stored exactly as in the design.
* Top 109: bit 4 of ``count - 1`` in the merge bank is stuck at 0. A pop needs a present head,
  so the count is between 1 and 16 whenever it is decremented, and bit 4 of the result is zero
  in every reachable state.

The top's remaining uncovered branch is the saturation of a 32-bit counter
(``ncr_counters.v:37``), which needs about 4.3 billion counts and no bench run can reach.

Not run
-------

Only ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` were run, so the new cases
have not been through the gate-level simulation. ``make ci-function`` was not run as a whole.

After the link FIFO change
--------------------------

The link FIFO's clear handshake changed after these runs (commit a15433b), so the top's draw
changed too. Function sign-off of the top on that RTL (``build/signoff-fn-top``) gives 28 of
30 and 18 of 20, with lines at 100% and branches at 314 of 315. Four survivors are left:

.. code-block:: text

   survivor 7 (all): rtl/ncr_event_control.v:48: u_event_control.landing_slot[5] inverted
   survivor 21 (all): rtl/ncr_link_fifo.v:53: the value after 'next_release = clear_ack_seen;' stuck at 0
   survivor 106 (control): rtl/ncr_link_fifo.v:57: the value after 'next_release = clear_ack_seen;' stuck at 0
   survivor 107 (control): rtl/ncr_link_fifo.v:55: g_link[8].u_fifo.clear_ack_seen inverted in 'link_reset_n & clear_ack_seen'

Survivors 7, 21 and 106 are the ones explained above. Survivor 107 is new and not answered
yet. It lets link 8 leave the request as soon as its reset ends, before the core side has
acknowledged, so a core side that misses the short request would keep words from before the
reset. No run resets a link while its FIFO holds words that the core has not read, and such a
run is the test it needs.

Link reset with unread words
----------------------------

The ``link_reset`` run now ends with a link reset that finds words in the FIFOs which the core
has not read. In slot 79, links 1, 3, 5, 8, 9 and 11 each send a word of the next event 80,
which waits at its aligner until the strobe, and four class 3 seeds of 80 behind it, which stay
in the FIFO. The reset comes 22 link cycles into the slot and lasts four cycles. Each of the
six links then sends two weaker seeds of 80. Once 80 opens, the model expects exactly the twelve
stubs of the words sent after the reset, so a seed from before it shows at the top of the event.
The interface placed a waiting word at the aligner and had a link reset clear the words in the
FIFOs, so it did not settle whether that word survives. The RTL loses it, since it stays in the
FIFO's head register, and the interface now says so. The case makes it a class 0 cell far from
every seed, which changes no stub either way. The bench also fails when a word marked for clearing is taken after the reset that should
clear it, so that the case cannot pass by offering it late. The run grows from 14 us to 15 us.

Both checks were run against scratch copies:

.. list-table::
   :header-rows: 1

   * - input
     - committed case
     - new case
   * - link FIFO that a link reset leaves alone (write pointer kept, clear ignored on the
       ``clk`` side)
     - pass
     - event 80 gave 16 words, the model expects event 80 with 12 words
   * - the new case with its reset moved to 6 link cycles into the slot
     - not applicable
     - link 8 word 0007e250 taken after the link reset that must clear it

Mutant 107 is not caught, and we found no run written from the interface that can catch it. A
probe of ``link_rst_n`` and ``link_ready[8]`` in the new run, on the RTL and on a copy with the
mutation on every link, shows only the rise of ``link_ready``. Link 8 takes the same 71 words in
the same order, and the run passes.

.. list-table:: ``link_ready[8]`` rise, in link cycles after the first edge with ``link_rst_n`` high
   :header-rows: 1

   * - link reset
     - RTL
     - mutant 107
   * - power-up
     - 6
     - 2
   * - slot 68, 36 cycles
     - 6
     - 2
   * - slot 74, 2 cycles
     - 8
     - 4
   * - slots 75 and 76, 1 and 2 cycles, 8 cycles apart
     - 8 after the second
     - 5 after the first, low again at the second, 4 after it
   * - slot 79, 4 cycles, unread words
     - 6
     - 2

The mutant leaves out the fourth phase of the clear handshake, in which the link side waits for
the acknowledge to fall. Its request still stays high until the acknowledge has come back, so a
core side can miss a request only when a second reset comes while the old acknowledge is still
high at the link side. That acknowledge falls three or four link cycles after the request falls,
and the first word taken after the request falls is written two cycles after it. A one-cycle reset
sampled at that write raises the request for one link cycle, and the request can fall again that
early only when the core side dropped its copy of the request just after the write. The next
``clk`` edge then comes 0.38 to 1.14 ns after the request rises, because a ``clk`` period is
0.38 ns longer than a link period, so the core side always sees the request and clears the word.
A word that the mutant takes before such a reset is therefore cleared, as the interface allows,
and a word taken after it is stored. The interface bounds the rise of ``link_ready`` from above
only. A lower bound, or a case that expects a word offered during the release to be taken after
a second reset, would catch the mutant, but the second would also fail a correct design with a
faster handshake. We leave 107 with 21 and 106.

Function sign-off of the top with the new case (``build/t-fn-top``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 48 s
   PASS  mutants      2 of 2 items passed, 309 s
           note: survivor 7 (all): rtl/ncr_event_control.v:48: u_event_control.landing_slot[5] inverted (Yosys's $shl, pin Y, bit 5 of 8)
           note: survivor 21 (all): rtl/ncr_link_fifo.v:53: the value after 'next_release = clear_ack_seen;' stuck at 0 in 'if (clear_request) begin', in the logic of g_link[5].u_fifo.next_release
           note: survivor 106 (control): rtl/ncr_link_fifo.v:57: the value after 'next_release = clear_ack_seen;' stuck at 0, in the logic of g_link[3].u_fifo.next_release
           note: survivor 107 (control): rtl/ncr_link_fifo.v:55: g_link[8].u_fifo.clear_ack_seen inverted in 'link_reset_n & clear_ack_seen', in the logic of g_link[8].u_fifo.next_release

.. list-table::
   :header-rows: 1

   * - check
     - before
     - with the new case
   * - mutants, all modules (bar 26 of 30)
     - 28 of 30
     - 28 of 30
   * - mutants, control (bar 14 of 20)
     - 18 of 20
     - 18 of 20
   * - lines, branches
     - 100%, 314 of 315
     - 100%, 314 of 315

Only ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` were run, so the new case has
not been through the gate-level simulation.

Release 1.3 (the three repairs)
-------------------------------

The repaired top has a new draw of 30 mutants. On the repaired RTL and testbench (9f7e508) it
read 29 of 30 and 17 of 20. Survivors 23, 105 and 106 are the link FIFO's clear handshake,
as 21, 106 and 107 above, and are left for the same reason.

Survivor 94 was new:

.. code-block:: text

   survivor 94 (control): rtl/ncr_scheduler.v:46: g_partition[1].u_partition.u_grid_store.issue_event[0]
     stuck at 0 in 'issue_event[0] == MACRO[1]', in the logic of
     g_partition[1].u_partition.u_scheduler.gen_macro[1].read_use

Every window read of partition 1 then claims macro 1, so writes of even events to bank 1 wait
while odd events are read. Before the repairs the ``pressure`` case caught it, because the held
writes made later words late. With every word judged on arrival those words are stored, and
the mutant only delays writes.

The case ``read_write`` (bef3f19, chained into the ``pressure`` run) measures that delay at the
ports. Events come in threes at ``CLOSE_DELAY`` 1. The first gives two partitions 54 seeds
each, whose window reads run from about 24 to 32 cycles after the next strobe. The second
writes every row pair of one bank in those partitions, 16 words on 4 links, with the other
bank's words behind them. The third sends 24 words on one link to each of the other two
partitions, behind the second event's close token. With the writes never held, that token
leaves the crossbar at once and the 24 words are taken in time. The reading pair, the bank and
the event set rotate, so every macro of every partition takes writes beside reads. The case
fails only on the testbench's existing rule that a word is taken at least 14 link cycles
before its closing strobe.

.. list-table:: Group 3 (strobes at cycles 555, 600, 645)
   :header-rows: 1

   * - figure
     - design
     - mutant 94
   * - partition 1 refuses input
     - never
     - cycles 594 to 633
   * - link 0's 24 words of event 47 taken
     - cycles 603 to 625
     - cycles 603 to 653
   * - least lead of a word before its closing strobe
     - 20.6 link cycles (14 needed)
     - -8.7 link cycles, 22 errors, ``LATE_DROPS`` 20
   * - the stuck term on each of the 16 partition and macro pairs
     -
     - every one fails

A sweep of the seed count (48, 54, 60) against the write delay (18, 22, 26 link cycles) passed
on the design and failed on all 16 variants. The run, with its three other cases, takes
0.16 s of the 8 s that each run is allowed.

Function sign-off of the top on d36c05d (``signoff run signoff/ncr_top.toml --only
lock,design,bench,coverage,mutants -j 3``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 81 s
   PASS  mutants      2 of 2 items passed, 465 s
           note: survivor 23 (all): rtl/ncr_link_fifo.v:60: the value after 'next_release = clear_ack_seen;' stuck at 0 in 'if (clear_request) begin', in the logic of g_link[5].u_fifo.next_release
           note: survivor 105 (control): rtl/ncr_link_fifo.v:64: the value after 'next_release = clear_ack_seen;' stuck at 0, in the logic of g_link[3].u_fifo.next_release
           note: survivor 106 (control): rtl/ncr_link_fifo.v:62: g_link[8].u_fifo.clear_ack_seen inverted in 'link_reset_n & clear_ack_seen', in the logic of g_link[8].u_fifo.next_release

.. list-table::
   :header-rows: 1

   * - check
     - 9f7e508
     - d36c05d
   * - mutants, all modules (bar 26 of 30)
     - 29 of 30
     - 29 of 30
   * - mutants, control (bar 14 of 20)
     - 17 of 20
     - 18 of 20
   * - lines, branches
     - 100%, 99.71%
     - 736 of 736, 348 of 349

The case rests on the cycle timing of the store. Its writes must reach the partition after the
reads begin and its words must be taken before their deadline, a window of 4 to 10 link
cycles, so a later change of pipeline depth could weaken it without failing it. The kill also
rests on the 14-cycle rule of the testbench, which follows from the specification's capacity
derivation (no write waits at ``CLOSE_DELAY`` 1) rather than from a sentence of the interface.
