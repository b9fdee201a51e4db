Specification
=============

The neighbour-cluster stub router (NCR) is one block of the sector trigger ASIC. It takes
pixel clusters from twelve links, writes them as 3-bit cells into a grid store that holds 128
events, searches a 3x3 window around every seed cell for a local maximum, and sends the 16
highest-charge stubs of each event out on a 64-bit valid/ready port. The block is built on IHP
SG13G2 as one top level, ``ncr_top``, and four copies of one hardened partition,
``ncr_partition``. It holds 18 single-port SRAMs of the 512x64 shape
(``RM_IHPSG13_1P_512x64_c2_bm_bist``), sixteen in the partitions and two in the stub queue.
The 1024x64 shape is withdrawn, and ``make setup`` deletes its views from the installed kit
before any build.

What is seen at the ports and registers, with every reset and collision rule, is in the
interface note. This document covers the structure, the clocking, the floorplan and the budgets
behind it.

Data flow
---------

A link word carries an event index, an eta row, a phi column and a 2-bit charge class. The top
level holds these units, in data-flow order:

* ``ncr_link_fifo`` (twelve). An eight-word asynchronous FIFO from ``link_clk`` to ``clk``, with
  Gray pointers through ``ncr_sync`` and a head register on the ``clk`` side. It keeps the 19
  used bits of a word and samples ``link_rst_n`` itself.
* ``ncr_aligner`` (twelve). Judges each word against the open events, holds a word of the next
  event until its strobe, drops late and early words, and inserts close tokens into a
  four-entry queue towards the crossbar.
* ``ncr_event_control``. Opens the event named at each strobe, and closes events by
  ``CLOSE_DELAY``, oldest first, each exactly once. It refuses a strobe that comes too early or
  names one of the last eight indices it accepted.
* ``ncr_crossbar``. Steers each cluster to the partition that owns its column, copies boundary
  columns to the neighbour as halo, and forwards a close token once all twelve links have
  delivered it. Each output grants in round robin. On every other grant a link whose FIFO holds
  six or more words goes first, so a busy link drains before its words grow late. Each link's
  head enters through a two-entry register slice.
* ``ncr_sorter``. Keeps the 16 highest charge sums of each event over the four partitions and
  never stalls them. Each partition has an insertion-sorted list of 16 stubs and a merge bank
  that takes a copy of the list when the partition ends an event, so two events of a partition
  can be held. The four merge banks are merged one word a cycle into the stub queue.
* ``ncr_stub_queue``. A 1024-word FIFO in two macros, driving the stub port.
* ``ncr_axi_regs`` and ``ncr_counters``. The register file on ``s_axi_aclk`` and the counters on
  ``clk``.

Partition *p* owns phi columns 8 *p* to 8 *p* + 7. It keeps them as local columns 1 to 8, with
halo copies of the neighbours' edge columns in local columns 0 and 9.

Top-level pipeline
~~~~~~~~~~~~~~~~~~

The link FIFOs stand along the notch's two inner edges, with their far ends about 4 mm apart.
At the slow corner a buffered wire over that distance takes about 4 ns, and the crossbar's
arbitration about as long again (run ``top_place_3``). No path may therefore cross the die and
pass through the arbiter in one cycle, and the top is registered at these points:

* Each FIFO samples ``link_rst_n`` in its own pin register, and drives ``link_ready`` from it.
* Each FIFO copies its head word into a ``clk`` register, so the storage multiplexer lies on a
  short crossing path and not on the path from the aligner's ready to the read pointer.
* The crossbar takes every aligner's head into a register slice, with a registered ready, and
  registers each FIFO's urgency flag. Its grants then reach only registers inside the
  crossbar. A boundary word still takes both outputs in one cycle, and a close token still
  leaves once all twelve slices hold it.
* Each aligner keeps its own registered copy of the open range (``any_open``, ``oldest``,
  ``newest``) and of the close stream, so its judgement and the FIFO read behind it start from
  local registers. The range moves a cycle after event control's, which is still a cycle before
  the first close token of the same strobe. Synthesis keeps the aligner's boundary so that the
  twelve copies are not merged.
* Each FIFO judges a word against the aligner's range in the first cycle in which the pointer
  crossing shows it, one word a cycle, and keeps a 2-bit verdict with each entry (store, late,
  early, or judge again at the head). A word queued behind a busy partition therefore keeps the
  range of its arrival. While no event is open the judge pointer follows the read pointer, so
  the words held then are judged against the first range. The aligner holds close tokens, in a
  register of one entry, while words judged before the last range step are still in the FIFO.
  The held flag is registered from the counts after the edge, so it falls with the last such
  word's take.
