Interface
=========

The router takes clusters from twelve pixel links, stores them as 3-bit cells in a grid of
32 eta rows by 32 phi columns for each event, searches a 3x3 window around every seed cell,
and sends the 16 highest-charge stubs of each event on a 64-bit valid/ready port. This note
gives everything that is seen at the ports and registers of ``ncr_top`` and of the hardened
partition ``ncr_partition``. A testbench and the reference model are written from it.

All resets are synchronous and active low. Every input is registered at its pin before it is
used, and a rule below that names "the edge at which a port is sampled" means that first
register's clock edge. The ready inputs (``stub_ready``, ``s_axi_bready``, ``s_axi_rready``) are
the exception, since a valid output must drop at the edge of its transfer. ``s_axi_bready`` and
``s_axi_rready`` each reach only their own valid register, through one gate. ``stub_ready``
forms the stub queue's transfer, which sets in the same cycle the next prefetch count and
``stub_valid``, the count of reserved prefetch entries, the free-word count that the sorter
reads, and the enables and data selects of the four prefetch entries behind ``stub_data``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk``
     - 8.6956 ns (115 MHz)
     - core clock
   * - ``link_clk``
     - 8.3167 ns (120.24 MHz)
     - asynchronous to ``clk``
   * - ``s_axi_aclk``
     - 17.3912 ns (57.5 MHz)
     - ``clk`` divided by two outside the block, rising edges aligned

The rising edges of ``s_axi_aclk`` coincide with every second rising edge of ``clk`` at the
block's ports, within 0.3 ns either way. Paths between the two clocks are synchronous paths and
are timed with that skew added to the uncertainty.

In the ``shift`` mode every clock port runs at 25 MHz and ``scan_en`` is high. In the ``func``
mode ``scan_en`` and ``scan_mode`` are held low.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset
   * - ``evt_strobe``
     - in
     - 1
     - ``clk``
     - opens the event named by ``evt_index``
   * - ``evt_index``
     - in
     - 7
     - ``clk``
     - event index, valid with ``evt_strobe``
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, shared by the twelve links
   * - ``link_rst_n``
     - in
     - 1
     - ``link_clk``
     - link reset
   * - ``link_data``
     - in
     - 384
     - ``link_clk``
     - link *i* in bits 32 *i* + 31 to 32 *i*
   * - ``link_valid``
     - in
     - 12
     - ``link_clk``
     - one bit per link
   * - ``link_ready``
     - out
     - 12
     - ``link_clk``
     - one bit per link
   * - ``stub_data``
     - out
     - 64
     - ``clk``
     - stub word
   * - ``stub_valid``
     - out
     - 1
     - ``clk``
     -
   * - ``stub_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - register clock
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``s_axi_aclk``
     - register reset
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``s_axi_aclk``
     - byte address
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - ``s_axi_aclk``
     -
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - ``s_axi_aclk``
     -
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32
     - ``s_axi_aclk``
     -
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - byte lanes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``s_axi_aclk``
     - OKAY (0) or SLVERR (2)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - all
     - held low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - see below
     - scan chains

Scan chains 0 and 1 are clocked by ``clk``, chain 2 by ``link_clk`` and chain 3 by
``s_axi_aclk``. Chains 4 + 2 *p* and 5 + 2 *p* run through partition *p*, on ``clk``.

Link words
----------

A transfer happens at a ``link_clk`` edge at which ``link_valid[i]`` and ``link_ready[i]`` are
both high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - event index
   * - 11:7
     - eta, the row (0 to 31)
   * - 16:12
     - phi, the column (0 to 31)
   * - 18:17
     - charge class (0 to 3)
   * - 31:19
     - reserved, ignored

A cluster sets one cell of its event's grid. A cell holds a hit bit and a class. Its weight is
class + 1 when hit and 0 when empty. Every cell starts empty in every event, whatever the
store held before.

Events
------

