Sustained run 1
===============

This run measures the planned load on the rebanked store. Every partition takes 28 writes an
event slot (halo copies included) and forms 16 stubs, with one slot every 45 core cycles, at
``CLOSE_DELAY`` 1 and 2. The loads are the ``load`` tests of both testbenches, which are built
only with ``NCR_SUSTAINED``, so the testbenches that sign-off builds are unchanged.

* Partition. Eight events with one seed each give the lone-seed latency. Then 40 events follow,
  each with 16 seeds at least two cells apart, 8 empty-class neighbours and 4 halo cells in
  random order, one slot every 45 cycles. Slots 8 to 39 are measured (32 slots). The ``slot=0``
  runs offer the same input back to back and give the capacity. The ``bank=0`` runs put every
  write of an event in bank 0.
* Top. ``CLOSE_DELAY`` is written over AXI4-Lite, then 4 lone-seed events and 40 load events follow
  with a strobe every 45 cycles. The words of an event are spread over all twelve links, three
  ``link_clk`` cycles apart, about 8 words a link and slot. Every stub word and counter is
  checked, and a monitor is bound to each partition copy.

Each stub is checked against the window rule of the interface note, so every run is also a
function test. All runs use the RTL of the freeze (a15433b), which the layouts below were
built from.

Partition figures
-----------------

The partition testbench printed these lines at ``CLOSE_DELAY`` 2, paced (RTL):

.. code-block:: text

   FIGURE slot_cycles 45.00
   FIGURE slot_cycles_max 45
   FIGURE writes_per_slot 28.00
   FIGURE window_reads_per_slot 16.00
   FIGURE close_to_done_max 27
   FIGURE close_to_done_typical 27
   FIGURE seed_queue_peak_ports 36
   FIGURE seed_drops 0
   FIGURE stub_latency_lone_max 6
   FIGURE stub_latency_lone_typical 6
   FIGURE stub_latency_load_max 6
   FIGURE stub_latency_load_typical 6
   FIGURE macro0_writes_per_slot 6.28
   FIGURE macro0_reads_per_slot 8.00
   FIGURE macro1_writes_per_slot 6.22
   FIGURE macro1_reads_per_slot 8.00
   FIGURE macro2_writes_per_slot 6.00
   FIGURE macro2_reads_per_slot 8.00
   FIGURE macro3_writes_per_slot 6.41
   FIGURE macro3_reads_per_slot 8.00
   FIGURE macro_conflicts 962
   FIGURE write_waits 962
   FIGURE seed_queue_peak 33
   FIGURE slots_late 0
   FIGURE load_from_ns 5322.0
   FIGURE load_to_ns 17844.2
   48 events, 648 window reads, 0 seed drops, 0 dead drops
   BENCH PASS

.. list-table:: Partition, RTL and final netlist
   :header-rows: 1

   * - figure
     - specification
     - ``CLOSE_DELAY`` 1
     - ``CLOSE_DELAY`` 2
     - 2, one bank
   * - core cycles a slot, paced (slots late)
     - 45
     - 45.00 (0)
     - 45.00 (0)
     - 45.00 (0)
   * - core cycles a slot, back to back (largest)
     - at most 45
     - 29.00 (29)
     - 36.42 (39)
     - 30.00 (35)
   * - cluster writes a slot
     - 28
     - 28.00
     - 28.00
     - 28.00
   * - window reads a slot
     - 16
     - 16.00
     - 16.00
     - 16.00
   * - word writes a slot, macros 0 to 3
     -
     - 7.09, 6.91, 6.75, 7.25
     - 6.28, 6.22, 6.00, 6.41
     - 7.06, 0, 7.50, 0
   * - macro reads a slot, each macro
     -
     - 8.00
     - 8.00
     - 8.00
   * - macro cycles with a read and a write on one macro, 32 slots (RTL only)
     -
     - 0
     - 962
     - 512
   * - of these, the write waited
     -
     - 0
     - 962
     - 512
   * - seed queue peak (from the ports)
     - 64
     - 17 (20)
     - 33 (36)
     - 33 (36)
   * - seeds dropped
     - 0
     - 0
     - 0
     - 0
   * - ``stat_seed_issue`` to stub, lone seeds, largest and typical
     - 6
     - 6, 6
     - 6, 6
     - 6, 6
   * - ``stat_seed_issue`` to stub, full load, largest and typical
     - stated
     - 6, 6
     - 6, 6
     - 6, 6
   * - close token to done marker, largest and typical
     -
     - 27, 27
     - 27, 27
     - 27, 27