* Event control registers the combined ``close_space`` of the twelve aligners before it
  issues a close. A token can then arrive two cycles after the count that allowed it, behind up
  to two pushes, so the aligner queue has four entries and reports room at one or fewer. An
  aligner also drops ``close_space`` in the first cycle of a new range and while it holds or
  may hold a token, so that one held token is the most.
* The sorter takes the core reset a cycle late from a register of its own. Its outputs to the
  stub queue and the counters are also cleared by the incoming reset, so nothing it writes in
  the cycle after a reset edge reaches them, even for a reset of a single edge.
* Event control counts the events from their accepted strobe until the sorter has sent or
  dropped them, and refuses a strobe while eight are counted. One of them is always open, so
  the sorter's completion queue of eight entries per partition holds at most seven.

The extra stages add two ``clk`` cycles between a link word and its partition, which is small
against the 12 ``link_clk`` cycles that the interface allows before a closing strobe.

Grid store
~~~~~~~~~~

The store of a partition holds 32 rows by 10 local columns for 128 events. Two rows form a row
pair (rp = eta[4:1]), and one 64-bit word holds both rows of a pair, ten 3-bit cells each, in
bits 59:0. The pair's parity rp[0] selects the bank, so a 3x3 window, which always spans two
adjacent row pairs, is exactly one word from each bank. Each bank is two macros split by
event[0], and the address inside a macro is {event[6:1], rp[3:1]}. A macro therefore holds 64
events of 8 words.

.. list-table:: Store mapping
   :header-rows: 1

   * - item
     - bits
   * - macro
     - {event[0], rp[0]}
   * - address
     - {event[6:1], rp[3:1]} (9 bits, 512 words)
   * - cell (*r*, *c*) in its word
     - bits 3 (10 *r* + *c*) + 2 to 3 (10 *r* + *c*), *r* = eta[0]
   * - cell content
     - {hit, class[1:0]}

The store is never cleared. For each of eight event slots the partition keeps 16 written-word
bits. A slot is given to an event at its first stored cluster, in arrival order, and freed at
its done marker, so the indices in flight need not be consecutive. The first write to a word in an event writes the whole word, with empty cells
around the new ones, and later writes go through the macro's bit mask. A word not yet written in
the event reads as empty. Contents left from power-up, a reset, a scan shift or an earlier use of
the index can therefore never reach a window, and no scrub writes are needed. A slot's bits are
cleared when its event's last window has issued.

Partition units
~~~~~~~~~~~~~~~

* ``ncr_write_queue``. An eight-entry write-combining queue of masked word writes. A cluster
  for a word already queued merges into that entry, unless the entry is being written in the
  same cycle. A close token leaves the queue only once no entry of its event remains.
* ``ncr_seed_queue``. ``SEED_QUEUE_DEPTH`` (64) seeds with a duplicate check against every
  entry, and an eight-entry queue of closed events. Each cycle it picks any seed of the oldest
  closed event, since clusters of two events can reach the partition interleaved.
  Once none is left the event's done marker issues. The free entry and the next seed are each
  found by ``ncr_first_one``, which searches groups of four entries and takes a prefix over
  the groups, so that both searches stay a few gates deep.
* ``ncr_scheduler``. Issues at most one window read a cycle, which takes both macros of one
  event set, and a write to every macro that the read leaves free.
* ``ncr_grid_store``. The four macros, the bank-select multiplexers and the capture registers.
* ``ncr_window_extract`` and ``ncr_stub_former``. The window pipeline below.

Window pipeline
~~~~~~~~~~~~~~~

A window read takes exactly six cycles from issue to the partition's stub output, and no stage
is spare.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - seed taken from the registered queue head, address and enables driven to the macro pins
   * - 1
     - SRAM read, bank-select multiplexer, written-word masking, capture registers beside the
       macro pins
   * - 2
     - window extraction (3 rows by 3 columns by centre row parity and column)
   * - 3
     - centre checked against the seed threshold again, local maximum with its tie rule, charge
       sum, weighted row and column sums
   * - 4
     - centroid offsets in quarter cells
   * - 5
     - stub threshold and formatting into the output register
   * - 6
     - stub valid at the partition's ``stub_data``

Capacity
~~~~~~~~