The chip raises ``evt_strobe`` for one cycle to open the event named by ``evt_index``. The
block keeps the range of open events, from the oldest to the newest. At an accepted strobe for
event *n*:

* If no event is open, *n* becomes the only open event.
* If *n* is the newest + 1 (modulo 128), *n* becomes the newest. Then, oldest first and each
  exactly once, every open event *e* with (*n* - *e*) mod 128 at least ``CLOSE_DELAY`` is
  closed.
* Any other *n* is an index jump. Every open event is closed, oldest first, ``INDEX_JUMPS``
  counts one, and *n* becomes the only open event.

``CLOSE_DELAY`` is read at each strobe, so a change never skips or repeats a close. Lowering it
from 2 to 1 closes two events at the next strobe, and raising it closes none at the next
strobe. At most two events are open once a strobe has been handled.

A strobe is ignored and counted in ``STROBES_IGNORED`` when

* it comes less than 45 ``clk`` cycles after the last accepted one,
* its index is one of the last eight indices accepted since the last core reset, since an event
  of that index may still be in flight,
* close tokens of earlier strobes are still waiting because an aligner has had no room for
  them for several slots, or
* eight accepted events have not yet been sent or dropped by the sorter.

The first strobe after a core reset is always accepted. These rules bound the events in flight
(open, or closed with windows still to be read) to eight.

Closing is driven by the strobe. A close token waits at an aligner only for the words that were
judged before the strobe (see below). A silent link, or a link in reset, never
delays a close.

Words and the open range
~~~~~~~~~~~~~~~~~~~~~~~~

Each link's words are judged in the order that the link sent them, against the open range as
it stands once the word has crossed into the ``clk`` domain, a few cycles after its transfer.
A word transferred after the edge that samples a strobe is judged against the range that the
strobe leaves. For one transferred before it, either range is possible, apart from the promise
below. For a word of event *e*:

* *e* open: the cluster is stored, even if *e* closes while the word still waits behind
  earlier words of its link. The close of *e* then waits at the aligner until the word has
  passed, so the partition receives it before the close.
* *e* = newest + 1: the word is judged again when it reaches the head of its link's aligner,
  against the range then. While it is still the next event's, it waits there and holds back
  the rest of its link.
* (*e* - newest) mod 128 from 2 to 63: the word is dropped and counted in ``EARLY_DROPS``.
* otherwise: the word is dropped and counted in ``LATE_DROPS``.

