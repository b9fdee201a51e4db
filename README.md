# Sukhothai-NCR

The neighbour-cluster stub router of the pixel-tracker sector trigger ASIC. It takes clusters
from twelve pixel links, stores them as 3-bit cells in a grid of 128 events, searches a 3x3
window around every seed for a local maximum, and sends the 16 highest-charge stubs of each
event on a 64-bit valid/ready port. It is built on IHP SG13G2 at a 115 MHz core clock, as a
top level (`ncr_top`) and four copies of one hardened partition (`ncr_partition`), with 18
SRAMs of the 512x64 shape in an L-shaped outline.

![Top-level layout on the L outline: the final database of release 1.3, from its release run after the fix round (top_route_15, f59b557)](runs/ncr_top_route.png)

## Targets and measured figures

Both levels are **signed off** in **release 1.1** (commit 88bf135, section Release 1.1). Its
second release run, a clean clone of 88bf135 with an empty `build/` started from a login shell
on 2026-12-23 and resumed once from the top's detailed routing, ended `make signoff: PASS` with
SIGNOFF PASS at both levels (partition_signoff_7, top_signoff_12) and every project step, and
`signoff run --release` passed on both levels of that run's own layouts (partition_release_3,
top_release_1). A second clean build of the same commit, in another folder with another HOME,
gave both levels byte for byte from synthesis to GDS and views (`runs/repeat_1.rst`). The
figures below are release 1.1's and name their run. Those of release 1.0 (commit e506ca6) are in
its section and in this file as of that commit. Release 1.3 repairs three faults of the top's
RTL (section Release 1.3) and is laid out on release 1.1's outline. Its release run, a clean
clone of 5aab0a4 started on 2026-12-25 and moved on to d0ddbc1 and f59b557 on the way
(`runs/top_route_15.rst`), built the partition equal to release 1.1's and passed its sign-off
and `--release` (partition_release_4). Its top went through the ECO stage and a fix round
(f59b557), and the top's sign-off step (top_signoff_13, `runs/top_signoff_13.rst`) passed every
check, 28 in all, and ended SIGNOFF OPEN on the die-area goal alone; rows that name release 1.3
say which run gave them. Release 1.4 adds two more repairs of the link FIFO and the aligner to
release 1.3 (eb8e481, and 225ee0a with 7080a22, section Release 1.4). **Release 1.4 is not
signed off at the top, and its top has no finished layout:** its release runs
(`runs/top_route_18.rst`, `runs/top_route_19.rst`, `runs/top_route_20.rst`) each ended with
their build machine in the top's ECO stage, so release 1.4 has no final top, no top sign-off
figures, no `make handoff` and no `--release` of the top, and release 1.3's figures stay in the
rows below. The last finished top layout is release 1.3's (f59b557), which lacks release 1.4's
repairs; the last release signed off at both levels is release 1.1 (88bf135). Release 1.2, the same design on a smaller outline,
is deferred (section Release 1.2). The locked limits hold the top to a die-area goal of 1.385e7
um2, which release 1.1's outline (1.5818e7 um2) misses, so `signoff/pending` lists it and the
top can end at best SIGNOFF OPEN until the goal is met.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained event slot, partition | at most 45 cycles | 29 cycles | partition_signoff_7 (bench `sustained`), 88bf135 |
| planned load (28 writes, 16 stubs a slot), partition, back to back | at most 45 cycles a slot | 29.0 at `close_delay` 1, 36.4 at 2 (largest 39) | sustained_1, release 1.1 netlists, 88bf135 |
| planned load, strobe every 45 cycles | no slot late, no seed dropped | 45.00 cycles a slot at every copy, 0 dropped, seed queue peak 38 of 64 | sustained_1, release 1.1 netlists, 88bf135 |
| seed issue to stub, lone seed | at most 6 cycles | 6 cycles | partition_signoff_7 (bench `latency`), 88bf135 |
| drops in the sustained workload | 0 | 0 (`bench_dropped`) | top_signoff_12, 88bf135 |
| stubs sent under the planned load, top | 656 of 656 | 656, 0 events dropped, stub port busy 36% (release 1.1 netlists); 656, 0 dropped, busy 35.6%, 45.00 cycles a slot at every copy, no seed dropped (release 1.3 RTL, and its final netlists from the release run); the same on the release 1.4 RTL | sustained_1, 88bf135; `make sustained-rtl` on 5aab0a4, eb8e481, 225ee0a and 7080a22; `make sustained-netlist-top` on top_route_15's netlists, f59b557 |
| partition cells, buffers and ties aside | about 16,000 | 15,930 | partition_signoff_7, 88bf135 |
| top cells, partitions aside | about 42,000 (at most 84,000 placed) | 45,101 synthesized cells, buffers and ties included; `size` passes (release 1.1); 50,554 synthesized, 66,603 placed (release 1.3) | top_signoff_12, 88bf135; top_route_15, 5aab0a4 |
| partition die area, bounding box | at most 1.78e6 um2 | 1.7794e6 um2 | partition_signoff_7, 88bf135 |
| top die area, bounding box | at most 1.582e7 um2 (release 1.1); at most 1.385e7 um2 (release 1.2) | 1.5818e7 um2 (release 1.1); 1.5480e7 um2, 92 grid steps (release 1.2, goal unmet, listed in `signoff/pending`) | top_signoff_12, 88bf135; release run of 342936e (runs/top_place_9.rst) |
| partition setup slack, slow corner, signed-off parasitics | 0 ns | +0.022 ns (flow extraction +0.022 ns) | partition_signoff_7, 88bf135 |
| partition hold slack, worst corner | 0 ns | +0.063 ns (fast) | partition_signoff_7, 88bf135 |
| partition DRC, LVS, antennas, routing, slew | clean | clean (clock slew 102.1 ps at typ) | partition_signoff_7, 88bf135 |
| partition static IR drop | at most 1% | 0.234% (VDD), 0.105% (VSS) | partition_signoff_7, 88bf135 |
| partition port register skew, slow | at most 0.5 ns | 0.163 ns | partition_signoff_7, 88bf135 |
| partition utilization | 52% at the start | 51.99% at the floorplan | partition_route_11, 88bf135 |
| partition power, sustained workload | | 33.24 mW | partition_signoff_7, 88bf135 |
| top setup slack, slow, signed-off parasitics | 0 ns | +0.065 ns, `stub_ready` to the stub queue (flow extraction +0.065 ns) | top_signoff_12, 88bf135 |
| top setup slack, release 1.3 | 0 ns | +0.019 ns at slow (sign-off), the crossbar's `g_head[8].u_head.out_valid` into a clock gate's enable; -0.035 ns before the fix round (flow extraction +0.019 ns) | top_signoff_13, f59b557 |
| top hold slack, release 1.3 | 0 ns | +0.042 ns fast, +0.096 ns typ, +0.137 ns slow (flow extraction +0.042 ns fast) | top_signoff_13, f59b557 |
| top clock slew, port skew, IR drop, power, release 1.3 | as for release 1.1 | clock slew 96.6 ps typ; port skew clk 0.479, link_clk 0.490, s_axi_aclk 0.464 ns; IR 0.2306% (VDD), 0.1669% (VSS); 191.98 mW; DRC clean (862 rules), LVS 11 of 11; every electrical limit met | top_signoff_13, f59b557 |
| top setup slack, release 1.2 | 0 ns | -1.060 ns on the routed top's extraction, -1.173 ns after the first ECO round, `stub_ready` into the stub queue; not closed, no final layout | release run of 342936e resumed at 30d9bb3 (runs/top_place_9.rst) |
| top fences, release 1.2 | every member inside | all inside on the placed top and after the tree; 19 outside (at most 7.56 um) after the global-route stage and routing, a miss | release run of 342936e (runs/top_place_9.rst) |
| stub port's first cells, release 1.2 | within about 100 um of the pins | within 71.8 um on the placed top and 41.38 um on the routed top (final top not built) | release run of 342936e (runs/top_place_9.rst) |
| top hold slack, signed-off parasitics | 0 ns | +0.065 ns fast, +0.180 ns typ, +0.219 ns slow (flow extraction +0.065 ns fast) | top_signoff_12, 88bf135 |
| top slew, load capacitance and fanout | within the limits | within | top_signoff_12, 88bf135 |
| top clock slew, typ | at most 150 ps | 111.4 ps, no clock pin over | top_signoff_12, 88bf135 |
| top port register skew, slow | 0.5 ns for clk and link_clk, 0.522 ns for s_axi_aclk | clk 0.477 ns, link_clk 0.491 ns, s_axi_aclk 0.382 ns, no register over | top_signoff_12, 88bf135 |
| top global-route overflow before detailed routing | 0 | 89 (Metal3 22, Metal5 67), a miss (release 1.1); 0 (release 1.2, map `runs/release_1_2_congestion.png`); 35 (Metal3 13, Metal5 22), a miss (release 1.3) | top_route_12, 88bf135 (stage equal in both builds); release run of 342936e (runs/top_place_9.rst); top_route_15, 5aab0a4 |
| top detailed-route violations and antennas | 0 | 0 and 0, after routing and after each ECO round (release 1.1); 0 and 0 after routing, each of the three ECO rounds and the fix round (release 1.3) | top_route_12 and top_eco_9, 88bf135; top_route_15, d0ddbc1 and f59b557 |
| top routing check and antennas, sign-off | clean | clean (the partitions' inputs carry no antenna figures) | top_signoff_12, 88bf135 |
| top DRC | no error | clean, 862 rules (the deck's density rules not checked; partitions and SRAMs checked at their own level) | top_signoff_12, 88bf135 |
| top LVS | clean | clean, 11 of 11 | top_signoff_12, 88bf135 |
| top static IR drop | at most 2% | 0.2616% (VDD), 0.1623% (VSS) | top_signoff_12, 88bf135 |
| top power, sustained workload | | 187.82 mW, each partition at 33.24 mW | top_signoff_12, 88bf135 |
| top scan chains | one clock each | 3712, 3711 (clk), 2328 (link_clk), 1132 (s_axi_aclk), no lockup latch | top_route_12 (placement), 88bf135 |
| top scan shift, routed netlist | every chain | every chain passes (21,087 flip-flops) | second release run's top-scan-sim step, 88bf135 |
| channels between partitions | at most 50 um | 38.4 um | top floorplan check on the floorplan database in CI, 87716f4 |
| mutants, partition | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | partition_signoff_7, 88bf135 |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 (release 1.1); 29 of 30 and 18 of 20 (release 1.3); 29 of 30 and 17 of 20 (release 1.4 RTL) | top_signoff_12, 88bf135; `signoff run --only lock,design,bench,coverage,mutants` on d36c05d and on 7080a22 (`runs/repairs_3.rst`) |
| line and branch coverage | 90% | partition 100% and 100%; top 684 of 684 lines, 314 of 315 branches (release 1.1); top 736 of 736 lines, 348 of 349 branches (release 1.3); top 735 of 735 lines, 351 of 352 branches (release 1.4 RTL) | partition_signoff_7, top_signoff_12, 88bf135; the same run on d36c05d and on 7080a22 |
| four-state reset check, top | no unknown control output | passes on the RTL and on the final netlists | second release run's xcheck-netlist step, 88bf135 |
| flat timing across the hierarchy, both modes, three corners | 0 ns | passes in all six sessions; the one recorded line, from a `shift` session (40 ns, corner not recorded), gives worst setup 21.186 ns and hold 0.056 ns over all paths; the `func` figures were not recorded (release 1.1); `func` worst setup +0.019 ns at slow, worst hold +0.042 ns at fast, all six sessions pass (release 1.3) | second release run's flat-timing step, 88bf135; release run of release 1.3, f59b557 (`runs/top_signoff_13.rst`) |
| rebuild, second clean clone and a rebuild on the replaced machine | equal byte for byte | both levels equal at every stage, synthesis to GDS (25 files), views equal, SPEFs equal but for their write date; the rebuild equal in the same 25 files | repeat_1 and repeat_2, 88bf135 |
| synthesis and placement repeat | one netlist, one database | `make synth-repeat` and `make place-repeat` pass | CI on 87716f4 |
| release bars (`signoff run --release`) | SIGNOFF PASS at both levels | partition 29 passed, top 30 passed, record 16 of 16 at each (release 1.1); partition SIGNOFF PASS, 29 passed, record 16 of 16; top SIGNOFF FAIL on the pending die-area goal alone, 29 passed, record 16 of 16 (release 1.3) | partition_release_3, top_release_1, 88bf135; partition_release_4, 5aab0a4; top_release_2, f59b557 |

## Status

The RTL was frozen at commit a15433b (see the specification, section RTL freeze). Release 1.3
lifts the freeze for three repairs of the top, each named in its commit message and recorded
in `runs/repairs_1.rst`: events paired with another event's stubs after one partition lagged
by more than eight events (dd3f8af), a stub word of a closed event let out by a core reset of
one edge (15eacff), and words dropped as late at the rated load (cd96b7c, with the timing
changes 0b60545 and 15962dd). Release 1.4 lifts it once more for two repairs of the link FIFO
and the aligner (eb8e481, `runs/repairs_2.rst`; 225ee0a and 7080a22, `runs/repairs_3.rst`): a close token
that passed a waiting head withdrew the verdicts of words judged into open events, a cycle
after the last held word had left, and after power-up or a core reset, when a word held while
no event was open waited at the head. Those words were dropped as late. The partition is
unchanged.

Closed:

* The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration
  notes and the design review, with a row and a covering run for every finding, whose results
  are release 1.1's.
* Two Murphi models of the store protocol, which pass (`make model`, outside CI).
* The reference model, the generated test cases and the self-checking benches of both levels,
  which pass with coverage and meet both mutant bars at both levels.
* The sustained run on the rebanked store (`make sustained-rtl`, `make sustained-netlist`):
  45 cycles a slot hold at both close delays with no seed dropped, on the RTL and on the final
  netlists of releases 1.0 and 1.1 (`runs/sustained_1.rst`). The specification derives the
  margin (section Macro load per slot).
* Release 1.1 at both levels, from RTL to GDS and hand-off views: `make signoff: PASS` in a
  clean clone, SIGNOFF PASS at both levels with every project step (partition_signoff_7,
  top_signoff_12), then `make handoff` and `signoff run --release` on both levels of that run's
  layouts (partition_release_3, top_release_1).
* The build repeats (review F33, `runs/repeat_1.rst`): both levels' syntheses give one netlist
  from any environment (`make synth-repeat`, in CI, fails on the 1.0 flow), the partition's
  placement repeats (`make place-repeat`, in CI, with its negative test), and the second
  release run and a second clean build in another folder with another HOME gave both levels
  byte for byte at every stage, synthesized netlists, every stage database, DEF, final
  netlists, GDS and the views (`flow/compare_builds.sh`: 25 files equal; the extractions
  differ in their write date only).
* The top's ECO stage times port paths against the register that sign-off does (review F35),
  mends its own weak rebuffers, buffers slow clock pins and clocks early capture gates later
  (`runs/top_eco_8.rst`). Its rounds on the release layout start from -0.093, -0.158 and
  +0.065 ns setup, and sign-off reads the flow's final figures to the picosecond.
* The flow's parasitics: the top's flow extraction reads sign-off's setup and hold slack to the
  picosecond, and its estimates use per-layer RC fitted to that extraction
  (`runs/rc_correlation_1.rst`); the partition's final extraction equals sign-off's as well
  (partition_signoff_7).
* The top's floorplan checks run in CI on its floorplan database, fences included
  (`make ci-top-floorplan`, `runs/top_floorplan_check_2.rst`); those that need the placed top
  run in `make signoff`.
* `make handoff` writes the hand-off views of both levels (`doc/integration.rst`) and reads each
  abstract back in OpenROAD (review F21).
* Release 1.0 (section Release 1.0).
* The three repairs of release 1.3 (`runs/repairs_1.rst`): each new run failed on the RTL
  before its repair and passes after it, and every top run passes on 15962dd; the top's twelve
  runs, coverage and mutants pass their bars (`signoff run --only
  lock,design,bench,coverage,mutants` on d36c05d, with the case `read_write` that catches
  mutant 94); `make sustained-rtl` passes on 5aab0a4 (656 of 656 stubs, 45.00 cycles a slot,
  no seed dropped). Interface note corrections: the ready inputs,
  flat-timing figures, `STROBES_IGNORED`, the stub queue's 1024 words, held outputs, AXI
  ordering, configuration changes in flight, the partition's guarantees, and the rules that
  the repairs make true.
* The repairs of release 1.4 (`runs/repairs_2.rst`, `runs/repairs_3.rst`): the top runs
  `close_at_head` and `reset_head` failed on 2208496 and `reset_chain` and `reset_first` on
  948c7bf, and all pass on 225ee0a and 7080a22 with every other top run; `signoff run --only
  lock,design,bench,coverage,mutants` on 7080a22 passes (mutants 29 of 30 and 17 of 20, lines
  735 of 735, branches 351 of 352); `make sustained-rtl` passes on 7080a22 (656 of 656 stubs,
  45.00 cycles a slot, no seed dropped). The interface states once how the words held while no
  event is open are judged, and the 12-cycle promise has no exception (section Words and the
  open range).
* CI (`.ci/run`): clean clones of 87716f4 and d26e1bf passed it with HOME unset, 9 passed and
  0 failed, in 14 minutes on an idle machine and 20 minutes beside a build (the build machine
  had been replaced). A clean clone of 348055e, the first commit of release 1.2's flow, passed
  it too (9 passed, 0 failed, 17 minutes beside layout runs), the top floorplan checks of the
  new outline with their negative tests among them. A clean clone of 9c5310d (release 1.3's
  RTL, testbench and flow) passed it with HOME unset, 9 passed and 0 failed, in about 18
  minutes beside a layout run, and so did a clean clone of 8d502a9 (800 s). On the replaced
  build machine, clean clones of 5aab0a4, d36c05d and dc4d115 passed it with HOME unset, 9
  passed and 0 failed, in 12 to 20 minutes each beside layout runs, and so did a clean clone
  of f59b557 (the fix round; 11.5 minutes beside the release run) and of 1c8b085 (the
  release run's records; about 10.5 minutes). Clean clones of 051e8d3 (release 1.4's RTL and
  tests) and f6abfda (its records) passed it with HOME unset, 9 passed and 0 failed, in about
  12 and 13 minutes beside release 1.4's release run. Clean clones of a7dc07a (the RTL of
  225ee0a with its tests) and 0afc92f (the RTL of 7080a22) passed it with HOME unset, 9 passed
  and 0 failed, in 8.7 and 10.6 minutes beside release runs, and so did a clean clone of 72b1cc4
  on the replacing build machine (11.1 minutes beside release 1.4's release run), and a clean
  clone of 3cd013e (the ECO rule of 3e03088 and its records) on a third build machine (15.2
  minutes beside the release run and a routing probe).

Open:

* Release 1.4's layout (section Release 1.4): no release run has finished its top. The last,
  top_route_20 (a clean clone of 90ba717 moved on to 3e03088), built the partition (equal to
  release 1.1's, sign-off step passed) and the top up to detailed routing equal to
  top_route_19, and was in the first ECO round's detailed routing when the session ended. The
  build machines of top_route_18 and top_route_19 were replaced, with their build folders,
  before the next session could resume them. The top's final
  layout, its sign-off step, `make handoff`, `--release` of the top and `make
  sustained-netlist-top` on its netlists have no figures. Until then the README's layout
  figures are release 1.3's, whose top has neither repair of release 1.4.
* Release 1.3's top (section Release 1.3). Its sign-off step passed every check and ended
  SIGNOFF OPEN on the die-area goal alone (top_signoff_13), so the top of release 1.3 is not
  signed off; release 1.1 stays the signed-off release. Flat timing passes in all six
  sessions and `make handoff` wrote the top's 14 views; `--release` of the top fails on the
  goal alone, 29 passed, record 16 of 16 (top_release_2, `runs/top_signoff_13.rst`). The first ECO round's detailed routing took
  1 h 36 min, 13 of its passes on one thread over one spot of `g_link[5].u_fifo` whose
  crowding was not traced; the hold misses that the global-route stage leaves (RSZ-0064) were
  not traced either. The fix round's capture-skew buffer leaves the crossbar register
  `g_head[8].u_head.out_valid` +0.019 ns into a clock gate's enable, the top's thinnest setup
  margin, and hold at fast keeps +0.042 ns (`runs/top_route_15.rst`).
* The top's first ECO round is slow, and a release run from an empty `build/` does not end
  within one eight-hour session: the partition and the top up to detailed routing take about
  2 h 15 min (top_route_20), the first ECO round 2 h 47 min in top_route_19 (2 h 10 min of
  detailed routing, passes 2 to 11 on about one thread), and the top's sign-off step about 1 h
  35 min (top_signoff_13). The slow passes are spent in one window, x = 2,600 to 2,800 um and
  y = 2,600 to 2,800 um, the upper end of the upright link FIFO strip against the die's top
  edge (not the corner where the strips meet, where the global route overflows), on
  `g_link[5].u_fifo`'s nets. The round changes 20 cells there, 15 of them capture-skew
  buffers on that FIFO's registers, and the window's cells fill 69% of it. From 3e03088 a cell
  that only had pins moved to other nets routes only those pins' nets again (847 nets instead
  of 3,354, 39 instead of 672 over 1 mm); the round's passes from the third on fell alike with
  and without that change, and its routing still had 6 violations after 2 h 15 min
  (`runs/top_route_20.rst`), so it does not cure the window. A probe in which the registers
  of one clock net share one capture-skew buffer (32 buffers instead of 73, same estimate)
  left fewer violations through pass 10 and more after pass 11, at about the same time a
  pass; it is not in the flow, since its routed timing was not read. The floorplan's density at the upper
  end of the strip was not changed.
* The top's die-area goal (1.385e7 um2, locked) is unmet on release 1.1's outline, which
  release 1.3 uses, and is listed in `signoff/pending`; with it open, `make signoff` cannot
  pass at the top and `--release` cannot pass there either.
* Release 1.2 (section Release 1.2) is deferred: the planned outline of 87 steps does not
  route, and 92 steps, which route, miss setup on `stub_ready` by about 1 ns.
* A gap in the top runs, found by a probe (`runs/top_route_17.rst`): a range verdict whose
  indices of the open range did not wrap at 128 passed all twelve top runs. It misjudges only a
  word of the older of two open events (`CLOSE_DELAY` 2) judged while the newest event is 0, and
  no run sends such a word. The verdict of the RTL was not changed; the probe's verdict was
  caught only by a proof against it.
* Mutant survivors of release 1.4's top draw: 22, 105 and 106 in the link FIFO's clear
  handshake and 109, the merge bank's unreachable bit 4, left for the reasons given in `runs/mutants_2.rst` (release 1.3's draw: 23, 105
  and 106). The case `read_write`, which
  catches mutant 94, rests on a timing window of 4 to 10 link cycles in the store, so a change
  of pipeline depth could weaken it without failing it.
* The top's global route leaves an overflow of 89 (Metal3 22, Metal5 67) before detailed
  routing (top_route_12), where release 1.0's left 12 and the plan asks for none. Detailed
  routing ends with no violation and the layout passes sign-off, but the congestion was not
  mapped on this layout.
* The partition's global-route and final stages, and the released top's clock tree and
  global-route stages, choose the port reference before their parasitics (review F35). The
  flow of release 1.2 makes the top's choice on the estimated parasitics, not yet in a
  released layout. The partition's
  global route read setup 0.36 ns above its extraction, and its setup margin is thin
  (+0.022 ns at slow, against +0.298 ns in release 1.0, `runs/partition_signoff_7.rst`).
* Release 1.1's top setup margin is +0.065 ns, on the `stub_ready` input into the stub queue. The pin
  stands in the channel below the hub, which has no rows, so its first buffer sits 1.16 mm
  from it and the chip's driver sees that wire (top floorplan note, section Pins).
* Port register skew keeps 9 ps under its bound on `link_clk` (`g_link[8].u_fifo/ready_register`
  at 3.358 ns against a mean of 3.850 ns) and 23 ps on `clk` (top_signoff_12).
* The top's databases did not repeat byte for byte in every build: in one of four clean builds
  of the grid stage the top's `pdn.odb` stored its grid shapes in another order (340 bytes, same
  DEF), which carried into the later databases. The release run and the second build agree.
  Cause not found (review F33, `runs/repeat_1.rst`).
