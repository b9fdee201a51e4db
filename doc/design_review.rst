Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it: ordinary operation at the stated load, limits, errors and mode
changes, and the budgets for timing, area, pins, power and capacity. Rows DR1 to DR12 are the
findings of that review (Design review of the architecture plan, its table of findings). A
second reading of the plan added five more cases (R2-1 to R2-5). Rows DR13 to DR17 come from the
review of the smaller outline (Design review of the architecture plan, section Review of the
smaller-outline derivative), and their results are those of the work on release 1.2, which is
deferred. The scripts and make targets that those five rows name are at commit 0efc9e8 and not
in the current flow, which builds release 1.1's outline. Findings of our own, made
while writing the specification, the models and the RTL and while laying out both levels, are
listed after them. Tool faults that a flow script works round are kept in their run records
only. Every row names the test or run that covers it. A test named *bench:run* is a run of
``tb/ncr_partition_tb.sv`` (partition) or ``tb/ncr_top_tb.sv`` (top).

The last column gives each row's result on release 1.1, from its second release run. That run is
a clean clone of commit 88bf135 with an empty build folder, in which ``make signoff`` (resumed
once from the top's detailed routing) passed at both levels with every project step. Release 1.1
keeps the RTL frozen at commit a15433b and changes only the flow, so both layouts are new. The
partition layout is that of partition_route_11, and the top layout is that of the ECO stage of
88bf135 (top_eco_9). These stage records come from other clean builds, whose databases the
second release run repeats byte for byte (repeat_1). The results come from the run's whole
sign-off runs, partition_signoff_7 and top_signoff_12, from its project steps, from the release
bars on its layouts (partition_release_3, top_release_1), from the sustained runs on its final
netlists (sustained_1), and from CI on commit 87716f4. A row whose result comes from an older
run says so. The results on release 1.0 (commit e506ca6) are kept in the history of this file.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 20 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result on the current design
   * - DR1
     - The store is never cleared, so after power-up, a core reset or a scan shift the first
       window of an event reads old contents, and reused indices bring back old hits.
     - serious
     - Sixteen written-word bits for each event in flight. The first write to a word writes it
       whole, and an unwritten word reads as empty.
     - Partition bench runs ``indices`` (every index, first use, reuse and reuse after a core reset) and ``merge``; top test ``core_reset``; benches also pass from all-ones and random memory contents.
     - Pass: both benches, and gate simulation from all-ones and random starts
       (partition_signoff_7, top_signoff_12). The benches also pass in CI on 87716f4.
   * - DR2
     - ``CLOSE_DELAY`` read live lets a write or an AXI reset skip or repeat closes, and a
       skipped event stalls the sorter.
     - serious
     - Event control keeps the oldest open event and closes, oldest first and once each, every
       event at least ``CLOSE_DELAY`` behind the one opened.
     - Top runs ``close_delay`` and ``axi_reset``; the message model changes ``CLOSE_DELAY`` between strobes.
     - Pass (top_signoff_12). The message model finds no error in its own, older run (models note,
       section Runs).
   * - DR3
     - One write a cycle with scrubs needs 44 of 45 cycles, and at ``CLOSE_DELAY`` 2 reads block
       writes on the same macros, so the slot overflows.
     - serious
     - A write to every macro that the read leaves free, the default ``CLOSE_DELAY`` of 1, and
       no scrubs.
     - Partition run ``sustained`` (``FIGURE slot_cycles`` 29, at most 45) and ``merge`` (reads against writes on one macro set).
     - Pass: 29 cycles a slot (partition_signoff_7). On the final netlists of release 1.1 the
       planned load takes 45.00 cycles a slot paced, and 29.00 and 36.42 (largest 39) back to back
       at ``CLOSE_DELAY`` 1 and 2 (sustained_1).
   * - DR4
     - A stalled stub port stops the sorter, then the partitions, and the seed queue overflows.
     - serious
     - The sorter never stalls the partitions. An event that does not fit in the stub queue is
       dropped whole and counted.
     - Top run ``stall`` (``stub_ready`` low for more than 64 events, counted ``EVENT_DROPS``, later events exact).
     - Pass (top_signoff_12).
   * - DR5
     - A core reset restarts a strobe count while the links go on, so every later word is
       dropped.
     - serious
     - ``evt_index`` names the event that each strobe opens.
     - Top test ``core_reset`` (events after the reset come out with their own indices).
     - Pass (top_signoff_12).
   * - DR6
     - Two links write one boundary cell in one event, and the owner and the halo copy keep
       different classes.
     - serious
     - A boundary word is granted to both outputs in one cycle, so both copies see one order.
       Which class is kept is free.
     - Top run ``seams`` (two links on one boundary cell; owner and halo agree); message model, seam cell property.
     - Pass (top_signoff_12). The message model finds no error in its own, older run.
   * - DR7
     - A cell written twice queues two seeds and gives two identical stubs, and a class lowered
       below the seed threshold still gives a stub.
     - serious
     - A seed equal to a queued one is not queued again, and cycle 3 checks the centre against
       the threshold again.
     - Partition run ``collide`` (raising, lowering, three writes of one seed) and ``merge`` (duplicates far apart).
     - Pass (partition_signoff_7).
   * - DR8
     - The first partition size counted 71% utilization with the macros, not 52%, and three
       partitions did not fit the arm.
     - serious
     - Utilization counts cells and macros. The outline is set from the first synthesis.
     - Floorplan check in CI (utilization counted with macros, 51.9% at the floorplan, runs/partition_place_2).
     - Pass: 51.99% at the floorplan of partition_route_11, and the floorplan check passes in CI on
       87716f4 and in the second release run.
   * - DR9
     - An extractor between the two banks' channels needs the pairs side by side, wider than
       the partition.
     - serious
     - Stacked pairs, with the extractor at the channels' ends and cycle 2 carrying the words to
       it.
     - Placed slow-corner timing of the SRAM read and capture paths (partition_place_2: read stage slack 1.025 ns).
     - Pass: setup +0.022 ns at slow with sign-off parasitics (partition_signoff_7). The margin is
       thin (F32), and the worst path ends at an SRAM data input (``u_write_queue.entry_event[14]``
       to ``gen_macro[3]`` ``A_DIN[43]``).
   * - DR10
     - SRAM input hold of up to 1.38 ns at slow fails on a plain register tree.
     - serious
     - An SRAM clock branch about 0.8 ns early at slow, charged to cycle 0.
     - Clock tree run partition_cts_1 (SRAM clock lead 0.822 ns at slow, 0.430 ns at fast);
       sign-off hold at every corner of both levels.
     - Pass at both levels: hold +0.063 ns at fast, the worst corner, in the partition
       (partition_signoff_7) and +0.065 ns at fast at the top (top_signoff_12), every endpoint at
       every corner, SRAM and partition pins included. The release 1.1 partition's SRAM clock lead
       is 0.793 ns at slow and 0.375 ns at fast (partition_route_11).
   * - DR11
     - Seeds at eta 0 and 31 read a wrapped row, and phi 31 would be copied into partition 0's
       halo.
     - minor
     - Rows outside the sector read as empty. Phi 0 and phi 31 get no halo copy.
     - Partition runs ``edges0`` and ``edges3``; top run ``seams`` (sector edges eta 0 and 31, phi 0 and 31).
     - Pass (partition_signoff_7, top_signoff_12).
   * - DR12
     - At 16 seeds an event a 32-entry seed queue overflows at ``CLOSE_DELAY`` 2.
     - minor
     - The queue holds ``CLOSE_DELAY`` + 1 events of seeds: 64 entries, with ``CLOSE_DELAY``
       limited to 1 and 2.
     - Partition run ``overflow`` (counted drops, and three events of 18 seeds open at once with none dropped).
     - Pass (partition_signoff_7).
   * - R2-1
     - A link reset alone leaves the read pointer where it was, so the core side reads stale
       words. A core reset lowers ``link_ready`` only after the synchronizer, so words are taken
       while the core side is in reset.
     - serious
     - A link reset clears both pointers in a four-phase handshake across the crossing, with
       ``link_ready`` low until it ends. A core reset leaves the FIFOs alone, and their words are
       judged after it.
     - Top runs ``link_reset`` (no late word after the clear, a word offered in the first cycle
       after the reset) and ``core_reset`` (FIFO words kept and judged after the reset).
     - Pass (top_signoff_12).
   * - R2-2
     - The AXI crossings assume no skew between ``clk`` and ``s_axi_aclk`` at the ports, so a
       0.3 ns skew from the chip's divider breaks hold on paths with no margin.
     - serious
     - The interface allows at most 0.3 ns between the two clock ports, and the SDC adds it to
       the setup and hold uncertainty of every path between them.
     - Top SDC, read by the early sign-off in CI (``ci-top-early``); sign-off hold at every corner.
     - Pass: the SDC passes the sdc check, and setup and hold pass at every corner
       (top_signoff_12).
   * - R2-3
     - A word of the next event that leaves its FIFO one cycle before the strobe is dropped as
       early, so whether a cluster survives depends on clock phase.
     - serious
     - The aligner holds a word of the next event until its strobe and lets close tokens pass.
       Only words two or more events ahead are dropped.
     - Top run ``seams`` (a word of the next event offered seven link cycles before its strobe
       is stored).
     - Pass (top_signoff_12).
   * - R2-4
     - At ``CLOSE_DELAY`` 3, three open events of 18 seeds need 54 entries, and a 48-entry queue
       drops true maxima.
     - serious
     - 64 entries, and ``CLOSE_DELAY`` limited to 1 and 2 (a write of 3 stores 2).
     - Partition run ``overflow`` (three events of 18 seeds open at once, none dropped); top
       runs ``registers`` and ``close_delay``.
     - Pass (partition_signoff_7, top_signoff_12).
   * - R2-5
     - ``link_ready`` and ``stub_ready`` have no budget, so the block may take almost the whole
       cycle that the transmitter or receiver also needs.
     - serious
     - ``link_ready`` has a 3.7 ns output budget and ``stub_ready`` a 4.0 ns input budget, in the
       specification, the SDC and the top's sign-off configuration. The locked limits do not
       carry them, and the integration notes ask the chip team to confirm both.
     - Top SDC and the sign-off ``sdc`` check (early sign-off in CI).
     - The budgets are in place and pass the sdc check (top_signoff_12). Confirmation by chip
       integration is open.
   * - F1
     - An index jump may name an index whose event is still in flight, or share a written-word
       slot with one (message and pipeline models; a jump from 10 to 18).
     - serious
     - Event control refuses a strobe naming one of the last eight accepted indices, and the
       partition gives written-word slots in arrival order.
     - Top run ``registers`` (fails without the rule); partition runs ``indices`` and
       ``merge``.
     - Pass (top_signoff_12, partition_signoff_7).
   * - F2
     - Clusters of two events reach a partition interleaved, so a seed queue that searches
       only its head declares an event done with seeds unread.
     - serious
     - The seed queue picks any seed of the oldest closed event.
     - Partition runs ``merge`` and ``overflow`` (events open together); pipeline model.
     - Pass (partition_signoff_7). The pipeline model finds no error in its own, older run.
   * - F3
     - Strobes closer than the 45-cycle slot let more than eight events into flight.
     - minor
     - Such a strobe is ignored and counted in ``STROBES_IGNORED``.
     - Top run ``registers``.
     - Pass (top_signoff_12).
   * - F4
     - A partition that ends a third event while the sorter still holds two of its events has
       nowhere to put the stubs.
     - minor
     - The event is dropped whole and counted in ``EVENT_DROPS``.
     - Top test ``sorter_limit`` (partition 2 reads 64 seeds of event 70 while partition 0 ends
       events 70, 71 and 90, so 90 is dropped whole and counted, and the events around it are
       exact).
     - Pass (top_signoff_12).
   * - F5
     - The first top placement missed the clock by 6.03 ns: a link FIFO's head crossed the die
       and the crossbar's arbitration in one cycle, and one link reset register fed all twelve
       FIFOs.
     - serious
     - Register slices between the aligners and the crossbar, registered urgency flags and
       close space, a local copy of the open range in each aligner, and a link reset register
       in each FIFO. The path from a link to its partition grows by two cycles, well inside the
       12 link cycles that the interface allows before a closing strobe.
     - Top placement run top_place_4 (WNS -0.101 ns); top bench runs ``workload``, ``seams``
       and ``link_reset``.
     - Pass: setup +0.065 ns at slow on the routed top (top_signoff_12).
   * - F6
     - A one-cycle core reset 18 to 20 cycles after a closing strobe let one stub of the closed
       event into the first event after the reset, because the sorter takes its reset a cycle
       late and kept the stub sampled at the reset edge.
     - serious
     - The sorter's list ignores a stub until its own reset has ended, and the sorter's outputs
       to the stub queue and the counters are cleared by the incoming reset too, since a
       one-edge reset later in the merge still let a word of the closed event out.
     - Top tests ``reset_sweep`` (one-cycle and longer core resets up to 23 cycles after a
       closing strobe) and ``reset_edge`` (one-edge and longer resets 1 to 70 cycles after it,
       past the closed event's merge), in one run; each failed before its fix.
     - Pass (top_signoff_12).
   * - F7
     - The Interface specification (section Sorting and the stub port) says that with strobes
       45 cycles apart no partition ends a third event while the sorter holds two of its
       events. An index jump closes two events at one strobe, and when one partition reads 64
       seeds of the older one, another partition ends the next event 45 cycles later while both
       are still held, so that event is dropped.
     - minor
     - None in the RTL, since the drop is the specified outcome. The interface now limits the
       remark to strobes that each close one event, and describes the drop after a jump.
     - Top test ``sorter_limit``, whose strobes from event 71 on are 45 cycles apart.
     - Pass (top_signoff_12).
   * - F8
     - The write queue looked up ``cfg_dead_mask`` (320 to 1 by the cluster's cell) and merged the
       result in the cycle that the input arrived, 1.179 ns over the clock at the first partition
       placement, since the top keeps 3.778 ns of the cycle for these inputs.
     - serious
     - The write queue registers the mask row of the incoming eta with its input stage, so the
       lookup starts from registers.
     - partition_place_2 (placed slack +0.082 ns); sign-off setup of the partition.
     - Pass: setup +0.022 ns at slow (partition_signoff_7).
   * - F9
     - The configuration may change 0.3 ns before a ``clk`` edge, so mask paths need hold delay at
       fast, and hold repair put that delay on the row select shared with ``in_eta``, whose setup
       then failed (-0.672 ns, partition_route_2). Sign-off later read the same path at -0.543 ns
       with 13 slew pins, and a weak-driver path at -0.102 ns with one antenna net, where the flow
       read them as met.
     - serious
     - A ``sg13g2_dlygate4sd3_1`` beside each mask pin, the eta nets held during hold repair, hold
       repaired before setup, global-route repair first on 1.5 times the slow corner's wire
       capacitance and since fa20706 on the wire RC fitted to sign-off's extraction (F32), with
       diodes at half the antenna limit.
     - partition_route_3, 5, 6 and 7; sign-off of the partition.
     - Pass: setup +0.022 ns, hold +0.063 ns, no slew or antenna miss (partition_signoff_7).
   * - F10
     - The seed queue's two searches over 64 entries synthesized as chains of about 30 cells, and
       the seed issue loop missed setup by 0.339 ns at sign-off (partition_signoff_1).
     - serious
     - Both searches run through ``ncr_first_one``, a tree of 4-entry groups.
     - partition_route_5 (both searches gone from the failing paths); partition run ``overflow``;
       sign-off of the partition.
     - Pass: setup +0.022 ns at slow, and a lone seed still gives its stub 6 cycles after issue
       (partition_signoff_7).
   * - F11
     - The top synthesized to about 42,000 cells, three times the first estimate, because the
       sorter's lists, the FIFOs, the dead-cell mask and the counters store more than the estimate
       allowed for.
     - minor
     - None in the design, since the function needs the storage. The plan takes 42,000 cells, and
       the top's cell ceiling in its limits is twice that.
     - synthesis_1; sign-off ``size``.
     - 41,756 cells at the first synthesis (synthesis_1). The release 1.1 top counts 45,101 cells
       with buffers and ties, and ``size`` passes (top_signoff_12).
   * - F12
     - With a 150 um spine the top's global route overflowed by 213,783, on the spine's horizontal
       layers and in margin rows that only a path across a partition reaches (top_route_1). The
       register strip at the spine's left end then held a third of the rest (top_route_2).
     - serious
     - A 250 um spine, which makes the die 5624.64 by 2812.32 um, no margin rows beside the
       partitions, and no fence for the register file and counters.
     - top_route_3 to top_route_8; the top's floorplan check.
     - Pass: no violation after detailed routing (top_route_12), and sign-off's routing check is
       clean (top_signoff_12). The global route leaves an overflow of 89 (Metal3 22, Metal5 67),
       where release 1.0 left 12.
   * - F13
     - The fence mapping spread each counter's 18-gate carry over the register strip, which missed
       setup by up to 3.5 ns after the tree (top_place_5, top_cts_1, top_cts_2).
     - serious
     - The register fence is gone, so the placer keeps each counter together.
     - top_place_7 (placed slack +0.068 ns, no counter among the ten worst paths).
     - Pass: setup passes at every corner (top_signoff_12).
   * - F14
     - The link FIFO's clear handshake had no reset, so four-state simulation of the netlist kept
       ``link_ready`` unknown after every reset (xcheck_netlist_1). Silicon settles while
       ``link_rst_n`` is low.
     - minor
     - The link reset holds the clear request, which gives the handshake a known state (the RTL
       freeze commit, a15433b).
     - ``make xcheck-netlist``, with a bad copy that must fail; four-state check of the RTL in CI.
     - Pass on the final netlists of release 1.1 (the second release run's xcheck-netlist step),
       and on the RTL in CI on 87716f4.
   * - F15
     - The crossbar's clock gates sit one level above their registers, so each gate enable has 1.15
       ns less than its registers' paths, and setup ended on those enables (top_cts_4).
     - serious
     - Delay cells ahead of each gate's clock pin until its enable has 1.0 ns, while its registers'
       paths keep 1.0 ns too. The stub queue's gated registers, which are the stub port's
       registers, were skewed as well, which the step must not do.
     - top_cts_5, top_cts_6; sign-off setup, hold and port-register skew.
     - Pass. Gates with port registers behind them stay, and setup, hold and the port registers'
       skew pass at every corner (top_signoff_12, slack 30 of 30, clocks 22 of 22). The link_clk
       skew keeps only 9 ps of margin (F26).
   * - F16
     - The top's tree was balanced on the platform's clock wire estimate, and extraction put the
       partitions' and stub queue macros' branches 0.5 to 0.65 ns late, which failed hold at the
       partition inputs and the SRAM pins (top_route_5, top_signoff_1).
     - serious
     - The tree is built and balanced with Metal4's resistance and capacitance for clock wires.
     - top_cts_6; sign-off hold of the top.
     - Pass: hold passes at every corner, partition and SRAM pins included (top_signoff_12).
   * - F17
     - Extraction puts the ``s_axi_aclk`` registers 0.62 ns (slow) and 0.41 ns (fast) ahead of the
       ``clk`` ones, where the tree had matched them within 0.03 ns on estimates, because the
       ``s_axi_aclk`` tree's delay cells sit on long wires (top_route_7).
     - serious
     - None run yet.
     - Sign-off hold of the top.
     - Pass: hold passes at every corner (top_signoff_12). At slow, sign-off puts the mean clock
       arrival of the ``s_axi_aclk`` port registers 0.088 ns before that of the ``clk`` ones (4.901
       against 4.989 ns, top_signoff_11 on the same layout).
   * - F18
     - Some leaf nets of the ``s_axi_aclk`` and ``link_clk`` trees reach registers up to 1.4 mm
       from their driver (top_cts_6).
     - serious
     - The leaf spread gives each group of sinks wider or taller than 150 um a leaf buffer of its
       own (top_cts_7, and the partition since partition_route_8).
     - Sign-off clock slew and port-register skew.
     - Pass: clock slew 111.4 ps at typical, and every port register's skew within its bound at
       every corner (top_signoff_12, clocks 22 of 22). The late ``s_axi_aclk`` port registers are
       fed earlier (F26).
   * - F19
     - Global-route repair at nominal wire capacitance left weak drivers on long routed nets, and
       the routed top missed setup by 1.573 ns (top_route_5, top_signoff_1).
     - serious
     - Global-route repair on 1.25 times the slow corner's wire capacitance with a 0.3 ns margin.
     - top_route_7; sign-off setup, load and slew of the top; flat timing.
     - Pass: setup +0.065 ns, no pin over its slew, load or fanout limit (top_signoff_12), and flat
       timing passes (F20), after global-route repair on the fitted RC and the ECO stage.
   * - F20
     - Global-route parasitics put the top's register trees about 0.34 ns later than extraction
       while the partition branches barely move, so hold repair there misjudges paths across the
       partitions' edges (top_route_5, top_route_7).
     - serious
     - The flow's estimates use per-layer RC fitted to sign-off's extraction, and its own
       extraction uses the kit's via resistance and sign-off's capacitance scale
       (rc_correlation_1).
     - Sign-off hold of the top.
     - Pass: the flow's final extraction of the release 1.1 top reads sign-off's worst setup and
       hold to the picosecond (+0.065 ns at slow and +0.065 ns at fast, top_eco_9 and
       top_signoff_12), and hold passes at every corner. Flat timing passes in both modes at
       three corners (the second release run's flat-timing step). Of its six sessions only one
       ``shift`` session's worst line was recorded, setup 21.186 ns and hold 0.056 ns over all
       paths at a corner not recorded, and the ``func`` figures were not recorded.
   * - F21
     - The abstract that the flow writes for the top obstructs the whole bounding box on every
       layer, so a chip router could neither use TopMetal2, which belongs to the chip, nor the
       notch for the transceiver bank.
     - serious
     - The hand-off cuts the obstructions to the L, adds the outline as an OVERLAP shape and leaves
       TopMetal2 free, and stops if the final DEF draws on TopMetal2.
     - ``make handoff-top``, whose abstract step reads the abstract back in OpenROAD
       (``flow/handoff_readback.tcl``: no pin or obstruction on TopMetal2, the outline's
       OVERLAP rectangles); ``make top-check`` (no shape on TopMetal2 at placement).
     - Pass: ``make handoff``, whose abstract step reads each abstract back, wrote both levels'
       views from the second release run's layouts before top_release_1, and ``make top-check``
       passed in that run (top_signoff_12). The read-back's figures for the release 1.1 abstract
       were not recorded.
   * - F22
     - Sign-off took the top's first feed points as lying on no wire, since some sat on the
       partitions' straps, which are a hardened block's pins there (top_signoff_1).
     - minor
     - Feed points only on the top's own straps, where the chip's TopMetal2 straps cross them.
     - Sign-off ``ir`` of the top.
     - Pass: 0.2616% (VDD) and 0.1623% (VSS) against 2% (top_signoff_12).
   * - F23
     - Mutant 107 of the top (the link FIFO's clear acknowledge) only makes ``link_ready`` rise
       four cycles sooner after a link reset, which the interface bounds from above only.
     - minor
     - None, since no run written from the interface can tell. The mutant bars are met without it.
     - Mutants of the top (mutants_2).
     - 28 of 30 and 18 of 20 against 26 and 14 (top_signoff_12). The survivors are 7, 21, 106 and
       107.
   * - F24
     - The rebuilt partition hung one register on an upper tree net whose loads spread over
       500 um, which gave 372 ps of clock slew at typical against 150 ps (partition_signoff_3).
     - serious
     - The leaf spread of the top runs in the partition too, and diode rounds repeat while a
       violation is left.
     - partition_signoff_4.
     - Pass: clock slew 102.1 ps at typical, no antenna violation (partition_signoff_7).
   * - F25
     - ``scan_mode`` is held constant in both modes, so no port buffer and no repair reaches it,
       and the port drives 4.6 mm of wire to all four partitions and the stub queue alone: 3.06 ns
       of slew at slow against 2.507 ns, which also slows the stub queue macro's enable
       (top_signoff_3).
     - serious
     - The ECO stage lifts the case analysis of ``scan_mode`` for its design repair. The port
       buffer step of the tree still leaves it.
     - top_eco_3; sign-off slew of the top.
     - Pass: no pin over its slew limit in a whole run (top_signoff_12).
   * - F26
     - An ``s_axi_aclk`` port register 2.6 mm from its tree leaf gets a repair buffer and a leaf
       buffer of its own on the way, and comes 0.633 ns after its clock's mean arrival against
       0.522 ns (top_signoff_3).
     - serious
     - The tree step feeds the buffer that drives a late port register from an earlier net of
       the same ungated tree, through a new buffer beside that net's driver (top_cts_8, seven
       buffers fed earlier).
     - Sign-off port-register skew of the top.
     - Pass: every port register within its bound at every corner (top_signoff_12, clocks 22 of
       22). At slow the skew is 0.477 ns for ``clk``, 0.491 ns for ``link_clk`` and 0.382 ns for
       ``s_axi_aclk``, against 0.5, 0.5 and 0.522 ns. The ``link_clk`` margin of 9 ps
       (``g_link[8].u_fifo/ready_register`` at 3.358 ns against a mean of 3.850 ns) and the ``clk``
       margin of 23 ps stay listed as weaknesses.
   * - F27
     - ``buffer_ports`` leaves alone an input whose only load is a buffer, and the placer's
       long-wire buffer of ``stub_ready`` stood 2.0 mm from its pin, so sign-off's port driver
       saw 460 fF of wire, 0.63 ns, and the path missed setup by 0.007 ns (top_signoff_5).
     - serious
     - The tree step puts a buffer at the row point nearest to the pin of every input whose
       nearest load lies more than 100 um away (17 inputs in top_cts_8). The ``stub_ready``
       pin stands in a channel without rows, so 1.16 mm of wire stays on the chip's driver.
     - Sign-off setup slack of the top.
     - Pass: setup passes at every corner (top_signoff_12). The top's worst setup path still starts
       at ``stub_ready`` (+0.065 ns into ``u_stub_queue/free_words[7]``), and the remaining wire is
       listed in the README's open items.
   * - F28
     - Rerouting the nets of the cells that an ECO round changes takes slack back: a round that
       repaired setup to +0.106 ns came out at -0.128 ns (top_eco_5, round 1), and the one
       before at -0.007 ns against +0.056 ns (top_eco_3, top_signoff_5).
     - serious
     - The ECO stage runs in three rounds, each on the extraction of the last round's layout,
       with margins of 0.1 ns for setup and 0.05 ns for hold (0.12 ns up to release 1.1; the
       later rounds repair what rerouting costs hold). A fix round at a setup margin of
       0.05 ns follows them (from f59b557), since release 1.3's third round left -0.035 ns.
     - top_eco_5; sign-off slack of the top.
     - Pass: the ECO stage of 88bf135 read -0.093, -0.158 and +0.065 ns setup extracted before its
       three rounds and +0.065 ns after the third (top_eco_9, whose databases the second release
       run repeats). Sign-off reads +0.065 ns setup and +0.065 ns hold (top_signoff_12).
       Release 1.3: the three rounds read -0.620, -0.473 and -0.033 ns before them and left
       -0.035 ns, which sign-off read too; the fix round left +0.019 ns, and sign-off's slack
       check passes (top_route_15, top_signoff_13).
   * - F29
     - Hold buffers that the tree and global-route steps put ahead of every load of a net slow
       its functional loads too: one crossbar register carried 2.07 ns of them for a scan path
       into a register clocked 1.1 ns later, and its paths into ``out_words`` missed setup
       after every ECO round (top_eco_4, top_eco_5).
     - serious
     - Each ECO round first moves every load that a hold buffer drives on a path with less than
       the setup margin ahead of the buffers, and the hold repair then gives that load only
       the delay it needs.
     - top_eco_5, round 3; sign-off slack of the top.
     - Pass: sign-off reads +0.065 ns setup (top_signoff_12). The third ECO round moved no load
       ahead of its hold buffers (top_eco_9), and the counts of the first two rounds are not
       recorded.
   * - F30
     - The resizer swaps the inputs of cells that keep their master and place (10 cells in the
       first round of top_eco_5), and the ECO stage routed again only the nets of new, resized
       or moved cells, so a swap's old wires could still reach the swapped pins.
     - serious
     - Each ECO round compares every cell's pin-to-net map before and after the repair, and
       routes the nets on both sides of a change again (commit 0fd15f2).
     - LVS of the top.
     - Pass: LVS of the release 1.1 top passes, 11 of 11 items (top_signoff_12). The number of
       cells whose pins changed nets in its ECO rounds is not recorded.
   * - F31
     - LVS of the layout of top_eco_5 finds one short between ``_0427_`` and ``net25709``, two
       nets of the stub queue's free-word logic, whose wires are unchanged since detailed
       routing of top_route_9, where the router reported no violation (top_signoff_7).
     - serious
     - The cause is not found: no merged shape or connected path of Metal1 to Metal4 in the
       GDS joins the two nets. Routing only those two nets again cured the short (top_lvs_1),
       and the ECO stage now routes the nets that ``TOP_ECO_REROUTE_NETS`` names again in
       every round.
     - LVS of the top.
     - Not seen again: the release 1.1 top, a new layout, passes LVS, 11 of 11 items
       (top_signoff_12). The cause was never found, so a short of this kind may come back on
       another layout, and only the whole sign-off run finds it.
   * - F32
     - The partition does not rebuild to the same layout: a clean clone of 0fd15f2 gave a
       synthesized netlist that differs from partition_route_8's with every stage key equal,
       and the partition built from it missed sign-off's setup by 0.082 ns on the input path
       ``in_eta[1]`` to ``u_write_queue.dead_row_padded[1]`` (release run of 0fd15f2,
       partition-signoff step).
     - serious
     - Two causes. (1) Yosys keeps an on-disk cache of the merged Liberty for ABC in the
       temporary folder; the run that writes the cache mapped to a netlist in another order
       than the runs that read it, and two cold runs differed from each other too, while runs
       with the cache warm, and runs with it disabled, gave one netlist. Synthesis now runs
       with the cache disabled (``libcache -scl -disable``). (2) The partition's flow read its
       final extraction 0.33 ns (partition_signoff_4) to 0.46 ns (the failing rebuild) above
       sign-off: the platform's via resistance (2 ohm against the kit's 20) and one nominal
       SPEF for both corners, where sign-off scales capacitance by 1.12 at slow. From global
       routing on, the partition now takes the wire RC fitted to sign-off's extraction
       (``runs/rc_correlation_1.rst``) with the kit's vias and per-corner scale, as the top
       does, and its final report and views read the scaled extraction.
     - Synthesis run cold, warm and with the cache disabled (synthesis_2); sign-off of the
       partition in a clean ``make -j2 signoff`` of the committed flow (partition_signoff_5, and
       partition_signoff_7 in release 1.1); the two clean builds of release 1.1 (repeat_1).
     - Pass: the second release run rebuilt the partition from an empty folder, equal byte for byte
       to the first release 1.1 run and to a second clean build (repeat_1). Its sign-off passed
       with the flow's final extraction equal to sign-off's to the picosecond (partition_signoff_7:
       setup +0.022 ns, hold +0.063 ns). The setup margin is thin, against +0.298 ns in release
       1.0, because the global route's estimate read 0.36 ns above the extraction and nothing
       repairs setup after global routing.
   * - F33
     - A rebuild of one commit does not repeat its layout. The partition's netlist hangs on how
       Yosys is started (15 runs with HOME on a folder under ``/tmp`` gave 15 netlists, 27 from
       the login shell one), and global placement at 8 threads gave another placement from the
       same database in a second run (at one thread, two runs gave one database). A rebuild of
       the release 1.0 commit on a replaced machine gave a partition with setup +0.198 ns
       against the release run's +0.298 ns.
     - serious
     - Release 1.1 (``runs/repeat_1.rst``): ``sort`` after every ``splitnets``, whose new wires
       came in the order of memory addresses; Yosys and every layout stage in a fixed
       environment; a 64-byte-aligned allocator preloaded into OpenROAD, since global placement
       hung on the heap's alignment even at one thread; every layout stage run from a folder
       whose path has one length for every clone; Tcl lists of cells sorted by database id
       instead of by handle; every stage at a fixed thread count, placement and the top's
       floorplan and power grid at one; GDS without write dates.
     - ``make synth-repeat`` (both levels, four starts; fails on the 1.0 flow) and ``make
       place-repeat`` (with its negative test) in CI; ``make stage-repeat``;
       ``flow/compare_builds.sh`` on two clean builds of the release 1.1 commit.
     - Pass: ``make synth-repeat`` and ``make place-repeat`` pass in CI on 87716f4, and ``make
       synth-repeat`` fails on the 1.0 flow. The second release run and a second clean build
       (another clone, another HOME) are equal byte for byte at every stage of both levels, from
       the synthesized netlists to GDS (25 files, ``flow/compare_builds.sh``). Their views are
       equal, and their SPEFs are equal but for the ``*DATE`` line (``runs/repeat_1.rst``). Open:
       in one of four builds the top's ``pdn.odb`` stored the grid's records in another order (340
       bytes differ, the DEF is equal), and the cause is not found (``runs/repeat_1.rst``, A third
       clean build).
   * - F34
     - The top's fences hold their cells only loosely. The floorplan makes the two regions
       without members, and the placement script spreads each fenced unit into its strip after
       global placement, but the later repair and legalization move cells freely. On a placed
       top of the release 1.1 flow, 552 of 5,089 ``edge_links`` cells lie outside their strip
       (293 of them more than 20 um, the worst 1,393 um) and 194 of 5,087 ``floor_links`` cells
       (the worst 18 um). The tie cells that ``repair_tie_fanout`` adds after the strips are
       sized (1,446 a fence) raise the fenced area by 9.6%, so the strips fill to about 0.66
       instead of 0.60.
     - minor
     - None in release 1.1, since it changes the layout. Timing, routing and sign-off pass
       with it. Planned: members assigned to the regions, ties repaired before the strips are
       sized, and a containment check in the top's floorplan checks on the placed top.
     - The floorplan check of the strips on the floorplan database (``make
       ci-top-floorplan``, in CI), which sizes them without the ties; a probe of the placed
       top for cells outside their strips (not a committed check, since it would fail).
     - Open (``runs/top_floorplan_check_2.rst``). The fences are unchanged in 88bf135, and timing,
       routing and sign-off pass with them (top_signoff_12).
   * - F35
     - The flow times port paths against another register than sign-off does. The SDC counts
       port delays from the register whose clock arrival lies nearest the mean
       (``at_mean_arrival``), and chooses that register when the SDC is read. The stages that
       load a built database read the SDC before any parasitics, so the choice is made on a
       tree without wire delay: on the extraction of the release 1.1 run's second ECO round,
       clk's chosen register came 0.46 ns after the mean, every input path read that much too
       late and every output path that much too early. The ECO rounds repaired the false
       input misses (stub_ready into the stub queue's clock gates, -0.313 ns) and left the true
       ones; the total negative slack grew from round to round.
     - serious
     - The top's ECO and final stages read the SDC again once the extraction is in, and the
       extraction again after it (``flow/top_port_reference.tcl``, commit a2fe219): on the
       same database the worst setup reads -0.106 ns at the stub queue gate and -0.124 ns
       worst, and the total negative slack -1.7 ns instead of -25.9 ns. The top's clock tree
       and global-route stages and the partition's global-route and final stages still choose
       the register before their parasitics; changing them changes the layout of the
       released stages, so it waits for the next release.
     - The top's ECO rounds and final report of the release 1.1 run (``runs/top_eco_8.rst``);
       sign-off's slack check on the same layout.
     - Pass for the top's ECO and final stages: the first ECO round starts from -0.093 ns instead
       of -0.293 ns, the ECO stage of 88bf135 closes setup, and sign-off reads the same worst setup
       as the flow's final extraction (+0.065 ns, top_eco_9 and top_signoff_12). Open for the top's
       clock tree and global-route stages and for the partition's global-route and final stages.
       The release 1.2 flow chooses the top's register on the estimated parasitics in the clock
       tree stage twice and in the global-route stage after each route
       (``estimate_port_reference``). The clock tree stage ran so on the 89 and 90-step trials
       (``runs/top_place_8.rst``); no global route has finished with it, and no layout is
       signed off with it. The partition's part stays open, since release 1.2 reuses the
       partition unchanged.
   * - F36
     - A close token that met a waiting head with words judged before the range step behind it
       passed the head and withdrew their verdicts, and a word judged into an open event was
       then dropped as late once that event had closed. It happened when the FIFO's held flag
       followed the counts a cycle late, and after power-up or a core reset, when a word held
       while no event was open waited at the head as the next event's.
     - serious
     - The held flag is registered from the counts that the edge leaves. While no event is open
       the FIFO judges no word, so the words held then are judged against the first strobe's
       range, as words arriving at it. A word judged as the next event's before a range step is
       open after it, so a waiting head never has held words behind it, and a close token
       always waits until the held words have left. No verdict is ever withdrawn.
     - Top tests ``close_at_head`` (360 rounds, words taken on four link edges around the strobe
       that opens their event), ``reset_head`` (a word of the open event taken as the first
       close token after a core reset reaches the aligner), ``reset_chain`` (24 rounds, words of
       open events sent behind heads kept from before the first strobe) and ``reset_first`` (42
       rounds, a word of the first strobe's event sent behind them). Each failed on the design
       before its repair (``runs/repairs_2.rst``, ``runs/repairs_3.rst``).
     - Pass in the RTL bench, twelve runs. The layout with this repair is not signed off yet.
   * - DR13
     - The outline was derived from an early partition height of 1126.44 um. The released
       partition is 1130.22 um tall, so a 150 um spine needs 87 grid steps (1.3843e7 um2), and
       86 steps leave 147.4 um.
     - serious
     - The floorplan note's Die size section derives the outline from the abstract and the
       three bounds, 87 steps for the planned 162.5 um spine; the die-area goal is 1.385e7 um2.
     - The top floorplan check in CI re-derives the die width from the abstract and the bounds
       and checks the spine height under the notch (``make ci-top-floorplan``, with negative
       tests for both).
     - Pass for the derivation: the floorplan of 87 steps read 5261.76 x 2630.88 um, spine
       162.54 um, and the check fails on a spine setting of 250 um (CI on 342936e). The
       planned 87 steps did not route, so release 1.2 is built on 92 steps (5564.16 x
       2782.08 um, 1.5480e7 um2) and the die-area goal stands in ``signoff/pending``
       (``runs/top_place_8.rst``, ``runs/top_place_9.rst``). The 86-step die was not tried.
   * - DR14
     - The plan counted about 550 usable tracks under the notch where some 527 are usable, and
       release 1.1's overflow was never located.
     - serious
     - Count usable tracks per layer from the routing grid, count every net across the notch
       line and each partition edge on the placed netlist, hold the floorplan to 70 %; read
       release 1.1's congestion map first; keep the mask registers beside their partitions.
     - ``flow/top_crossings.tcl`` (``make top-crossings``, negative test in ``make
       ci-top-checks``), ``runs/top_congestion_1.rst``, the global route's congestion map
       (``make top-congestion-map``, ``runs/release_1_2_congestion.png``).
     - Partly. Release 1.1's overflow lies in the spine just right of the notch corner, and the
       spine is the constraint (``runs/top_congestion_1.rst``). About 630 nets cross the notch
       line on every outline, so the count fails the 0.70 gate on every outline below release
       1.1's, and on release 1.1's own (0.714): release 1.2's placed top reads 627 nets on
       877 usable tracks (0.715). The outline was chosen by the global route instead: at 92
       steps the release run's global route ends with no overflow, both at its first route and
       after repair, and its map is committed; 91 steps left 23 in the spine. The mask
       registers stand beside their partitions in fenced lanes (``runs/top_place_9.rst``).
   * - DR15
     - At 86 steps the ``edge_links`` strip has 144.9 um where it needs 140.8 um at 0.60, and
       release 1.1 had 552 stray cells.
     - serious
     - Size the strips after the tie cells go in, hold every fenced cell inside its strip
       after legalization and in every later stage.
     - The floorplan check sizes the strips with their ties (CI); ``flow/top_fence_check.tcl``
       on any stage's database (``make top-fence-check STAGE=...``) with its negative test
       (``make top-fence-check-bad``).
     - Partly. The strips are sized with their ties at density 0.50 (``edge_links`` 173.3 um
       deep at 92 steps) and each legalization of placement, the tree and the global route
       moves members that it set outside back in: the release run's placed top has every
       member of the seven fences inside, and so has its tree database, but after the
       global-route stage and on the routed top 19 members lie outside, by at most 7.56 um
       (``runs/top_place_9.rst``). The ECO legalizes with the plain legalizer, since it locks
       its unchanged cells. The negative test fails as it must.
   * - DR16
     - The channel below the hub has no rows and only a VSS strap, and pins at the long arm's
       right end would add 66 wires under the notch.
     - serious
     - Powered rows at the channel's foot for the stub port's last registers and the
       ``stub_ready`` buffer, within about 100 um of the pins.
     - ``flow/top_pin_reach.tcl`` on the placed and final top (``make top-pin-reach``); the
       floorplan check's stub port rows and rails; the stub port's paths in the sign-off
       timing record.
     - Partly. Four rows in the bottom margin, 192 um wide and fed from the straps under
       partitions 0 and 1, hold a buffer for each stub output and the first buffer of
       ``stub_ready``; every stub port is within 71.8 um of its first cell on the release run's
       placed top and within 41.38 um on its routed top. The output registers stay in the
       hub: at the foot they put the
       ``stub_ready`` path through the shared prefetch control back down the channel (-1.0 ns
       at placement) and overflowed the rows in every global route (top floorplan note,
       section Stub port rows). The ``stub_ready`` paths into the stub queue are the worst of
       the release run's layout.
   * - DR17
     - Cell room was planned on 0.94 mm2 where placement holds 1.13 mm2, and the hub's free
       rows fall from about 1.07 to 0.69 mm2.
     - serious
     - An area budget per region from the placed netlist with its buffers, before the
       floorplan is fixed.
     - ``flow/top_regions.tcl`` (``make top-regions``), the hub density in the top floorplan
       check on the placed top (``make top-check``, negative test in ``make ci-top-checks``).
     - Pass for the budget: at 87 steps the hub's budget is 0.69 mm2 on 0.78 mm2 of rows
       (0.89), the placed hub stands at 0.58 and the spine beside partitions 0 and 3 at 0.70,
       and no region is above 0.75 (``runs/top_place_8.rst``). On the release run's placed top
       of 92 steps the hub's budget is 0.68 mm2 on 1.03 mm2 of rows (0.66), the hub stands at
       0.40, the spine beside partitions 0 and 3 at 0.48 and the link strips at 0.53 and 0.54
       (``flow/top_regions.tcl``, CHECK PASS, ``runs/top_place_9.rst``).
