# Sukhothai-NCR

The neighbour-cluster stub router of the pixel-tracker sector trigger ASIC. It takes clusters
from twelve pixel links, stores them as 3-bit cells in a grid of 128 events, searches a 3x3
window around every seed for a local maximum, and sends the 16 highest-charge stubs of each
event on a 64-bit valid/ready port. It is built on IHP SG13G2 at a 115 MHz core clock, as a
top level (`ncr_top`) and four copies of one hardened partition (`ncr_partition`), with 18
SRAMs of the 512x64 shape in an L-shaped outline.

![Top-level layout on the L outline: the final database of the release 1.0 run, after the third ECO round of top_eco_6](runs/ncr_top_route.png)

## Targets and measured figures

Both levels are **signed off** in **release 1.0** (section Release 1.0), whose top figures below
stand. **Release 1.1** (section Release 1.1) rebuilds both levels with a flow made to repeat byte
for byte (two clean builds equal; a third differed in the order of the top's grid records, see
Open), and is **not yet signed off at the top**. Its first release run (a clean clone of
e6bd0e9 with an empty `build/`, started 22:13 UTC on 2026-12-22, resumed at a2fe219 from the
top's ECO stage) and a second clean build gave both levels byte for byte, from synthesis to GDS
and views (`runs/repeat_1.rst`). Its partition passed its whole sign-off and `signoff run
--release` (partition_signoff_7, partition_release_2), but its top fails sign-off on setup
(-0.160 ns, `stub_ready` into the stub queue) and on the clock slew of one pin (164 ps at typ)
(top_signoff_10, `runs/top_eco_8.rst`). The top's ECO stage was changed for both (f75f86f and
88bf135). A run of f75f86f, started 04:51 UTC, was stopped in the top's detailed routing once
88bf135 was made; the second release run, a clean clone of 88bf135 with an empty `build/`,
started at 05:54 UTC on 2026-12-23 and was in the partition's build when this README was
written. `signoff/pending` is empty. Figures that name e6bd0e9 or a2fe219 belong to
release 1.1; figures that name fa20706 or an earlier commit belong to release 1.0 or an earlier
layout.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained event slot, partition | at most 45 cycles | 29 cycles | partition_signoff_7 (bench `sustained`), e6bd0e9 |
| planned load (28 writes, 16 stubs a slot), partition, back to back | at most 45 cycles a slot | 29.0 at `close_delay` 1, 36.4 at 2 (largest 39) | sustained_1 (RTL and release 1.0 netlists), f4c2fd8 and fa20706; not run on the release 1.1 netlists |
| planned load, strobe every 45 cycles | no slot late, no seed dropped | 0 late, 0 dropped, seed queue peak 33 of 64 | sustained_1 (RTL and release 1.0 netlists), f4c2fd8 and fa20706 |
| seed issue to stub, lone seed | at most 6 cycles | 6 cycles | partition_signoff_7 (bench `latency`), e6bd0e9 |
| drops in the sustained workload | 0 | 0 (`bench_dropped`) | top_signoff_8, fa20706 |
| stubs sent under the planned load, top | 656 of 656 | 656, 0 events dropped, stub port busy 36% | sustained_1 (RTL and release 1.0 netlists), f4c2fd8, 22e22aa and fa20706 |
| partition cells, buffers and ties aside | about 16,000 | 15,930 | partition_signoff_7, e6bd0e9 |
| top cells, partitions aside | about 42,000 (at most 84,000 placed) | 41,744 cells, buffers and ties aside (the release run's netlist); 72,347 placed on the rebuild, 105,540 over all levels | top_signoff_8 (`size` passes) and top_signoff_9 (rebuild of e506ca6's flow, f443863) |
| partition die area, bounding box | at most 1.78e6 um2 | 1.7794e6 um2 | partition_signoff_7, e6bd0e9 |
| top die area, bounding box | at most 1.582e7 um2 | 1.5818e7 um2 | top_signoff_8, fa20706 |
| partition setup slack, slow corner, signed-off parasitics | 0 ns | +0.022 ns (flow extraction +0.022 ns) | partition_signoff_7, e6bd0e9 |
| partition hold slack, worst corner | 0 ns | +0.063 ns (fast) | partition_signoff_7, e6bd0e9 |
| partition DRC, LVS, antennas, routing, slew | clean | clean (clock slew 102.1 ps at typ) | partition_signoff_7, e6bd0e9 |
| partition static IR drop | at most 1% | 0.234% (VDD), 0.105% (VSS) | partition_signoff_7, e6bd0e9 |
| partition port register skew, slow | at most 0.5 ns | 0.163 ns | partition_signoff_7, e6bd0e9 |
| partition utilization | 52% at the start | 51.99% at the floorplan | partition_route_11, e6bd0e9 |
| partition power, sustained workload | | 33.24 mW | partition_signoff_7, e6bd0e9 |
| top setup slack, slow, signed-off parasitics | 0 ns | +0.107 ns (flow extraction +0.028 ns) | top_signoff_8, fa20706 |
| top hold slack, signed-off parasitics | 0 ns | +0.042 ns fast, +0.100 ns typ, +0.248 ns slow (flow extraction +0.042 ns fast) | top_signoff_8, fa20706 |
| top slew, slow | at most 2.507 ns | within | top_signoff_8, fa20706 |
| top load capacitance and fanout | within the limits | within | top_signoff_8, fa20706 |
| top clock slew, typ | at most 150 ps | 93.1 ps | top_signoff_8, fa20706 |
| top port register skew, slow | 0.5 ns for clk and link_clk, 0.522 ns for s_axi_aclk | clk 0.396 ns, link_clk 0.405 ns, s_axi_aclk 0.460 ns, no register over | top_signoff_8, fa20706 |
| top global-route overflow before detailed routing | 0 | 12 | top_route_10, fa20706 |
| top detailed-route violations and antennas after routing | 0 | 0 and 0, after routing and after each ECO round | top_route_10 and top_eco_6, fa20706 |
| top routing check and antennas, sign-off | clean | clean (the partitions' inputs carry no antenna figures) | top_signoff_8, fa20706 |
| top DRC | no error | clean (the deck's density rules not checked; partitions and SRAMs checked at their own level) | top_signoff_8, fa20706 |
| top LVS | clean | clean (1 short on the earlier layout of top_signoff_7, review F31) | top_signoff_8, fa20706 |
| top static IR drop | at most 2% | 0.2525% (VDD), 0.1328% (VSS) | top_signoff_8, fa20706 |
| top power, sustained workload | | 188.31 mW, each partition at 33.47 mW | top_signoff_8, fa20706 |
| top scan chains | one clock each | 3712, 3711 (clk), 2328 (link_clk), 1132 (s_axi_aclk), no lockup latch | top_place_7 |
| top scan shift, routed netlist | every chain | every chain passes (21,087 flops) | release run's top-scan-sim step, fa20706 |
| channels between partitions | at most 50 um | 38.4 um | top floorplan check on the floorplan database in CI, e6bd0e9 |
| mutants, partition | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | partition_signoff_7, e6bd0e9 |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | top_signoff_8, fa20706 |
| line and branch coverage | 90% | partition 100% and 100% (partition_signoff_7, e6bd0e9); top passes (top_signoff_8, fa20706) | partition_signoff_7, top_signoff_8 |
| four-state reset check, top | no unknown control output | passes on the RTL and on the release layout's final netlists | release run's xcheck-netlist step, fa20706 |
| flat timing across the hierarchy, both modes, three corners | 0 ns | passes | release run's flat-timing step, fa20706 |
| rebuild, second clean clone | equal byte for byte | both levels equal at every stage, synthesis to GDS and views (25 files; SPEFs equal but for their write date); the layout fails the top's sign-off | repeat_1, a2fe219 (flow of e6bd0e9 up to detailed routing) |
| release bars (`signoff run --release`) | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 29 passed, record 16 of 16 (partition_release_2, a2fe219); top of release 1.1: not run, its layout fails sign-off (top_signoff_10) | partition_release_2, top_signoff_10 |

## Status

The RTL is frozen at commit a15433b (see the specification, section RTL freeze). An RTL change
after it names its reason in the commit message.

Closed:

* The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration
  notes and the design review, with a row and a covering run for every finding.
* Two Murphi models of the store protocol, which pass (`make model`, outside CI).
* The reference model, the generated test cases and the self-checking benches of both levels,
  which pass with coverage and meet both mutant bars at both levels.
* The sustained run on the rebanked store (`make sustained-rtl`, `make sustained-netlist`):
  45 cycles a slot hold at both close delays with no seed dropped, on the RTL and on the
  final netlists of release 1.0 (`runs/sustained_1.rst`). The specification derives the margin
  (section Macro load per slot). It was not run on the release 1.1 netlists.
* Release 1.1's partition, from RTL to GDS and hand-off views, signed off by a whole `signoff
  run` in its release run (partition_signoff_7, SIGNOFF PASS, again on the resumed run), with
  its floorplan check and scan shift as steps of the same run, and by `signoff run --release` on
  that run's layout after `make handoff-partition` (partition_release_2, SIGNOFF PASS, 29
  passed, record 16 of 16).
* The build repeats (review F33, `runs/repeat_1.rst`): both levels' syntheses give one netlist
  from any environment (`make synth-repeat`, in CI, fails on the 1.0 flow), the partition's
  placement repeats (`make place-repeat`, in CI, with its negative test), and two clean builds
  of one flow in other folders with other HOME gave both levels byte for byte at every stage,
  synthesized netlists, every stage database, DEF, final netlists, GDS and the hand-off views
  (`flow/compare_builds.sh`: 25 files equal; the extractions differ in their write date only).
* The top's ECO stage times port paths against the register that sign-off does (review F35):
  it read the SDC before the extraction, so its port reference lay 0.46 ns off and its rounds
  repaired false misses (`runs/top_eco_8.rst`).
* The flow's parasitics: the top's flow extraction reads sign-off's setup and hold slack to the
  picosecond, and its estimates use per-layer RC fitted to that extraction
  (`runs/rc_correlation_1.rst`); the release 1.1 partition's final extraction equals
  sign-off's to the picosecond (partition_signoff_7).
* The top's floorplan checks run in CI on its floorplan database, fences included
  (`make ci-top-floorplan`, `runs/top_floorplan_check_2.rst`); those that need the placed top
  run in `make signoff`.
* `make handoff` writes the hand-off views of both levels (`doc/integration.rst`) and reads each
  abstract back in OpenROAD (review F21).
* Release 1.0 (section Release 1.0).
* CI (`.ci/run`): clean clones of a2fe219, f75f86f and 0210319 (which holds 88bf135's flow)
  passed it (9 passed, 0 failed; 12, 13 and 11 minutes beside the builds); the commits after
  0210319 change the README and records only.

Open:

* Release 1.1's top is not signed off. The first release run's top (top_eco_8, a2fe219) fails
  sign-off (top_signoff_10): setup -0.160 ns at slow (`stub_ready` into
  `u_stub_queue/head_valid`, 9 endpoints, 0.351 ns in all) and the clock slew of one register
  (164 ps at typ against 150 ps; the tree builder left it on an upper tree net). Its ECO
  rounds did not converge: each extraction read 0.14 to 0.15 ns below the repair's estimate,
  because of the repair's own chains of `sg13g2_buf_1` on long wires.
* The ECO stage now takes those rebuffers out and does not use `sg13g2_buf_1`, buffers clock
  pins over 0.2 ns of slew at slow, and clocks early capturing gates and flip-flops later where
  their launched paths, hold and port skew allow (f75f86f, 88bf135). Tried one round at a time
  on the release run's layouts, successive trial rounds reached -0.035, -0.049, -0.040 and
  finally +0.047 ns on extraction (hold +0.084 ns), where the stage had reached -0.164 ns
  (`runs/top_eco_8.rst`). The whole stage as committed (88bf135), run from the first release
  run's `route.odb` in the second build's clone, reads setup +0.065 ns and hold +0.062 ns on
  the extraction after its second round (TNS 0); its third round, final stage and GDS were
  running when this README was written, and sign-off has not read that layout.
* The second release run (clean clone of 88bf135 at `/var/cache/ncr-release3/ncr`, started
  05:54 UTC on 2026-12-23) must resume from its last finished stage with the same command, then run the top's sign-off,
  `make handoff` and the top's `--release`; its second build compared with it. The integration
  notes' figures are release 1.0's until then.
* The top's clock tree and global-route stages, and the partition's global-route and final
  stages, still choose the port reference before their parasitics (review F35).
* The top's databases did not repeat byte for byte in every build: one clean build (of
  f75f86f) stored the top's grid shapes in another order in `pdn.odb` (340 bytes), with the same
  DEF, and that order carried into the later databases, whose DEF stayed equal as far as
  compared (placement, clock tree); the next clean build gave the first builds' `pdn.odb`
  again. Cause not found (review F33, `runs/repeat_1.rst`).
* The top's link_clk port register skew was 0.497 ns against sign-off's 0.5 ns on the first
  release run's layout (top_signoff_10, an early register, `g_link[8].u_fifo/ready_register`);
  the ECO stage's new clock buffers raise the mean slightly and so that lead.
* The top's fences hold their cells only loosely: on the placed top, 552 of 5,089
  `edge_links` cells lie outside their strip, the worst 1,393 um, and the strips are sized
  before the tie cells go in (review F34). Timing, routing and sign-off pass with it.
* The partition's setup margin is thin in release 1.1 (+0.022 ns at slow, against +0.298 ns in
  release 1.0): the global route's estimate read 0.36 ns more than the extraction
  (`runs/partition_signoff_7.rst`).
* The allocator fix (`flow/align_malloc.c`) rests on the runs of `runs/repeat_1.rst`; the sum
  in OpenROAD that hangs on alignment was not found. A rebuild on another machine or with
  other tool versions was not tried.
* The LVS short of a release 1.0 era layout (`_0427_` with `net25709`, top_signoff_7, review
  F31) has not recurred; its cause was never found.
* The `stub_ready` pin stands in the channel below the hub, which has no rows, so its first
  buffer sits 1.16 mm from the pin and the chip's driver sees that wire (top floorplan note,
  section Pins).
* The top's floorplan checks on the placed top (`make top-check ci-top-checks`) run in `make
  signoff` only, since they need the placed top.
* Survivors of the mutant runs are listed with their reasons in `runs/mutants_2.rst`. Control
  mutant 107 of the top (the link FIFO's clear acknowledge) only makes `link_ready` rise four
  cycles sooner after a link reset, which the interface bounds from above only, so no run
  written from the interface catches it.

## Release 1.1

* **Name:** release 1.1 of `ncr_top` with its four `ncr_partition` copies, **not yet
  released**: its partition is signed off, its top is not. It differs from release 1.0 in the
  flow only (the RTL is the same), so both levels are new layouts.
* **Commits:** the flow of e6bd0e9 makes the build repeat; a2fe219 makes the top's ECO and final
  stages choose the port reference on the extraction; f75f86f and 88bf135 change the
  top's ECO stage again (weak rebuffers, clock sink slew, capture skew). The first release run
  ran e6bd0e9 to the top's third ECO round and resumed at a2fe219 from the ECO stage; the
  second release run is a clean clone of 88bf135 and resumes at that commit.
* **What changed:** the build repeats (review F33, `runs/repeat_1.rst`). Synthesis sorts the
  design after `splitnets`; Yosys and every layout stage start in a fixed environment;
  OpenROAD runs with a 64-byte-aligned allocator preloaded (`flow/align_malloc.c`) and from a
  stage folder under `/tmp` whose path has one length for every clone (`flow/stage.mk`); Tcl
  lists of cells are sorted by database id; each stage runs at a thread count fixed in its
  settings, placement and the top's floorplan and power grid at one; GDS files carry no write
  date. `make synth-repeat`, `make place-repeat` and the top's floorplan checks on its
  floorplan database run in CI. The top's ECO stage reads the SDC again after the extraction
  (review F35) and, since f75f86f, mends its own weak buffers, slow clock pins and early
  capture clocks (`runs/top_eco_8.rst`).
* **Sign-off:** the partition passed its whole run in the release run, and again on the resume
  (partition_signoff_7: SIGNOFF PASS, setup +0.022 ns, hold +0.063 ns), and `signoff run
  --release` after `make handoff-partition` (partition_release_2, SIGNOFF PASS). The first
  release run's top failed (top_signoff_10: setup -0.160 ns, clock slew 164 ps at one pin;
  DRC, LVS, IR, power, mutants and every project top step passed), so the top's `make
  handoff` and `--release` were not run.
* **Repeat:** the first release run and a second clean build (another folder, another HOME, not
  a login shell) were equal at every stage of both levels, from synthesis to GDS and views
  (`runs/repeat_1.rst`). A third clean build stored the top's grid shapes in another order
  (same DEF); see Open.
* **Hashes (MD5) of the first release run:** partition synthesized netlist
  4f7ec72773ff45f984bea580bc58813b, final netlist c8b2589e1546d50a4037fbd7be02ffad, GDS
  81a5823151797f14b5d1edfd166a2e14 (signed off, and equal in the third build); top synthesized
  netlist 5c8d0522278fc061cd50a3519e00b906, final netlist f6e033ba499013f193f523fcf7039f37, GDS
  3760cce22f65945e548db44ffbd43cb5 (not signed off; the released top will be another layout).
* **Rebuild:** in a clean clone, with `build/` empty: `make -k -j2 signoff THREADS=8
  TOP_THREADS=12`, then `make handoff`, then `signoff run signoff/ncr_partition.toml --release`
  and `signoff run signoff/ncr_top.toml --release`. THREADS and TOP_THREADS set only the checks
  and reports; the layout does not depend on them. The build needs `gcc` for the allocator and
  `rsync` for the stage folder. The resumed first release run's `make signoff` took 192 minutes
  from the top's ECO stage.
* **Views:** `make handoff` writes 14 views of each level into `build/handoff/`, listed in the
  integration notes (`doc/integration.rst`), whose figures are release 1.0's until the top of
  release 1.1 is signed off.
* **Still open:** the Open items above.

## Release 1.0

* **Name:** release 1.0 of `ncr_top` with its four `ncr_partition` copies.
* **Commit:** e506ca6. A clean clone of it, with an empty `build/`, ran the `make signoff` whose
  figures the table above gives (its flow files equal fa20706's). The commits after it change
  records, documents, the hand-off's abstract read-back and the check `make synth-repeat`,
  none of which the build runs.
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

* The dead-cell mask's 1,024 wires from the register file set the spine at 250 um instead of
  150 um, which makes the die about 17% larger (top floorplan note, section Die size).
* Figures that rest on the SRAM's behavioural model (the sustained runs on netlists) show cycle
  behaviour only, and the SRAM's timing rests on static timing.
* The partition's abstract carries no antenna figures, so sign-off's antenna check of the top
  does not see the partitions' inputs; the top places a diode beside each of them.
* A rebuild of release 1.0 does not repeat its layout (review F33). Release 1.1's flow does on
  this machine and tool versions, shown by two clean builds equal at every stage of both levels
  through GDS and views (`runs/repeat_1.rst`); the ECO stage changed after them, so the
  second release run's later stages are to be compared again. The layout stages write into
  `/tmp/ncr-stage-*` (the scripts' copies) and preload a small allocator built from
  `flow/align_malloc.c`.
* Sign-off's DRC leaves out the deck's density rules, and `--release` leaves out the kit's extra
  rules at this size; the release run's whole runs ran the extra rules and passed.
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
| `make synth-repeat` | both levels synthesized in four environments side by side, which must give one netlist each (in CI) |
| `make place-repeat` | the partition's placement twice from one database, which must give one database, with its negative test (in CI) |
| `make stage-repeat LEVEL=ncr_top STAGE=cts` | any stage of either level twice from its input in `build/`, compared byte for byte |
| `flow/compare_builds.sh A B` | two `build/` folders' netlists, stage databases and GDS compared byte for byte |
| `make ci-top-floorplan` | the top's floorplan checks on its floorplan database, with their negative tests (in CI) |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (`doc/integration.rst`) |
| `make sustained-rtl`, `make sustained-netlist` | the planned load on the RTL and on the final netlists (`runs/sustained_1.rst`) |
| `make top-views TOP_FINAL_SOURCE=route` | the top's final stage straight from detailed routing, without the ECO stage |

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