* The allocator fix (`flow/align_malloc.c`) rests on the runs of `runs/repeat_1.rst`; the sum
  in OpenROAD that hangs on alignment was not found. A rebuild with other tool versions was not
  tried, and the hand-off folders of the two builds were not compared (their views were). A
  clean rebuild of 88bf135 on the replaced build machine equals the release run in all 25
  compared files, GDS and final netlists of both levels included (`runs/repeat_1.rst`,
  section Rebuild on a replaced machine).
* The top's fences hold their cells only loosely (review F34, DR15). On release 1.1's placed
  top 552 of 5,089 `edge_links` cells lie outside their strip, the worst 1,393 um. The flow of
  release 1.2 sizes the strips with their ties and joins new cells to their fences, and on its
  placed top 273 of 4,764 lie outside, the worst by 28 um; `make top-fence-check` still fails.
* The LVS short of a release 1.0 era layout (`_0427_` with `net25709`, top_signoff_7, review
  F31) has not recurred; its cause was never found.
* The top's floorplan checks on the placed top (`make top-check ci-top-checks`) run in `make
  signoff` only, since they need the placed top.
* Survivors of the mutant runs are listed with their reasons in `runs/mutants_2.rst` (top
  survivors 7, 21, 106 and 107 in top_signoff_12). Control mutant 107 of the top (the link
  FIFO's clear acknowledge) only makes `link_ready` rise four cycles sooner after a link reset,
  which the interface bounds from above only, so no run written from the interface catches it.

## Release 1.4 (RTL repaired; layout under way, not signed off)

Release 1.4 is release 1.3 with two more repairs of the link FIFO and the aligner, on the same
outline, flow and partition. Both concern close tokens that passed a waiting head and withdrew
verdicts of words of open events (`runs/repairs_2.rst`, `runs/repairs_3.rst`).

* **RTL (7080a22):** the FIFO's held flag is registered from the counts after the edge, so it
  falls with the take of the last word judged before the range step (eb8e481). While no event
  is open, after power-up or a core reset, the FIFO judges no word: its judge pointer follows
  the read pointer, and the words held then are judged against the first strobe's range, as
  words arriving at it. A waiting head therefore never has held words behind it, and a close
  token always waits until the held words have left; no verdict is withdrawn (interface,
  section Words and the open range; specification, section Top-level pipeline). A one-hot copy
  of the judge pointer that 225ee0a added shortened nothing on the layout and was taken out
  again (7080a22).
* **Testbench:** `close_at_head` (360 rounds) and `reset_head` (48 rounds) failed on 2208496
  and pass on eb8e481; `reset_chain` (24 rounds) and `reset_first` (42 rounds) failed on
  948c7bf (`LATE_DROPS` 4 and 1 in every round) and pass on 225ee0a and 7080a22. `reset_head`'s word two
  events ahead of the first strobe's event is now dropped as early, the one changed
  expectation of an existing check (`runs/repairs_3.rst`). On 7080a22: all twelve top runs
  pass; mutants 29 of 30 and 17 of 20, lines 735 of 735, branches 351 of 352 (`signoff run
  --only lock,design,bench,coverage,mutants`); `make sustained-rtl` passes (656 of 656 stubs,
  45.00 cycles a slot, no seed dropped, lone-seed latency 6 cycles).
* **Flow:** release 1.3's flow and settings, with one change at 3e03088: in the ECO stage and
  the fix round, a cell that kept its master and place but had pins moved to other nets has
  only those pins' old and new nets routed again, where it had all its nets routed again
  (`runs/top_route_20.rst`). Its ECO stage and fix round (`flow/top_eco.tcl`,
  `flow/top_eco_fix.tcl`) are stages of `make` that this layout runs too. The tree holds no other ECO script or patch, so none stands outside the build and
  CI; release 1.2's flow stays at 0efc9e8 (section Release 1.2).
* **Layout:** the first release run of release 1.4, a clean clone of eb8e481
  (`runs/top_route_16.rst`), was stopped in its first ECO round, since its RTL lacks the second
  repair. A clean clone of 225ee0a (`runs/top_route_17.rst`) was stopped in detailed routing:
  its global route read -1.347 ns with an overflow of 152, on `g_link[5].u_fifo`'s judge path.
  Their figures are kept in those records only. The release run of 7080a22, a clean clone with
  an empty `build/` started at 20:16 UTC on 2026-12-25 by `make -k -j2 signoff THREADS=8
  TOP_THREADS=12` (`runs/top_route_18.rst`), ended with its build machine in the first ECO
  round. A clean clone of 99ad150 (the RTL, testbench and flow of 7080a22), started at 23:37 UTC
  on the replacing machine with the same command (`runs/top_route_19.rst`), repeated
  top_route_18 to the first ECO round's repair. Its partition equals release 1.1's and passed
  its sign-off step; its top placed at +0.057 ns and globally routed at -0.193 ns, hold
  -0.168 ns, with an overflow of 27, and detailed routing ended with no violation. The first
  ECO round started from -0.890 ns and ended with no routing violation and no antenna net after
  2 h 47 min; the second started from -0.235 ns (hold +0.001 ns at fast) and ended with no
  routing violation and no antenna net; the third started from -0.297 ns on its extraction,
  against the second's estimate of +0.100 ns, and was routing when that machine's session
  ended. On a third machine, a clean clone of 90ba717 (`runs/top_route_20.rst`, started at
  14:05 UTC on 2026-12-26, moved on to 3e03088 in the first ECO round) repeated top_route_19
  at every stage up to detailed routing, and its partition passed its sign-off step again; its
  first ECO round, with the ECO rule of 3e03088, was in its stubborn-tile passes with 6
  violations left after 2 h 15 min of detailed routing when the session ended.
* **Not yet run:** the top's final layout of release 1.4, its sign-off step, `make handoff`,
  `--release` of the top and `make sustained-netlist-top` on its netlists. The top will end
  SIGNOFF OPEN at best, since the locked die-area goal (1.385e7 um2) stays listed in
  `signoff/pending` on release 1.1's outline (1.5818e7 um2), so `--release` cannot pass at the
  top.

## Release 1.3 (partition signed off; top SIGNOFF OPEN on the die-area goal)

Release 1.3 is the repaired top on release 1.1's outline and flow, with release 1.1's
partition (its build repeats: final netlist c8b2589e1546d50a4037fbd7be02ffad, GDS
81a5823151797f14b5d1edfd166a2e14).

* **RTL:** event control refuses a strobe while eight accepted events have not been sent or
  dropped by the sorter; the sorter's outputs to the stub queue and the counters are cleared by
  the incoming core reset; each link FIFO judges its words on arrival (`ncr_range_verdict`) and
  keeps the verdict with the entry, and the aligner holds close tokens until the words judged
  before a range step have left (interface, sections Events, Words and the open range, and
  Resets; specification, section Top-level pipeline).
* **Testbench:** the top runs `overload`, `reset_edge` and `rated_late` failed on the RTL before
  each repair and pass after it; two more cases (`mixed_queue`, `reset_queue`) hold mixed
  verdicts in every FIFO, across a core reset too. The sign-off command allows twelve runs, so a
  run may chain several tests (specification, section Verification). The case `read_write`
  catches mutant 94, whose held writes keep a close token at the crossbar
  (`runs/mutants_2.rst`). Top mutants 29 of 30 and 18 of 20, lines 736 of 736 and branches 348
  of 349 (`signoff run --only lock,design,bench,coverage,mutants` on d36c05d).
* **Flow:** release 1.1's top flow and settings (88bf135), with one fix of the ECO's
  capture-skew step (2435587). The ECO stage resumes after its last finished round (fa1a4c8,
  no stage key changed), and its hold margin is 0.05 ns (d0ddbc1). A fix round follows the
  ECO stage (f59b557, `flow/top_eco_fix.tcl`): the ECO round once more at a setup margin of
  0.05 ns, which also sizes up the driver of any pin that the extraction still puts over its
  slew limit.
* **Partition:** signed off. The release run (`runs/top_route_15.rst`, a clean clone of 5aab0a4
  with an empty `build/`, 2026-12-25) built it from RTL equal to release 1.1's, passed its
  sign-off step (partition_signoff_9) and, after `make handoff-partition`, `signoff run
  --release` (partition_release_4, SIGNOFF PASS, 29 passed, record 16 of 16). Its six sustained
  runs pass on that netlist (`runs/sustained_1.rst`).
* **Top layout:** built in the same release run, resumed at d0ddbc1 and at f59b557. The top
  placed at +0.056 ns, globally routed at +0.005 ns with an overflow of 35, and routed with no
  violation. Its three ECO rounds read -0.620, -0.473 and -0.033 ns of setup on their
  extractions and left -0.035 ns and one macro pin at 0.64 ns of slew (limit 0.60), the only
  two misses of a sign-off step on that layout. The fix round mended both: +0.019 ns setup at
  slow, +0.042 ns hold at fast, no slew miss (`runs/top_route_15.rst`). Both sustained loads
  pass on the final netlists (`runs/sustained_1.rst`).
* **Hashes (MD5), release run at f59b557:** top synthesized netlist
  3d0c6a3b4cf115d69e2d8d5ad7b58b42, final netlist 2ce09a16ddaeda15d5d8a96a597b4b31, GDS
  3b9c813d39bbb4fea6ceba14c186ff67; the partition's are release 1.1's (above). A second build
  of release 1.3 was not made, so its repeat is not shown.
* **Top sign-off:** SIGNOFF OPEN, 28 passed, open: goals (die area 1.5818e7 um2 against the
  locked 1.385e7 um2, listed in `signoff/pending`); every other check passed, DRC and LVS
  clean, setup +0.019 ns, hold +0.042 ns (top_signoff_13, `runs/top_signoff_13.rst`). The
  project's top-check, top-scan-sim (12 chains, 21,548 flip-flops), xcheck-netlist and
  flat-timing steps passed, so `make signoff` ended with that one step not passing. After `make
  handoff`, `--release` ended SIGNOFF FAIL on the same goal, 29 passed, record 16 of 16
  (top_release_2).

## Release 1.2 (deferred)

Release 1.2 was to put the same design on the smallest outline that routes and closes. It is
deferred, and its flow stays at commit 0efc9e8, outside the current build: the die derived
from the partition's abstract, stub port rows at the foot of the channel below the hub, link
strips sized at density 0.50 with legalization back into the fences, and checks of the notch
crossings, fences, pin reach and region budgets (review rows DR13 to DR17). On 92 grid steps
(5564.16 x 2782.08 um, 1.5480e7 um2) its global route ended with no overflow, but setup on
`stub_ready` into the stub queue read -1.060 ns on the routed top's extraction and -1.173 ns
after the first ECO round, and the run was stopped. The planned 87 steps did not route, and
91 steps left an overflow of 23 (`runs/top_place_8.rst`, `runs/top_place_9.rst`). The die-area
goal of the locked limits (1.385e7 um2) is therefore unmet and listed in `signoff/pending`.

## Release 1.1

* **Name:** release 1.1 of `ncr_top` with its four `ncr_partition` copies, released and signed
  off at both levels. It differs from release 1.0 in the flow only (the RTL is the same), so
  both levels are new layouts.
* **Commit:** 88bf135. The second release run is a clean clone of it, and its figures are the
  table's. The commits after it change records and documents only, which the build does not
  read. The first release run (e6bd0e9, resumed at a2fe219) gave the same partition and a top
  that failed sign-off (top_signoff_10), which led to the ECO stage of f75f86f and 88bf135.
* **What changed:** the build repeats (review F33, `runs/repeat_1.rst`). Synthesis sorts the
  design after `splitnets`; Yosys and every layout stage start in a fixed environment;
  OpenROAD runs with a 64-byte-aligned allocator preloaded (`flow/align_malloc.c`) and from a
  stage folder under `/tmp` whose path has one length for every clone (`flow/stage.mk`); Tcl
  lists of cells are sorted by database id; each stage runs at a thread count fixed in its
  settings, placement and the top's floorplan and power grid at one; GDS files carry no write
  date. `make synth-repeat`, `make place-repeat` and the top's floorplan checks on its
  floorplan database run in CI. The top's ECO stage reads the SDC again after the extraction
  (review F35), mends its own weak buffers, slow clock pins and early capture clocks
  (`runs/top_eco_8.rst`).
* **Sign-off:** in the second release run, `make -k -j2 signoff THREADS=8 TOP_THREADS=12` from
  a login shell, started 05:54 UTC on 2026-12-23, stopped in the top's detailed routing by the
  end of a session and resumed at 07:22 UTC from that stage, ended `make signoff: PASS` 180
  minutes after the resume (about 4 h 20 min in all). The partition passed its whole run twice
  in it (partition_signoff_7) and the top once (top_signoff_12, SIGNOFF PASS, 29 passed); top
  floorplan check, scan shift, four-state check and flat timing passed. `make handoff`, then
  `signoff run --release` on each level of that run: partition_release_3 (29 passed) and
  top_release_1 (30 passed), SIGNOFF PASS with record 16 of 16 at each. The command did not run
  the kit's extra DRC rules at this size, and density is not checked.
* **Repeat:** the second release run and a second clean build (another clone, HOME under `/tmp`,
  not a login shell) are equal at every stage of both levels, from synthesis to GDS
  (`runs/repeat_1.rst`, hashes there). A third clean build, on the machine that replaced the
  release run's, equals them as well (25 files, 2026-12-23). One earlier build of the grid stage stored the top's
  grid in another order (Open).
* **Hashes (MD5):** partition synthesized netlist 4f7ec72773ff45f984bea580bc58813b, final
  netlist c8b2589e1546d50a4037fbd7be02ffad, GDS 81a5823151797f14b5d1edfd166a2e14; top
  synthesized netlist 5c8d0522278fc061cd50a3519e00b906, final netlist
  3a6ee52dadaeb28d41f1038a5b764600, GDS 55d27747042f5b6f8190426b0246bf3e. These are
  `build/LEVEL/final.v` and `final.gds`; `make handoff` lists the SHA256 of every view it
  writes in `SHA256SUMS`.
* **Rebuild:** in a clean clone, with `build/` empty: `make -k -j2 signoff THREADS=8
  TOP_THREADS=12`, then `make handoff`, then `signoff run signoff/ncr_partition.toml --release`
  and `signoff run signoff/ncr_top.toml --release` (5 and 14 minutes). THREADS and TOP_THREADS
  set only the checks and reports; the layout does not depend on them. The build needs `gcc`
  for the allocator and `rsync` for the stage folder. On a 15-core machine the whole make takes
  about 4.5 hours. A run that stops resumes from its last finished stage with the same command,
  and from fa1a4c8 the top's ECO stage resumes from its last finished round.
* **Views:** `make handoff` writes 14 views of each level into `build/handoff/`, listed in the
  integration notes (`doc/integration.rst`) with release 1.1's clock latencies, port skew, IR
  drop and scan chains.
* **Still open:** the Open items above.

## Release 1.0

* **Name:** release 1.0 of `ncr_top` with its four `ncr_partition` copies.
* **Commit:** e506ca6. A clean clone of it, with an empty `build/`, ran the `make signoff` whose
  figures this README gives as of that commit (its flow files equal fa20706's). The commits
  after it up to release 1.1 change records, documents, the hand-off's abstract read-back and
  the check `make synth-repeat`, none of which the build runs.
* **Figures:** partition setup +0.298 ns and hold +0.052 ns (partition_signoff_5); top setup
  +0.107 ns, hold +0.042 ns at fast, clock slew 93.1 ps at typ, IR drop 0.2525%, power
  188.31 mW (top_signoff_8).
* **Sign-off:** SIGNOFF PASS at both levels in that run (partition_signoff_5, top_signoff_8),
  and every project step passed (`make signoff: PASS`, 401 minutes). `signoff run --release`
  passed on the partition's release layout (partition_release_1, 30 passed). At the top it
  passed on a rebuild of the same commit (top_signoff_9, 31 passed, record 16 of 16 against
  the release run's figures), whose partition passed its own whole run and `--release`
  (partition_signoff_6).
* **Rebuild:** in a clean clone, from a login shell, with `build/` empty:
  `make -k -j2 signoff THREADS=8 TOP_THREADS=12` (401 minutes on the release machine, 15
  cores), then `make handoff`, then `signoff run signoff/ncr_partition.toml --release` and
  `signoff run signoff/ncr_top.toml --release` (13 and 27 minutes on the rebuild). A rebuild
  gives a layout of its own (review F33), which its own sign-off runs judge. The rebuild of
  2026-12-22 on another machine passed the partition's whole run and `--release` and the top's
  `--release` (partition_signoff_6, top_signoff_9); the project's own steps (flat timing, scan
  shift, four-state, floorplan checks) were not run on it.
* **Views:** `make handoff` writes 14 views of each level into `build/handoff/`, listed in the
  integration notes (`doc/integration.rst`) with the stage and run of each.
* **Known limitations:** the next section, and the Open items above.

## Known limitations

* The top's die is set by the wiring under the notch, not by its cells. About 650 nets cross
  the notch line on every outline tried, and the spine of release 1.1 (253 um) carries them
  with a global-route overflow of 89 just right of the notch corner. The dead-cell mask is not
  the cause, since its registers already stand beside their partitions. The planned outline,
  12.5% smaller, does not route yet (top floorplan note, section Die size;
  `runs/top_congestion_1.rst`, `runs/top_place_8.rst`).
* Figures that rest on the SRAM's behavioural model (the sustained runs on netlists) show cycle
  behaviour only, and the SRAM's timing rests on static timing.
* The partition's abstract carries no antenna figures, so sign-off's antenna check of the top
  does not see the partitions' inputs; the top places a diode beside each of them.
* A rebuild of release 1.0 does not repeat its layout (review F33). Release 1.1's flow does on
  this machine's tool versions, shown by the second release run and a second clean build,
  equal at every stage of both levels through GDS and views (`runs/repeat_1.rst`). The layout
  stages write into `/tmp/ncr-stage-*` (the scripts' copies) and preload a small allocator
  built from `flow/align_malloc.c`.
* Sign-off's DRC leaves out the deck's density rules, and `--release` leaves out the kit's extra
  rules at this size; the whole runs of the release run (partition_signoff_7, top_signoff_12)
  ran them and passed.
* The `stub_ready` input's first buffer sits 1.16 mm from its pin (Open above).

## Tools

The project needs these tools, as installed on the build machine: `signoff` (the sign-off
command, the only judge of sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and the
flow platform in `$FLOW_HOME`, `gcc` (the allocator that the layout stages preload) and `rsync`
(the stage folder under `/tmp`). `make model` also needs Debian's `rumur`.

| command | does |
|---|---|
| `make setup` | removes the withdrawn 1024x64 SRAM views from the installed kit; safe to repeat |
| `make` | rebuilds every result from the committed files |
| `make -j2 signoff` | rebuilds both levels, runs `signoff run` on each and the project's own checks on the final databases, and fails unless every step passes (summary in `build/signoff-summary.txt`). A level that passes has its figures written to `runs/signoff.csv`. |
| `bash .ci/run` | the test command, which CI runs |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make -f mk/bench.mk bench-local` | builds and runs both benches with Verilator |
| `make partition-scan-sim` | the scan shift simulation on the partition's final netlist |
| `make top-scan-sim`, `make xcheck-netlist` | scan shift and four-state reset on the top's and partition's final netlists |
| `make flat-timing` | flat timing of the top with every partition copy, from both levels' sign-off folders |
| `make top-check` | the top's floorplan targets on its placed database |
| `make top-crossings` | nets across the notch line and each partition edge against the spine's usable tracks, on the placed top |
| `make top-regions` | area budget and density of each region of the placed top |
| `make top-fence-check STAGE=place` | every fenced cell inside its strip, on any stage's database (`make top-fence-check-bad` is its negative test) |
| `make top-pin-reach STAGE=place` | each top pin's distance to its first cell, on any stage's database |
| `make top-congestion-map` | draws the top's global-route congestion map to `runs/ncr_top_congestion.png` |
| `make synth-repeat` | both levels synthesized in four environments side by side, which must give one netlist each (in CI) |
| `make place-repeat` | the partition's placement twice from one database, which must give one database, with its negative test (in CI) |
| `make stage-repeat LEVEL=ncr_top STAGE=cts` | any stage of either level twice from its input in `build/`, compared byte for byte |
| `flow/compare_builds.sh A B` | two `build/` folders' netlists, stage databases and GDS compared byte for byte |
| `make ci-top-floorplan` | the top's floorplan checks on its floorplan database, with their negative tests (in CI) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (`doc/integration.rst`) |
| `make sustained-rtl`, `make sustained-netlist` | the planned load on the RTL and on the final netlists (`runs/sustained_1.rst`) |
| `make top-views TOP_FINAL_SOURCE=route` | the top's final stage straight from detailed routing, without the ECO stage (`TOP_FINAL_SOURCE=eco`: without the fix round) |

`build/` holds every result. A stage rebuilds when the content of its inputs changes.

## Contents

| folder | holds |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking benches of partition and top |
| `model/` | the reference model and the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with their settings |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, floorplans, design review, models note |
| `runs/` | the table of runs, run records and layout pictures |
| `tests/cases/` | test inputs generated by the reference model |
