# Sukhothai-NCR

The neighbour-cluster stub router of the pixel-tracker sector trigger ASIC. It takes clusters
from twelve pixel links, stores them as 3-bit cells in a grid of 128 events, searches a 3x3
window around every seed for a local maximum, and sends the 16 highest-charge stubs of each
event on a 64-bit valid/ready port. It is built on IHP SG13G2 at a 115 MHz core clock, as a
top level (`ncr_top`) and four copies of one hardened partition (`ncr_partition`), with 18
SRAMs of the 512x64 shape in an L-shaped outline.

![Top-level layout on the L outline, routed, run top_route_7](runs/ncr_top_route.png)

## Targets and measured figures

The partition is **signed off**: a whole `signoff run` on partition_route_7 ended in SIGNOFF PASS.
The top is **not signed off**. It has reached GDS, and its first whole sign-off run
(top_signoff_1, on the layout of top_route_5) ends SIGNOFF FAIL; its misses stand in
`signoff/pending` with their figures. The figures below come from the runs named in the last
column, each on the commit it names (`+wip` marks flow files that were not yet committed when the
run was made).

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained event slot, partition | at most 45 cycles | 29 cycles | partition_signoff_2 (bench `sustained`), 3922fa9 |
| seed issue to stub, lone seed | at most 6 cycles | 6 cycles | partition_signoff_2 (bench `latency`), 3922fa9 |
| drops in the sustained workload | 0 | 0 | top_signoff_1 (bench `workload`), a12cdd5 |
| partition cells, buffers and ties aside | about 16,000 | 15,949 | partition_signoff_2, 3922fa9 |
| top cells, partitions aside | about 42,000 (at most 84,000 placed) | 41,756 | synthesis_1, 9280e31 |
| partition die area, bounding box | at most 1.78e6 um2 | 1.779e6 um2 | partition_signoff_2, 3922fa9 |
| top die area, bounding box | at most 1.582e7 um2 | 1.5818e7 um2 | top_signoff_1, a12cdd5 |
| partition setup slack, slow corner, signed-off parasitics | 0 ns | +0.434 ns | partition_signoff_2, 3922fa9 |
| partition hold slack, worst corner | 0 ns | +0.065 ns | partition_signoff_2, 3922fa9 |
| partition DRC, LVS, antennas, routing, slew | clean | clean | partition_signoff_2, 3922fa9 |
| partition static IR drop | at most 1% | 0.109% (VDD), 0.096% (VSS) | partition_signoff_2, 3922fa9 |
| partition port register skew, slow | at most 0.5 ns | 0.204 ns | partition_signoff_2, 3922fa9 |
| partition utilization | 52% at the start | 51.8% at the floorplan | partition_route_7, 747b139 |
| partition power, sustained workload | | 34.7 mW | partition_signoff_2, 3922fa9 |
| top placed setup slack, slow corner | within 5% of the period (-0.43 ns) | +0.068 ns | top_place_7, 6eeea69+wip (RTL of a15433b) |
| top setup slack, slow, signed-off parasitics | 0 ns | -1.573 ns (149 endpoints) | top_signoff_1, a12cdd5 |
| top hold slack, worst corner, signed-off parasitics | 0 ns | -0.208 ns (slow) | top_signoff_1, a12cdd5 |
| top setup slack, slow, signed-off parasitics, current flow | 0 ns | -0.798 ns (20 endpoints) | top_signoff_2 (timing only), 56aaf0f |
| top hold slack, worst corner, current flow | 0 ns | -0.246 ns (fast) | top_signoff_2 (timing only), 56aaf0f |
| top global-route overflow before detailed routing | 0 | 2 (top_route_5), 28 (top_route_7) | top_route_5, a12cdd5; top_route_7, 8648a01 |
| top detailed-route violations and antennas after routing | 0 | 0 and 0 | top_route_7, 8648a01 |
| top DRC | no error | clean (the deck's density rules not checked) | top_signoff_1, a12cdd5 |
| top LVS | clean | clean (partitions and SRAMs as black boxes) | top_signoff_1, a12cdd5 |
| top antennas, sign-off | none | none (2 nets on top_route_5) | top_signoff_2, 56aaf0f |
| top static IR drop | at most 2% | 0.220% | top_signoff_1 (`--only ir` with the feed points of 8648a01) |
| top clock slew, typ | at most 150 ps | 360.2 ps on 45 pins | top_signoff_2, 56aaf0f |
| top port register skew, slow | at most 0.5 ns | clk 1.415 ns, link_clk 0.610 ns (0.710 ns and clk within on top_route_5) | top_signoff_2, 56aaf0f |
| top scan chains | one clock each | 3712, 3711 (clk), 2328 (link_clk), 1132 (s_axi_aclk), no lockup latch | top_place_7 |
| top scan shift, routed netlist | every chain | 12 chains, 21,087 flip-flops | top_scan_2, 8648a01 |
| channels between partitions | at most 50 um | 38.4 um | top floorplan check on top_place_4 and top_place_5 |
| mutants, partition | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | partition_signoff_2, 3922fa9 |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | top_signoff_1, a12cdd5 |
| line and branch coverage | 90% | partition 100% and 100%, top 100% and 314 of 315 | partition_signoff_2, top_signoff_1 |
| four-state reset check, top | no unknown control output | passes on the RTL and on the routed netlists | top_scan_2, 8648a01 |
| flat timing across the hierarchy, slow | 0 ns | setup -1.573 ns, hold -0.147 ns | flat_timing_2, 99128a5 |

Partition_signoff_2 is the whole sign-off run on the database of partition_route_7
(`runs/partition_route_7.rst`), and its figures are recorded in `runs/signoff.csv`.
Top_signoff_1 is the whole sign-off run on the layout of top_route_5 (`runs/top_signoff_1.rst`);
its figures are not recorded in `runs/signoff.csv`, since the top has not passed.
Top_signoff_2 is `signoff run signoff/ncr_top.toml --only timing,antenna` on the layout of
top_route_7, which the committed flow builds (`runs/top_signoff_2.rst`).

## Status

The RTL is frozen at commit a15433b (see the specification, section RTL freeze). An RTL change
after it names its reason in the commit message.

Closed:

* The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration
  notes and the design review, with a row and a covering run for every finding.
* Two Murphi models of the store protocol, which pass (`make model`, outside CI).
* The reference model, the generated test cases and the self-checking benches of both levels,
  which pass with coverage and meet both mutant bars at both levels.
* The partition, from RTL to GDS and hand-off views (GDS, LEF, Liberty per corner each written
  in a session of its own, netlist, SPEF, SDC), signed off by a whole `signoff run`
  (partition_signoff_2, SIGNOFF PASS). The scan shift simulation passes through both of its
  chains on the final netlist (partition_scan_2).
* The top from placement to GDS: scan stitched by location, clock trees with the partition
  and SRAM branches balanced to their leads, clock gates skewed, global and detailed routing
  with no violation, diodes, fill, extraction and a GDS with the four partitions merged
  (top_route_5, top_route_7), and a whole `signoff run` on the layout of top_route_5
  (top_signoff_1: SIGNOFF FAIL; DRC and LVS clean, IR drop 0.220%, power 191.55 mW).
  The top's hand-off views (GDS, LEF, Liberty per corner each written in a session of its own,
  netlist, SPEF, SDC) are written from the layout of top_route_7 by `make top-views`.
