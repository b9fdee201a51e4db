Protocol models
===============

The store protocol of the router is checked in two Murphi models before and beside its RTL. The
message model (``model/ncr_messages.m``) follows clusters and close tokens from the links through
the aligners and the crossbar into an owner and a halo partition. The pipeline model
(``model/ncr_pipeline.m``) follows one partition cycle by cycle through its write-combining
queue, written-word bits, seed FIFO, closed-event FIFO and scheduler. Both are run by
``make model`` with Rumur (Debian package ``rumur``), outside CI. The verifier's C is compiled
with ``cc -O2 -mcx16`` and runs on four threads. A model fails the target when it reports an
error or does not finish within five minutes.

Each model is cut to the smallest size at which requests still meet on one cell, word, macro,
slot and index. Fields that hold nothing are undefined, so that idle entries do not multiply
the states.

Message model
-------------

The model has two links, their aligners, the crossbar and two partitions. Partition 0 owns a
seam cell and an inner cell in one store word, and partition 1 holds the halo copy of the seam
cell. Link 0 writes either cell with class LOW, and link 1 writes the seam cell with class
HIGH, so the two links disagree on the seam. Only link 0 sends words of the next event.

We model the following:

* event control with the open range, strobes that open the next index, index jumps, and
  ``CLOSE_DELAY`` of 1 or 2, written at most once between two strobes
* words of the newest event and of the next one, which wait at the aligner until a strobe
  opens their event, and which become late when they wait past its close
* close insertion at every aligner, a crossbar register per input, a boundary word granted to
  both outputs in one step, and close(e) forwarded only when both inputs hold it
* in each partition a write-combining queue (two entries in the owner, one in the halo
  partition), a FIFO of close tokens released only when no entry of their event remains, the
  window read, and a done marker that clears the event's written-word bits
* four event indices with at most three events in flight, so that every index is reused
* one core reset at any point, which keeps the link FIFOs, the configuration and the store
  contents.

A message that its receiver does not expect stops the run. Such messages are a word of an event
that is not in flight, a word after the close token of its event, a second close token, a
close token out of order, and a close token that overtakes a word of its event.

The store contents of an event are set to a marked stale value whenever it is done or the core
is reset, and a window must never show that value. To keep the states few, only one event at a
time carries data, written-word bits and store contents. That event is chosen when it is
opened, any event can be chosen, and every event is therefore checked. The other events still
occupy queue entries and carry close tokens.

The model checks these properties:

* a window of event e shows exactly the last word granted to each of its cells, empty where
  none was, and never a stale cell
* the owner and the halo copy of the seam cell agree when each is read
* every close token reaches each partition once and in the order in which events were
  closed, and no window is read while a word of its event is queued or still ahead
* at most two events are open and all of them lie in the open range
* no state is stuck. The links may send one word between two strobes and there is a single
  reset, so a deadlock ends in a state without any rule to fire, which the verifier reports.

It leaves out the twelve links and four partitions, dead cells, thresholds, the sorter and the
stub queue. The bound on the events in flight is taken as given, so a strobe is only offered
while fewer than three events are in flight. A link reset is not modelled, because it
only removes words before they are judged, and the links' free choice of words covers that.
An AXI reset only sets ``CLOSE_DELAY`` to 1, which the register write already covers.

Pipeline model
--------------

One rule firing is one clock cycle, with an idle input, a cluster or a close token at the
partition's input. The partition has two row pairs (one word in each bank), three cells
(LEFT and RIGHT share the bank 0 word and UPPER is in bank 1), four event indices, four
written-word slots, two write-combining entries and two seed FIFO entries. The macro set of an
event is its index bit 0, so with three events in flight the event being read and an event
being written can share a set. The input follows the partition's stated expectations, namely
at most three events in flight, consecutive indices and no cluster after its close token.

Each cycle the model does the following, all decided on the state at the start of the cycle:

* releases the oldest close token if no entry of its event remains
* issues one window read of the head seed if its event is closed, and otherwise a done marker
  for the closed head if it has no seed left. The done marker clears that slot's written-word
  bits
* writes the oldest entry to every macro that the read leaves free
* takes the input, merging a cluster into the entry of its word unless that entry is written
  in this cycle, and queueing a seed (class HIGH) unless an equal seed is queued or the FIFO
  is full.

Beside the properties of the message model it checks that no write and read of one macro, or of
one event, meet in a cycle, that every seed is searched at most once, that a done marker comes
after every read of its event and in close order, and that a slot is never cleared while
another event using it is in flight. A deadlock shows as a state in which the input can
offer nothing new and an idle cycle changes nothing, which the verifier reports.

It leaves out the window extraction, the local-maximum test, the charge sums and the centroid,
the dead-cell mask and resets. The stages after the read issue are a fixed shift register for
both the reads and the done markers, so the model checks the window at issue and the order of
issue.

Decisions
---------

The specification leaves these points open. The models use the choices below, and the RTL
must make the same ones or run the models again.

* The written-word bits of a window read are sampled in the issue cycle with its address. A
  done marker in the next cycle can then clear them safely.