Each event slot lasts at least 45 core cycles. In that time a partition takes 28 cluster
writes, halo copies included, and reads at least 16 windows. With the default ``CLOSE_DELAY`` of
1 the event being read and the events being written differ in event[0], so they use different
macros and neither waits. The input takes one cluster a cycle, so 28 writes and a close token
need 29 cycles of the slot. With ``CLOSE_DELAY`` at 2 the read event can share a macro set with
a written one. That set then carries 16 reads and at most 28 writes, 44 of the 45 cycles, and
the write queue absorbs the stalls.

The seed queue holds the seeds of every open event and of the event being read. At
``CLOSE_DELAY`` 2 that is three events, so 64 entries cover 21 seeds an event. ``CLOSE_DELAY``
is limited to 1 and 2 because a delay of 3 would need 72 entries for 18 seeds an event, more
than the 64 that the plan allows.

Macro load per slot
~~~~~~~~~~~~~~~~~~~

A macro does one access a cycle, so the slot holds while no macro is asked for more than 45
accesses in it. We count the accesses of one macro, which belongs to one bank (rp[0]) and one
event set (event[0]):

* A window read takes one word from each bank of its event's set, so each of the 16 reads of an
  event keeps both macros of the set for one cycle.
* A write takes one word of one macro, in the bank of its row pair. The 28 writes of an event
  split between the two macros of its set by their rows, so one macro takes at most 28 and
  about 14 on average. Write combining can only lower the count.
* An event's reads start only after its close token, so they never meet its own writes.

.. list-table::
   :header-rows: 1

   * - ``CLOSE_DELAY``
     - events of one slot
     - accesses of the busiest macro
     - worst case
     - margin
   * - 1
     - read *k* - 1, write *k*
     - 16 reads, or up to 28 writes
     - 28 of 45
     - 17 cycles
   * - 2
     - read *k* - 2, write *k* - 1 and *k*
     - 16 reads and up to 28 writes
     - 44 of 45
     - 1 cycle

With ``CLOSE_DELAY`` 1 the read event and the written event are adjacent indices, so they differ
in event[0] and use different macro sets. A macro then carries either the reads or the writes
of a slot, and no write waits. With ``CLOSE_DELAY`` 2 the read event *k* - 2 has the same
event[0] as event *k*. The scheduler gives the read both macros of the set, and a write to
either of them waits for the read's cycle. The input takes 29 of the slot's 45 cycles, so the
write queue and the 16 spare input cycles absorb those waits. With one macro a bank, as the
withdrawn 1024-word shape allowed, every slot would put 16 reads and up to 28 writes on the
busier macro at either delay. The split by event[0] keeps the read set and the write set apart
at the default delay of 1.

The sustained run confirms the count on the RTL and on the partition's final netlist (run
sustained_1). At both delays a partition takes 28.0 writes and 16.0 window reads a slot, drops
no seed, and holds the 45-cycle slot with no slot started late. Offered back to back, it
finishes an event every 29.0 cycles at ``CLOSE_DELAY`` 1, where the input limits it, and every
36.4 cycles (39 at most) at 2. With every write of an event in one bank, a macro holds only
8 words of the event, and write combining brought its writes down to about 14 in the slot that
wrote its set, with a back-to-back slot of 30 cycles. The seed queue peaks at 17 entries at
``CLOSE_DELAY`` 1 and 33 at 2, against 64. On the RTL, no read and write meet on a macro at
``CLOSE_DELAY`` 1, and at 2 they meet in about 30 macro cycles a slot, with the write waiting in
every one. Both runs use the kit's behavioural SRAM model, so they give cycle counts and say
nothing of the macro's timing.

Sizes
-----

The first synthesis at full size (Yosys with the slow-corner Liberty, ``make`` targets
``partition-synth`` and ``top-synth``, run synthesis_1 in the run records) gave these counts.
Cells are counted without the buffers that ABC adds, which the floorplan removes again.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - cells
     - flip-flops
     - clock gates
     - standard-cell area
   * - ``ncr_partition``
     - 16,000
     - 15,323
     - 2,551
     - 73
     - 242,200 um2
   * - ``ncr_top``, partitions aside
     - 42,000
     - 41,756
     - 9,498 before the timing registers
     - 354 before the timing registers
     - not yet measured

