Repairs 1
=========

Three faults of the top's RTL lost or misplaced data with legal input at the ports. Each got a
run of the top testbench first, which failed on the RTL as it stood (commit 2435587), and then
a repair, after which the run and every other top run passed. The repairs touch the top only,
so the partition keeps its netlist, layout and views.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - before the repair
     - after
     - repair
   * - after one partition fell more than eight events behind, every later event carried
       another event's stubs
     - ``overload``
     - BENCH FAIL, 10 errors
     - BENCH PASS
     - dd3f8af
   * - a core reset of one edge let out a stub word of an event closed before it
     - ``reset_edge``
     - BENCH FAIL, 15 errors
     - BENCH PASS
     - 15eacff
   * - at 28 writes a partition per slot, words sent about 15 link cycles before the closing
       strobe were dropped as late
     - ``rated_late``
     - BENCH FAIL, 10 errors
     - BENCH PASS
     - cd96b7c, 0b60545

Overload
--------

Partition 3 gets all 256 of its cells in each of 24 slots at ``SEED_THRESHOLD`` 0, so its
seed queue overflows and it falls behind the other three. After the overload, six events with
one lone cluster in each partition are checked word for word, and the counters must account
for every closed event.

.. code-block:: text

   ERROR ... (cycle 4590): event 50 gave 4 words, the model expects event 50 with 4 words (1 options)
      3 got event 50 eta 6 phi 27 sum 2 ... last   want event 50 eta 7 phi 27 sum 2 ... last
   36 strobes driven, 29 accepted, 27 events framed on the stub port
   ERROR ... (cycle 5072): EVENTS_SENT 27 plus EVENT_DROPS 0, 28 events closed by 29 accepted strobes

Nothing bounded the lag between partitions. The lagging partition held up to nine closed
events while the others had ended them, and the sorter's completion queue of eight entries
dropped a done marker without a count. From then on the merge paired partition 3's list with
the wrong event. Event control now counts every event from its accepted strobe until the
sorter has sent or dropped it, and refuses a strobe while eight are counted. After the repair
the run reads ``STROBES_IGNORED`` 10 (three refused for the bound) and ``EVENT_DROPS`` 0, and
all 25 closed events are sent.

One-edge core reset
-------------------

Event 10 gets eight lone clusters, event 11 closes it, and ``rst_n`` is sampled low at one edge
*g* cycles later. The sweep runs *g* from 1 to 70 with one-edge and two-edge resets, and longer
resets at every third offset. Before the repair, every one-edge reset at *g* = 24 to 31 let one
word of the closed event out after the reset, framed with the next event:

.. code-block:: text

   ERROR at 67246.2 ns (cycle 7733): event 102 gave 2 words, the model expects event 102 with 8 words (1 options)
      1 got event 104 eta 14 phi 14 sum 3 offsets 0 0 class 2 rank 0 last   want event 102 eta 20 phi 20 ... rank 1

The sorter leaves reset a cycle after the stub queue and the counters. After a single low edge
it was still running at that edge and registered the word and counts of the merge it was in,
which the stub queue and counters took one edge later. The sorter's outputs to them are now
cleared by the incoming reset as well.

Rated load
----------

Each partition gets 28 clusters a slot on distinct owned cells away from the halo columns, so
every cluster is one write. The 112 clusters are dealt to the twelve links, each link sends
its words back to back, and the last word is transferred 14.6 to 15.5 link cycles before the
closing strobe. ``link_ready`` never fell.

.. code-block:: text

   ERROR at 15287.6 ns (cycle 1758): register 00000200 reads 8, the model 0
   ERROR at 15635.4 ns (cycle 1798): register 00000214 reads 383, the model 384

Words were judged when they left the link FIFO, and a link's words waited there behind a head
word that waited for a busy partition, until after the closing strobe. Each FIFO now judges a
word in the first cycle that the pointer crossing shows it and keeps the verdict with the
entry. Words judged before a range step hold the aligner's close tokens until they have left,
so no word reaches a partition after its event's close. A first version judged a cycle after
the crossing, which made the FIFOs fill at this load, so ``link_ready`` fell and the last words
missed the testbench's 14-cycle check. Judging in the crossing cycle itself mended that. After
the repair ``LATE_DROPS`` reads 0 and all 384 stubs match.

Not covered here
----------------

The runs were made with Verilator on the RTL. The gate-level runs, coverage and mutants of
sign-off are recorded with the release run of these repairs.