* The scheduler reads the head seed once its event is closed, even if it is not the closed
  head. Seeds of two open events interleave at ``CLOSE_DELAY`` 2, and a scheduler that reads
  only seeds of the closed head deadlocks (see the test Seeds of two open events
  interleaved). With our choice the reads of the older event can wait until the next strobe
  closes the newer one. The seed queue
  then holds the rest of that older event as well, which the partition bench must cover
  when it checks the seed queue size at ``CLOSE_DELAY`` 2.
* A done marker is issued only in a cycle without a window read, because ``stub_valid`` and
  ``stub_done`` are never high together.
* A close token waits in the write-combining queue. It is released one cycle after the last
  entry of its event has been written and goes to the closed-event FIFO.
* ``in_ready`` is low while the write queue is full, for close tokens as well as clusters.
* The seed FIFO is full when it is full at the start of the cycle, even if its head leaves in
  that cycle. A seed refused by a full FIFO can be queued by a later cluster on the same cell
  of the same event. The cell is then searched, and ``SEED_DROPS`` has still counted one.
* The crossbar takes close(e) from all inputs in the same step.
* After an index jump, strobes are ignored until every closed event is done. The next strobe
  then opens its index as the only open event, and words wait at the aligners meanwhile. This
  was our proposal for the fault described under Findings. The design took a different fix,
  described there, which the models do not check.

Findings
--------

The specification as written allows an event index to be opened while an event with the same
index, or the same written-word slot, is still in flight. The Interface specification, section
Events, lets an index jump name any index, and section Partition ports only bounds the count of
events in flight. Two traces show it:

* In the message model, strobe 0 is followed by strobe 0 again. The second strobe is a jump,
  closes event 0 and opens index 0 while event 0 still has windows to read. The model stops
  there. New clusters of index 0 would reach the partition after the close token of index 0,
  and its done marker would clear the written-word bits of the new event. An earlier version
  of the model found the same with a jump to index 3 followed by the next strobe (index 0).
* In the pipeline model with two slots, events 0 and 1 are closed, and event 3 starts while
  event 1 is not yet done. Events 1 and 3 share slot 1, and the done marker of event 1 clears
  the slot while event 3 is in flight. At full size events 10 and 18 share slot 2 in the same
  way.

We model the proposal under Decisions and find no error with it. The design fixes the fault
in two other ways. The partition gives each event a written-word slot in arrival order and
frees it at the event's done marker, which covers the slot case. Event control refuses a strobe
that names one of the last eight indices it accepted, which covers a jump to an index still in
flight, since it also refuses a strobe while eight accepted events have not left the sorter.
Neither is in the models. The slot table is covered by the partition bench runs ``indices`` and ``random``, and
the strobe rule by the top bench run ``registers``, which fails without it.

The Interface specification, section Resets, said that a word of an event that the first
strobe after a core reset does not open is late or early, while section Words and the open
range says that a word of the event after the newest waits. The models follow the second, and
section Resets now says the same.

In the pipeline model the release condition of the close token is not needed for the window
reads. Reads of an event wait behind the reads and the done marker of every older closed event,
and each done marker leaves the macros free for one cycle, in which the entries of the event
are written. A run by hand with the release condition reduced to a non-empty token FIFO (a
sed of the ``release :=`` line, then the same rumur, cc and verifier commands) found no error in
1,321,132 states, the count of the clean run. We keep the condition, because a scheduler that could pass a done
marker would need it.

Runs
----

The clean runs below were made with ``make -f mk/model.mk model`` and the deeper message run
with ``make -f mk/model.mk model-deep``, on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - seconds
     - result
   * - ``ncr_messages``, one word between strobes
     - 4,948,120
     - 24,730,600
     - 43
     - no error
   * - ``ncr_messages``, two words between strobes
     - 20,876,456
     - 112,817,496
     - 177
     - no error
   * - ``ncr_pipeline``
     - 1,321,132
     - 18,672,664
     - 58
     - no error

``make -f mk/model.mk model-bugs`` runs each model with one planted fault or variant and passes
only when the verifier reports the expected error. Every one was caught in the run below. The
states explored before the first error change from run to run, because the four threads race
to it.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - error reported
     - states
   * - ``messages-split-grant``
     - crossbar grants a boundary word to each output separately
     - seam cell differs from the last word granted
     - 1,136,331
   * - ``messages-first-close``
     - crossbar forwards close(e) from the first input alone
     - close token overtook a word
     - 3,204
   * - ``messages-early-release``
     - close token released with entries of its event queued
     - window read before every write
     - 25,989
   * - ``messages-masked-first``
     - first write of a word is masked
     - stale inner cell
     - 53,186
   * - ``messages-slot-kept``
     - done marker keeps the written-word bits
     - stale inner cell
     - 98,330
   * - ``messages-live-delay``
     - strobe closes only the event ``CLOSE_DELAY`` behind it
     - open events outside the open range
     - 978
   * - ``messages-wrong-merge``
     - cluster merged into an entry of another event
     - seam cell differs from the last word granted
     - 143,366
   * - ``messages-jump-reopens``
     - index jump as specified
     - index opened while in flight
     - 20
   * - ``pipeline-merge-written``
     - cluster merged into the entry written in that cycle
     - window differs from the cells written
     - 8,693
   * - ``pipeline-read-open``
     - seed read before its event is closed
     - window read of an event not closed
     - 39
   * - ``pipeline-no-dedup``
     - equal seeds queued twice
     - seed searched twice
     - 79,177
   * - ``pipeline-masked-first``
     - first write of a word is masked
     - stale cell
     - 6,660
   * - ``pipeline-write-under-read``
     - writes ignore the read
     - read and write of one macro in one cycle
     - 12,152
   * - ``pipeline-slot-kept``
     - done marker keeps the written-word bits
     - stale cell
     - 1,207,526
   * - ``pipeline-strict-seed``
     - only seeds of the closed head are read
     - deadlock
     - 235,687
   * - ``pipeline-any-index``
     - any free index, two slots, two events in flight
     - slot cleared while in flight
     - 1,833