``SEED_QUEUE_DEPTH`` is set to 64, the top of its range. The partition then comes within 5% of
its planned size, and 64 entries are what ``CLOSE_DELAY`` 2 needs (see Capacity). The top was
first planned at 14,000 cells and came out at three times that. Most of it is storage that the
function needs: the sorter's lists and merge banks hold 3,328 bits, the link FIFOs and aligner
queues 2,652, the dead-cell mask 1,024 and the counters 320. The plan was corrected to the
synthesized size, 42,000 cells for the top, so the whole design comes to about 106,000 unique
synthesized cells (four partition copies of about 16,000 and the top). The specification's
ceiling on the top's placed cells is twice the plan, 84,000. We have not cut function or padded
logic to move either figure. The registers of the top-level pipeline raised the top to 41,756
cells (run ``top_place_4``).

The outline has a goal on the die area at the specification's partition utilization, taken as
bounding boxes: 1.78e6 um2 for the partition and 1.582e7 um2 for the top.

Floorplan
---------

The partition's floorplan is derived in the partition floorplan note and the L outline in the
top-level floorplan note. In short:

* The partition is 1574 by 1130 um with its four macros in one column at its right edge, as two
  facing pairs (one R0, one MX) around a 102 um channel that holds each bank's select logic and
  capture registers. All its pins lie on the top edge in R0.
* The die is an L of 5624.64 by 2812.32 um, with a spine of 250 um between the arms. Partitions 0 to 2 stand in the long arm in R0, partition 3
  in the short arm in MX, so every partition meets the spine with its pin edge. The channels
  between partitions are 38.4 um wide.
* Links 0 to 5 enter on the notch's vertical inner edge and links 6 to 11 on its horizontal
  inner edge. The stub port leaves on the bottom edge, and AXI4-Lite and the fast control
  enter on the left edge.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 8.6956 ns
     - every core register, the partitions and the stub queue macros
   * - ``link_clk``
     - 8.3167 ns
     - the write sides of the twelve link FIFOs, near the notch
   * - ``s_axi_aclk``
     - 17.3912 ns
     - the register file

``link_clk`` is asynchronous to the others. Its only crossings are the FIFO pointers, the FIFO
words read under a synchronized pointer, and the clear handshake, all through ``ncr_sync``.

``s_axi_aclk`` is ``clk`` divided by two in the chip, outside the block. Its rising edges
arrive at our port within 0.3 ns of every second ``clk`` edge. Paths between the two clocks are
timed as synchronous paths, with that 0.3 ns added to their setup and hold uncertainty. The chip
integration notes ask for the same bound.

SRAM clock branch
~~~~~~~~~~~~~~~~~

The macros need up to 1.38 ns of input hold at the slow corner (address pins at a slow input
slew, in the 512x64 Liberty at 1.08 V and 125 C), far more than a register's clock-to-output on a balanced tree. Every SRAM clock pin
is therefore driven from a branch that arrives about 0.8 ns before the register tree at slow
(about 0.35 ns at fast). This clears hold without delay cells and also lengthens the read stage.
The cost falls on cycle 0:

* cycle 0: 8.6956 - 0.2609 (uncertainty) - 0.8 (early SRAM clock) - 0.85 (address setup) leaves
  6.78 ns for seed choice, arbitration and the wire to the macro pins;
* cycle 1: 8.6956 - 0.2609 + 0.8 - 6.73 x 1.05 (clock to output with the 5% derate) leaves 2.17 ns
  for the bank-select multiplexer, the capture setup and the skew.

Port budgets
------------

Every budget counts from the mean clock arrival at the port registers. Every input is captured
by a register near its pin, except the ready inputs, and every output leaves a register.
``s_axi_bready`` and ``s_axi_rready`` reach only their own valid registers, through one gate.
``stub_ready`` forms the stub queue's transfer, which feeds in the same cycle:

* the prefetch count and ``head_valid``, which drives ``stub_valid``;
* the ``reserved`` count of prefetch entries taken or promised to reads in flight;
* the ``free_words`` count that the sorter reads;
* the enables and data selects of the four prefetch entries.