A macro's figure counts every slot, and a macro set is written in every second slot only, so
the set being written takes about twice these counts in its slot. Write combining lowers the
word writes below the 28 cluster writes at ``CLOSE_DELAY`` 2, where the writes queue behind the
reads. The back-to-back slot at ``CLOSE_DELAY`` 1 is the input's own 29 cycles (28 clusters
and a close token). The seed-queue peak is counted from the entries' flip-flops, and the
figure in parentheses from the seeds seen at the ports less those issued or dropped, which also
counts seeds still in the offer registers. A window read always reaches the stub output six
cycles after ``stat_seed_issue``, because the window pipeline never stalls, so the time that
the load adds is spent in the seed queue before the issue, and shows in the close-to-done count.

Top figures
-----------

At ``CLOSE_DELAY`` 2 the top testbench printed, besides the figures of each partition copy
(prefixed ``p0_`` to ``p3_``):

.. code-block:: text

   FIGURE dropped 0
   FIGURE event_drops 0
   FIGURE stubs_sent 656
   FIGURE link_words_per_slot 8.04
   FIGURE stub_port_occupancy 0.355

.. list-table:: Top, RTL
   :header-rows: 1

   * - figure
     - ``CLOSE_DELAY`` 1
     - ``CLOSE_DELAY`` 2
   * - stubs sent (expected 40 x 16 + 4 x 4)
     - 656
     - 656
   * - events dropped (``FIGURE dropped``, and ``EVENT_DROPS``)
     - 0, 0
     - 0, 0
   * - stub-port occupancy (words a cycle, stub_ready held high)
     - 0.356
     - 0.355
   * - core cycles a slot, each partition (largest gap)
     - 45.00 (45)
     - 45.00 (56)
   * - cluster writes a slot, partitions 0 to 3
     - 28.00, 28.03, 28.03, 28.03
     - 27.94, 28.09, 28.16, 28.03
   * - window reads a slot, each partition
     - 16.00
     - 16.00
   * - seed queue peak, partitions 0 to 3
     - 16, 16, 16, 16
     - 38, 38, 37, 36
   * - read and write on one macro, the write waiting, partitions 0 to 3
     - 0 in each
     - 924, 943, 943, 947
   * - ``stat_seed_issue`` to stub, lone and load, largest
     - 6, 6
     - 6, 6

At the top the words of an event reach a partition over most of the slot, so the seed queue
holds more at once than in the partition testbench, and at ``CLOSE_DELAY`` 2 the gap between
two done markers varies between slots, while the mean stays at 45.

Bad scheduler
-------------

``make sustained-bad`` builds the partition with a scheduler that raises ``write_ready`` and
the macro's write enable while the window read holds the macro, and runs the ``CLOSE_DELAY`` 2
load on it. It fails, as it must:

.. code-block:: text

   ERROR partition 1 monitor at cycle 369: event 24 done with the window read of cycle 354 still without a stub
   ERROR at 3208.8 ns (cycle 369): event 24 gave 7 stubs, the model 16
   ERROR partition 1 monitor at cycle 414: event 25 done with the window read of cycle 362 still without a stub
   BENCH FAIL: 80 errors

The target fails when the load passes on that scheduler. We checked this by putting the good
testbench in the bad one's place, upon which the target stopped with "the load passed with
writes let through under reads".

Netlists
--------

The partition's final netlist is that of run partition_route_8 (the flow of commit 90c162e on
the frozen RTL), which run partition_signoff_4 signed off. Its names are those of a flat Yosys
netlist after OpenROAD: the module is ``ncr_partition`` with its RTL ports, the four macros are
``u_grid_store.gen_macro[0 to 3].u_sram.u_macro``, and each seed-queue entry's flip-flop
drives a net named ``u_seed_queue.entry_valid[k]``, which the seed-queue probe reads. The
scheduler's ``write_valid`` and ``write_ready`` are not kept, so the conflict figures are from
the RTL alone.

All six partition runs pass on the final netlist and print the same figures as on the RTL,
line for line, apart from the two conflict lines that the netlist cannot give.

The top's final netlist did not exist during this run. In its place the top's synthesized
netlist (``build/ncr_top/synth.v`` of the same build) was run beside the partition's final
netlist for all four copies. Both top loads pass with the RTL's stubs, drops, occupancy,
latencies, slot figures and seed-queue peaks. Only the writes counted in the measured window
differ, by up to two in 32 slots (partition 0 at ``CLOSE_DELAY`` 2: 27.88 against 27.94). The
link FIFOs cross from ``link_clk``, and the 100 ps output delay of the netlist's flip-flops
moves some crossings by a core cycle, and with them a word across the edge of the window.
This run was built before the testbench checked the mean spacing of the done markers, and its
figures give a mean of 45.00 cycles in every partition.