* The project's own checks of the top, each seen to fail on a bad input, run on the routed top:
  scan shift through all twelve chains and the four-state reset check pass (top_scan_2), flat
  timing runs with every net annotated and fails on the same slack as sign-off (flat_timing_2).
  The top's floorplan targets are checked by `make top-check`.
* CI (`.ci/run`): the function checks with mutants and coverage at both levels, the partition
  flow through global placement with the early sign-off, the top's early sign-off, a negative
  test of the partition's floorplan check, and the four-state reset check of the top's RTL with
  a bad copy that must fail. A clean clone of 99128a5 passed it (6 passed, 0 failed).

Open:

* The top is not signed off. Top_signoff_1 failed slack (setup -1.573 ns, hold -0.208 ns),
  electrical (loads over 300 fF, fanout 16 on four clock roots), clocks (clock slew 388 ps at
  typ, link_clk port skew 0.710 ns) and antenna (2 nets); each row of `signoff/pending` names
  its figure and cause. The current flow's layout (top_route_7, same commit as
  now for the flow) was read by sign-off for timing and antennas only (top_signoff_2): setup
  -0.798 ns, hold -0.246 ns, no antenna and fanout misses, and a new miss of the clk
  port-register skew (1.415 ns), because the clock gate skew also delays the stub queue's gated
  port registers. A whole sign-off run on this layout has not been made.
* Clock spread: a few leaf nets of the `s_axi_aclk` and `link_clk` trees reach registers up to
  1.4 mm from their driver, which gives the clock slew and the link_clk skew above. No fix has
  been run (record top_cts_6).
* Global-route parasitics put the register trees about 0.34 ns later than extraction does, while
  the branches to the partitions barely move, so hold repair at global route reads paths out of
  the partitions as worse than they are, and paths into them as better (top_route_5).
* `ci-top-checks` is not in CI (it needs the top placed, about 30 minutes).
* The top's cell count is three times its plan (storage the function needs).
* Survivors of the mutant runs are listed with their reasons in `runs/mutants_2.rst`. Control
  mutant 107 of the top (the link FIFO's clear acknowledge) only makes `link_ready` rise four
  cycles sooner after a link reset, which the interface bounds from above only, so no run
  written from the interface catches it.

## Tools

The project needs these tools, as installed on the build machine: `signoff` (the sign-off
command, the only judge of sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and the
flow platform in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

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