What the 4.0 ns input delay leaves of the cycle must hold the wire from the pin and this logic.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
     - reason
   * - ``link_data``, ``link_valid``
     - ``link_clk``
     - input delay 3.7 ns
     - requirement
   * - ``link_ready``
     - ``link_clk``
     - output delay 3.7 ns
     - the transmitter samples it with the same share of the cycle that our inputs keep
   * - ``evt_strobe``, ``evt_index``, ``rst_n``
     - ``clk``
     - input delay 4.3 ns
     - requirement
   * - ``stub_data``, ``stub_valid``
     - ``clk``
     - output delay 4.0 ns
     - requirement
   * - ``stub_ready``
     - ``clk``
     - input delay 4.0 ns
     - the receiver's ready comes from its register over the same distance as the data
   * - ``s_axi_*``
     - ``s_axi_aclk``
     - 8.7 ns in and out
     - requirement
   * - ``link_rst_n``, ``s_axi_aresetn``
     - their clocks
     - input delay 4.3 ns and 8.7 ns
     - synchronous resets, timed like the strobe and the AXI inputs
   * - ``scan_*``
     - every clock in ``shift``
     - 40% of the 40 ns shift period (16 ns)
     - tester timing
   * - ``scan_*``
     - ``func``
     - 40% of the period of the chain's clock, in and out: 3.48 ns on ``clk`` (chains 0, 1
       and 4 to 11), 3.33 ns on ``link_clk`` (chain 2) and 6.96 ns on ``s_axi_aclk`` (chain 3)
     - held static in functional use, and constrained so that no port is left unconstrained

Every input is driven by ``sg13g2_buf_4``, the chip's usual repeater. Every output drives 20 fF:
a register's D pin (about 3 fF) and up to 100 um of chip wiring at about 0.17 fF/um, rounded
up.

Power
-----

Standard cells take their supply from Metal1 rails. Metal5 carries horizontal straps and
TopMetal1 vertical straps at both levels, and TopMetal2 belongs to the chip. Inside a
partition the Metal5 straps cross the macros' Metal4 supply pins. The partition's TopMetal1
straps are its supply pins, on a pitch and offset that map onto themselves under every
orientation that the top uses, so the top's TopMetal1 straps continue them.

The static drop limit of 3% per rail is shared out as 1% inside a partition and 2% at the top,
because the drops of the two levels add. The top is fed where the chip's TopMetal2 straps cross
its TopMetal1 straps. We take the chip's TopMetal2 straps as horizontal, with each net repeating
every 200 um (VDD and VSS 100 um apart), so each of the top's TopMetal1 straps has a feed point
of its net every 200 um. The top's drop is computed from those points.

Test
----

Clock gates (``sg13g2_slgcp_1``) are inserted by synthesis on every register group of eight or
more bits with one enable, and the RTL holds none. Their test enable is joined to ``scan_en``
when the chains are stitched. Scan uses muxed scan flops. Each chain stays within one clock domain and no chain ends on a
synchronizer's first stage. Each partition has two chains of its own with its own scan ports.
In the ``shift`` mode every clock port runs at 25 MHz. ``scan_en`` and ``scan_mode`` are held
at 0 in ``func``.

Verification
------------

* The store protocol (close tokens, halo writes, write combining, written-word bits, window
  reads and index reuse) is model-checked in two Murphi models, described in the models note.
* ``model/ncr_model.py`` is the reference model. It generates the test cases in
  ``tests/cases``.
* ``tb/ncr_partition_tb.sv`` measures the sustained slot (``FIGURE slot_cycles``) and the
  lone-seed latency (``FIGURE stub_latency_cycles``).
* ``tb/ncr_top_tb.sv`` runs the sustained workload, reads the drop counters over AXI4-Lite and
  prints ``FIGURE dropped``. It also tests each reset alone in mid-traffic with an access in the
  first cycle after it ends.
* The sign-off command allows a testbench twelve runs, so a top run may join several tests with
  colons (``+test=reset_sweep:reset_edge``). Each test starts from the power-up reset with an
  empty schedule and its own checks, and the run passes only when every test in it passes. The
  workload stays a run of its own.

RTL freeze
----------

The RTL is frozen at commit a15433b. The first full pass through layout and sign-off asked for
the last changes before it: both 64-entry searches of the seed queue moved into
``ncr_first_one`` for setup at the partition, and the link FIFO's clear handshake got a known
state under the link reset for the four-state check at gate level. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and its commit message names
it.

Release 1.3 changes the top's RTL for three faults that its runs ``overload``, ``reset_edge``
and ``rated_late`` showed at the ports: a partition that lagged by more than eight events, a
core reset of one edge late in a merge, and words queued behind a busy partition at the rated
load (``runs/repairs_1.rst``). Release 1.4 changes the link FIFO and the aligner for the
faults that the runs ``close_at_head``, ``reset_chain`` and ``reset_first`` showed: a close
token that passed a waiting head withdrew the verdicts of words judged into open events
(``runs/repairs_2.rst``, ``runs/repairs_3.rst``). The partition's RTL is unchanged.