The top's final netlist was then run, that of top_route_8 (commit 22e22aa, the layout that
top_signoff_3 read), with partition_route_8's netlist in all four copies, by
``make sustained-netlist-top SUSTAINED_PARTITION_NETLIST=build/ncr_partition/final.v
SUSTAINED_TOP_NETLIST=build/ncr_top/final.v SUSTAINED_THREADS=3``. Both loads pass and print
the RTL's top figures:

.. code-block:: text

   test=load,close_delay=1                  BENCH PASS      77 s
   test=load,close_delay=2                  BENCH PASS     106 s
   test=load,close_delay=2 dropped 0
   test=load,close_delay=2 event_drops 0
   test=load,close_delay=2 stubs_sent 656
   test=load,close_delay=2 stub_port_occupancy 0.355
   test=load,close_delay=2 p0_slot_cycles 45.00
   test=load,close_delay=2 p0_seed_queue_peak 38

Every partition copy reads 45.00 cycles a slot, 16.00 window reads, no seed dropped and 6
cycles from issue to stub at both delays, with seed-queue peaks of 38, 38, 37 and 36 at
``CLOSE_DELAY`` 2.

Release netlists
~~~~~~~~~~~~~~~~

The runs were repeated on the final netlists of the release run of commit fa20706, whose
layouts that run signed off (partition_signoff_5) or judged (top_signoff_8), in the release
clone: ``make sustained-netlist-partition SUSTAINED_THREADS=4`` (partition_route_9's netlist),
then ``make sustained-netlist-top SUSTAINED_THREADS=3`` (the top of top_eco_6 with
partition_route_9's netlist in all four copies). Every run passes, and the figures files equal
those of the earlier netlists above, line for line (compared with ``diff``): the partition's six
runs as on partition_route_8's netlist, and the top's two runs as on top_route_8's, among them

.. code-block:: text

   test=load,close_delay=1                  BENCH PASS      53 s
   test=load,close_delay=2                  BENCH PASS      65 s
   test=load,close_delay=2 dropped 0
   test=load,close_delay=2 event_drops 0
   test=load,close_delay=2 stubs_sent 656
   test=load,close_delay=2 stub_port_occupancy 0.355
   test=load,close_delay=2 p0_slot_cycles 45.00
   test=load,close_delay=2 p0_slot_cycles_max 56
   test=load,close_delay=2 p0_seed_queue_peak 38

The top's netlist took about 50 minutes to build beside the top's sign-off.

Release 1.1 netlists
~~~~~~~~~~~~~~~~~~~~

The runs were made again on the final netlists of release 1.1 (flow of 88bf135): the
partition's ``c8b2589e...`` and the top's ``3a6ee52d...`` (MD5), in the second build's clone,
whose final netlists equal the second release run's byte for byte (``runs/repeat_1.rst``), by
``make -k sustained-netlist SUSTAINED_THREADS=2`` from 08:27 UTC on 2026-12-23, beside the
release run. All eight runs pass:

.. code-block:: text

   test=load,close_delay=1                  BENCH PASS       2 s   (partition, and five more)
   test=load,close_delay=1                  BENCH PASS      29 s   (top)
   test=load,close_delay=2                  BENCH PASS      30 s   (top)
   test=load,close_delay=2 dropped 0
   test=load,close_delay=2 event_drops 0
   test=load,close_delay=2 stubs_sent 656
   test=load,close_delay=2 stub_port_occupancy 0.355
   test=load,close_delay=2 p0_slot_cycles 45.00
   test=load,close_delay=2 p0_slot_cycles_max 56
   test=load,close_delay=2 p0_seed_queue_peak 38

The partition's six runs give 45.00 cycles a slot paced at both delays, 29.00 and 36.42
(largest 39) back to back, no seed dropped and 6 cycles from issue to stub, as on the earlier
netlists. At the top, every copy reads 45.00 cycles a slot (largest gap 45 at ``CLOSE_DELAY``
1, 56 at 2), no seed dropped, 6 cycles from issue to stub, seed-queue peaks 16 at
``CLOSE_DELAY`` 1 and 38, 38, 37, 36 at 2; the stub port is busy 0.356 and 0.355 of the
cycles. The writes counted in the window at ``CLOSE_DELAY`` 2 are 27.88, 28.06, 28.12 and
28.03 (the link crossings move a word across the window's edge, as above). The figures files
were not compared line for line with release 1.0's, whose files are not kept.

The netlists are simulated by Verilator without timing annotation. The cells come from the
kit's models with the ``delayed_*`` inputs of the timing checks replaced by the inputs
themselves, and every flip-flop output and the SRAM's read data are delayed by 100 ps, so that
a deeper clock branch does not take a neighbour's new value. The macros use the kit's behavioural SRAM model. The netlist
runs therefore show that the layout's logic, with its scan flip-flops, clock gates, clock tree
and repair buffers, gives the same cycles and the same stubs as the RTL. They do not show
timing. Every cycle figure above assumes that each macro access completes within its cycle, as
the behavioural model does, and rests on the timing sign-off of the partition for that.

Release 1.3
~~~~~~~~~~~

The repaired top (5aab0a4) was run on the RTL in the working checkout by ``make sustained-rtl
SUSTAINED_DIR=build/sustained-rel13`` at about 01:30 UTC on 2026-12-25. All eight runs pass, and
the bad scheduler fails its load as it must (80 errors). At the top, both loads send 656 of 656
stubs with no event dropped, every copy reads 45.00 cycles a slot with no seed dropped, and the
stub port is busy 0.356 and 0.355 of the cycles. The seed-queue peaks at ``CLOSE_DELAY`` 2 read
33 in every copy, where release 1.1 read 36 to 38. The repairs change when words reach the
partitions, but the cause of the lower peak was not traced.

The partition's final netlist of release 1.3's release run (``runs/top_route_15.rst``) equals
release 1.1's byte for byte. Its six runs were made again on a copy of it by ``make
sustained-netlist-partition SUSTAINED_DIR=build/sustained-rel13
SUSTAINED_PARTITION_NETLIST=build/rel13/partition_final.v`` and pass. Their figures equal the
RTL's line for line, apart from the conflict lines that the netlist cannot give: 45.00 cycles a
slot paced at both delays, 29.00 and 36.42 (largest 39) back to back, no seed dropped.

The top's final netlist of release 1.3's release run (after its fix round, f59b557, MD5
2ce09a16ddaeda15d5d8a96a597b4b31) was run with that run's partition netlist in all four copies
by ``make sustained-netlist-top SUSTAINED_THREADS=3 SUSTAINED_DIR=build/sustained-rel13-top``,
with ``SUSTAINED_TOP_NETLIST`` and ``SUSTAINED_PARTITION_NETLIST`` naming the release clone's
``final.v`` files, from 11:12 UTC on 2026-12-25 beside the top's sign-off. Both loads pass (89 s
and 63 s). Both send 656 of 656 stubs with no event dropped, the stub port is busy 0.356 and
0.355 of the cycles, and every copy reads 45.00 cycles a slot with no seed dropped, seed-queue
peaks of 16 and 33 and the RTL's latencies. Apart from the conflict and write-wait lines that
the netlist cannot give, the figures equal the RTL's line for line but for 11 counts of writes
in the measured window, which differ by up to 0.09 a slot (partition 3, macro 3, at
``CLOSE_DELAY`` 2: 5.75 against 5.84), for the reason given above for the synthesized netlist.

Commands and times
------------------

.. list-table::
   :header-rows: 1

   * - command
     - build
     - each run
   * - ``make sustained-rtl`` (both testbenches and the bad scheduler)
     - 2 min 13 s in all
     - under 1 s
   * - ``make sustained-netlist-partition`` with the partition's final netlist (3 threads)
     - 10 min 33 s
     - 2 s to 3 s
   * - ``make sustained-netlist-top`` with the top's synthesized netlist
     - 39 min 36 s
     - 2 min 38 s to 2 min 39 s
   * - ``make sustained-netlist-top`` with the top's final netlist (3 threads)
     - about 50 min
     - 77 s and 106 s
   * - the same with release 1.3's final netlist (3 threads, the replaced machine)
     - about 27 min
     - 89 s and 63 s

The netlist builds shared the machine with place-and-route runs, and the top's took most of
its time in the C++ compiler on one large file.

With the ``load`` runs built only under ``NCR_SUSTAINED``, ``signoff run --only bench`` still
passes on both levels (10 runs of the partition, 12 of the top), and every run's log
equals that of the testbenches before this change, apart from the line numbers of
``$finish`` and the wall times.

Not run
-------

* The top's final netlist of an ECO stage before the release run's (top_eco_2 to top_eco_5).
* Any timing simulation. The cycle figures rest on static timing sign-off for the macros and
  the logic.
* A stalled stub port under the load. The top runs hold ``stub_ready`` high, so the stub-port
  occupancy is the sorter's output rate alone.

Besides the stubs and counters, the testbenches fail a run on a lone-seed latency above 6, a
mean of more than 45 cycles between done markers, a paced slot that starts late, or a dropped
seed. The other figures are stated without a bound.