The models say nothing about timing, the 6-cycle stub latency, the slot capacity of 28 writes
and 16 reads, or the sorter. Rumur's liveness check was tried on an earlier, larger version of
the pipeline model and did not finish within five minutes, so deadlock is checked only as
described above.

Directed tests
--------------

Each counterexample above is written here as a test for the benches. Event numbers are those
of the trace unless a full-size case is given.

Seam word under backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We send a cluster on each of two links to the same seam cell (phi 7) of one event with classes 1
and 3, in the same ``link_clk`` cycle, while the write queue of partition 1 is kept full by
clusters on other links. We expect that the stubs of partitions 0 and 1 near the seam come from
one cell value, either class 1 or class 3, in both partitions.

Close token behind a stalled word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Link 0 is silent. We send on link 1 one seed cluster of event n at least 12 ``link_clk``
cycles before the strobe that closes n, while the crossbar output to its partition is stalled
by a full write queue. We expect the cluster's stub in event n.

Last cluster still queued at the close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We send a partition a cluster of event n in the cycle before the close token of
n, while window reads of event n - 2 hold the macro set of n. We expect that the window of the seed
next to that cluster includes it, and ``stat_seed_issue`` for event n comes only after the
cluster has been written.

First write of a word after power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After power-up with the store holding unknown values, or after an earlier event of the same
index filled the row pair, we send one event with a single seed cluster. We expect one stub
whose charge sum is the seed's own weight, and no unknown bit on ``stub_data``.

Index reuse after done
~~~~~~~~~~~~~~~~~~~~~~

We send event n a cluster on a cell next to a seed position. Exactly 128 strobes later index
n is opened again, and we send it only the seed. We expect that the stub of the second use has the
seed's weight alone.

Close delay written down and up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We give strobe n, write ``CLOSE_DELAY`` 2, strobe n + 1, write ``CLOSE_DELAY`` 1, strobe
n + 2. We expect that events n and n + 1 are both closed at strobe n + 2, in that order, each once,
and their stubs leave in that order.

Adjacent events on one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We send the last cluster of event n and the first cluster of event n + 1 to the same row pair
of one partition, so that both are queued (other words keep the write queue busy).
We expect that each event's windows show only its own cluster.

Index jump to an index in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We give strobe 5 with clusters of event 5, then 45 cycles later strobe 5 again with further
clusters of event 5. A second case is strobe 10, then strobe 18, with clusters and seeds in both
events. We expect the outcome that the specification chooses. With our proposal the second
strobe closes event 5 (or 10), counts one in ``INDEX_JUMPS`` and opens nothing, strobes are
ignored until the closed events are done, and no stub of one event contains a cell of the
other.

Two clusters on one cell in consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We send the partition a cluster of class 1 and then one of class 3 on the same cell
of one event in consecutive cycles, with nothing else queued, then the close token. We expect
class 3 at the window's centre.

Seed read before its close
~~~~~~~~~~~~~~~~~~~~~~~~~~

We send the partition one seed cluster of event n and no close token for 20 cycles.
We expect no ``stat_seed_issue`` until the close token of n has been taken.

Seed written twice
~~~~~~~~~~~~~~~~~~

We send two clusters of class 3 on the same cell of one event. We expect one pulse of
``stat_seed_issue`` and one stub for that cell.

Read and write on one macro set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We send a cluster of event n + 2 (same index bit 0) in the cycle in which a seed of event n is
read, with an open event n + 1 between them. We expect that the stub of n is unchanged and
that the cluster of n + 2 appears in its own windows.

Seeds of two open events interleaved
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``CLOSE_DELAY`` 2 we send a seed of event n + 1 before the last seed of event n, and the
next two strobes close n and n + 1. We expect that every seed of both events is
searched and that ``stub_done`` for n comes before ``stub_done`` for n + 1.

Two events on one slot
~~~~~~~~~~~~~~~~~~~~~~

We send the partition clusters of event 18 while event 10 is closed with seeds still queued,
with at most two events in flight. We expect the outcome that the specification
chooses for indices. As written, the done marker of event 10 clears the written-word bits of
slot 2 that event 18 has set, and a later cluster of 18 in the same row pair erases the earlier
ones.