A link that sends event *e* between the strobe that opens *e* and the strobe that closes it,
at least 12 ``link_clk`` cycles before that closing strobe (counted from the ``link_clk`` edge
of the word's transfer to the ``clk`` edge that samples the closing strobe), has every word
stored, whatever waits behind the aligners.

While no event is open, after power-up or a core reset, no word is judged. The words that the
FIFOs hold then, including those kept across a core reset, are judged against the range of the
first accepted strobe, as words arriving at that strobe would be. A word that an aligner has
already taken waits at its head and is judged there against the same range.

A cluster on a dead cell (see ``DEAD_MASK``) is dropped and counted in ``DEAD_DROPS``.

Window search
-------------

When an event closes, every seed of it is searched. A seed is a stored cluster in an owned
column whose class is at least ``SEED_THRESHOLD``. Halo copies never seed, since their owner
searches them. Each cell is a seed at most once per event, however often it was
written. The window is the 3x3 block of cells around the seed, and cells outside rows 0 to 31
or columns 0 to 31 are empty. The window is searched with the cell values as they stand at the
close.

A window gives a stub when all of the following hold:

* the centre is hit and its class is at least ``SEED_THRESHOLD``;
* the centre is a local maximum: its weight is greater than that of each neighbour before it
  (a row lower, or the same row and a column lower) and at least that of each neighbour after it;
* the charge sum, the sum of the nine weights, is at least ``STUB_THRESHOLD``.

The centroid offsets are given in quarter cells. With *num* the sum over the window of the row
offset (-1, 0 or +1) times the weight, and *den* the charge sum,
offset = sign(*num*) * floor((8 * abs(*num*) + *den*) / (2 * *den*)). The column offset is
computed the same way. Both lie between -4 and +4.

Each seed can be dropped before it is searched, when its partition's seed queue is full
(64 entries). ``SEED_DROPS`` counts those. At the default ``CLOSE_DELAY`` of 1 the queue holds
the seeds of two events, and at 2 it holds three events of up to 21 seeds each.

Sorting and the stub port
-------------------------

Of each event, the 16 stubs with the largest charge sum are kept. Equal sums are ordered by
position, lower phi first, then lower eta. The kept set and its order depend only on the cells,
never on arrival order.

Events leave in the order in which they were closed. An event with *k* kept stubs gives *k*
words in descending order, the last one marked. An event with no kept stub gives one empty word,
which is marked last as well. The words of an event go into the 1024-word stub queue together,
or not at all. The 1024 words include the one shown on the port, which frees its place at its
transfer. If the queue's free space is smaller than the event's word count when the event is
ready, the whole event is dropped and counted in ``EVENT_DROPS``. A stalled stub port therefore
costs whole events, and never holds up the store. The sorter holds at most two events of each
partition. If a partition ends a third event while two of its events still wait for the other
partitions, that event is dropped whole and counted in ``EVENT_DROPS`` too. With strobes 45
cycles apart that each close one event this does not occur. An index jump closes two events at
one strobe, and if one partition then reads a full seed queue of the older event, another
partition can end the next event while both are still held, and that event is dropped.

.. list-table:: Stub word
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - event index
   * - 11:7
     - eta of the centre
   * - 16:12
     - phi of the centre
   * - 22:17
     - charge sum (0 to 36)
   * - 26:23
     - eta offset, two's complement quarter cells
   * - 30:27
     - phi offset, two's complement quarter cells
   * - 32:31
     - class of the centre
   * - 36:33
     - rank in the event, 0 for the largest sum
   * - 61:37
     - zero
   * - 62
     - empty: the event has no kept stub, and bits 61:7 are zero
   * - 63
     - last word of the event

A word is transferred at a ``clk`` edge at which ``stub_valid`` and ``stub_ready`` are both
high. While ``stub_valid`` is high and ``stub_ready`` low, ``stub_valid`` and ``stub_data``
hold.

Collisions and order
--------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two words of one event on one cell, from one link
     - the later word's class is kept
   * - two words of one event on one cell, from two links
     - one of the two classes is kept, and which one is free; the owning partition and the
       neighbour's halo copy keep the same one
   * - two words of one event on one store word (two rows of ten cells), different cells
     - both cells are kept
   * - a window read and a write to the same word
     - cannot meet: an event's windows are read only after every write of it; writes of other
       events go to other addresses
   * - a seed written twice in one event
     - one window, searched once
   * - a seed whose class is lowered below ``SEED_THRESHOLD`` by a later word
     - its window is read and counted in ``SEEDS_ISSUED``, and gives no stub
   * - two stubs with equal charge sums
     - lower phi, then lower eta, ranks first
   * - an event that does not fit in the stub queue
     - dropped whole and counted
   * - an AXI read of a counter in the cycle that it counts
     - the value from before that count
   * - an AXI write and read of one register at the same ``s_axi_aclk`` edge
     - the read returns the old value
   * - an AXI read of a configuration register whose address transfer comes after the write
       transfer to it
     - the value that the write stored
   * - an AXI write to a counter, the ID or an unmapped address
     - ignored, SLVERR

Registers
---------

The registers are 32 bits wide and word aligned. Bits not listed read as zero and ignore writes.
Configuration is cleared only by ``s_axi_aresetn``. Counters are 32 bits, belong to ``clk``,
are cleared only by ``rst_n`` and stop at 0xFFFFFFFF.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4E435231
     - block identifier
   * - 0x004
     - ``CLOSE_DELAY``
     - RW
     - 1
     - bits 1:0, slots between the strobe that opens an event and the one that closes it; a
       write of 0 stores 1 and a write of 3 stores 2
   * - 0x008
     - ``SEED_THRESHOLD``
     - RW
     - 1
     - bits 1:0, least class of a seed
   * - 0x00C
     - ``STUB_THRESHOLD``
     - RW
     - 1
     - bits 5:0, least charge sum of a stub
   * - 0x100 + 4 *r*
     - ``DEAD_MASK`` *r*
     - RW
     - 0
     - bit *c* marks the cell at eta *r*, phi *c* as dead, for *r* from 0 to 31
   * - 0x200
     - ``LATE_DROPS``
     - RO
     - 0
     - words of events already closed or far behind
   * - 0x204
     - ``EARLY_DROPS``
     - RO
     - 0
     - words 2 to 63 events ahead of the newest
   * - 0x208
     - ``DEAD_DROPS``
     - RO
     - 0
     - clusters on dead cells, counted once in each partition that gets a copy
   * - 0x20C
     - ``SEED_DROPS``
     - RO
     - 0
     - seeds refused by a full seed queue
   * - 0x210
     - ``EVENT_DROPS``
     - RO
     - 0
     - events dropped whole for lack of stub queue space
   * - 0x214
     - ``SEEDS_ISSUED``
     - RO
     - 0
     - window reads, over all partitions
   * - 0x218
     - ``STUBS_KEPT``
     - RO
     - 0
     - stub words written into the stub queue, empty words aside
   * - 0x21C
     - ``EVENTS_SENT``
     - RO
     - 0
     - events written into the stub queue
   * - 0x220
     - ``STROBES_IGNORED``
     - RO
     - 0
     - strobes refused by the rules of section Events
   * - 0x224
     - ``INDEX_JUMPS``
     - RO
     - 0
     - accepted strobes whose index was not the newest + 1

Writes take the byte lanes whose ``s_axi_wstrb`` bit is set. Address bits 1:0 are ignored. A
read of an unmapped address returns zero with SLVERR.

The slave samples its request inputs at the pins. It accepts a write once it has sampled
``s_axi_awvalid`` and ``s_axi_wvalid`` both high, raising ``s_axi_awready`` and ``s_axi_wready``
together for one cycle, one edge after that sample. It raises ``s_axi_bvalid`` in the next cycle
and holds it until ``s_axi_bready``, and accepts no write meanwhile. Reads are accepted the same
way when no read data waits, and the data comes with ``s_axi_rvalid`` in the next cycle. A
request held while a response waits has its ready raised one edge after the edge that takes the
response. The master holds a request until it is accepted, as AXI requires.

A new configuration value is used by the core from the ``clk`` edge that coincides with the
``s_axi_aclk`` edge after the write transfer. A strobe sampled at or after that edge uses the
new ``CLOSE_DELAY``, and one sampled earlier may use either. A change of a threshold or of
``DEAD_MASK`` reaches every event opened after that edge in full. In an event in flight at the
change, each stored cluster and each window read can see either value.

Resets
------

Power-up needs all three resets low together for at least 16 cycles of each clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - first transfer after it ends
   * - ``rst_n``
     - every open and closed event, the store's written-word bits, the seed, write and stub
       queues, the sorter, the counters
     - configuration, the link FIFOs and their words
     - a strobe sampled at the first edge with ``rst_n`` high is accepted; ``stub_valid`` is
       low until an event has been closed and sorted
   * - ``link_rst_n``
     - the words in all twelve link FIFOs
     - events, the store, counters, configuration
     - ``link_ready`` rises within 12 ``link_clk`` cycles of the first edge with
       ``link_rst_n`` high
   * - ``s_axi_aresetn``
     - configuration (to its reset values), the AXI transaction under way
     - events, the store, counters, link FIFOs
     - a request raised in the first cycle with ``s_axi_aresetn`` high is sampled at the next
       edge and accepted one edge later

A reset sampled low at an edge holds its domain from that edge on. Outside power-up one such
edge is a whole reset. A transfer completing at
that same edge completes before the reset, and a port's ready or valid output is low in the
cycle that follows the edge and in every cycle after it until the reset ends. In particular ``link_ready`` is low while either the link
domain or its FIFO's clearing is in reset, ``stub_valid`` is low while ``rst_n`` is low, and the
AXI ready and valid outputs are low while ``s_axi_aresetn`` is low.

A core reset also discards a word that an aligner has already taken from its FIFO, and the
stub queue with the rest of an event whose words were being sent. Events closed in the last
few hundred cycles before a core reset may or may not come out, so a test judges the events
opened after it.

A link reset clears the FIFOs in a four-phase handshake with the core side, so that no word from
before the reset is read afterwards. A word that waits at the aligner for its event's strobe is
still the FIFO's head, so it is cleared as well. A core reset leaves the FIFOs and their words
alone, and the words are judged against the range of the first strobe after it, as section Words
and the open range states. After an AXI reset ``CLOSE_DELAY`` is 1 at the next strobe.

Partition ports
---------------

The partition stores rows 0 to 31 of local columns 0 to 9 for up to eight events in flight.
Partition *p* owns phi 8 *p* to 8 *p* + 7 as local columns 1 to 8, and keeps copies of phi
8 *p* - 1 and 8 *p* + 8 in columns 0 and 9 (halo). The top sends a cluster in phi 8 *p* (above
0) to partition *p* - 1 as column 9, and one in 8 *p* + 7 (below 31) to *p* + 1 as column 0, in
the same order as to the owner.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``partition_id``
     - in
     - 2
     - *p*, static
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - input handshake
   * - ``in_close``
     - in
     - 1
     - 1: close token for ``in_event``; 0: cluster
   * - ``in_event``
     - in
     - 7
     -
   * - ``in_eta``
     - in
     - 5
     -
   * - ``in_column``
     - in
     - 4
     - local column 0 to 9
   * - ``in_class``
     - in
     - 2
     -
   * - ``cfg_seed_threshold``, ``cfg_stub_threshold``
     - in
     - 2, 6
     - static while events are in flight
   * - ``cfg_dead_mask``
     - in
     - 320
     - bit 10 *r* + *c* marks local cell (*r*, *c*) as dead
   * - ``stub_valid``
     - out
     - 1
     - a stub in ``stub_data``
   * - ``stub_done``
     - out
     - 1
     - event ``stub_event`` has no more stubs
   * - ``stub_event``
     - out
     - 7
     - the event of the stub (with ``stub_valid``) or of the done marker (with ``stub_done``)
   * - ``stub_data``
     - out
     - 26
     - bits 32:7 of the stub word, with the global phi
   * - ``stat_seed_issue``
     - out
     - 1
     - one cycle for each window read
   * - ``stat_seed_drop``, ``stat_dead_drop``
     - out
     - 1
     - one cycle for each dropped seed or dead cluster
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     -

A close token for event *e* follows every cluster of *e*. The partition reads the windows of
*e* once all of them are written, and ends the event with ``stub_done``, in the order of the
close tokens, including events with no seed. ``stub_valid`` and ``stub_done`` are never high
together, and the stub output has no ready. A window read issues in the cycle in which
``stat_seed_issue`` is high, and its stub, if any, is valid six cycles later when nothing
competes. ``in_ready`` is low while the partition is in reset, while its write queue is full, and while a
second close token waits behind one that is still held for its event's writes.

The partition expects at most eight events in flight, each with its own index, no cluster of
an event after that event's close token, and no cluster in column 0 at partition 0 or in column
9 at partition 3. The top guarantees all four. The indices in flight need not be consecutive,
since an index jump can leave gaps.

A seed refused by a full queue is counted each time it is refused, and is queued if its cell is
written again once there is room.
