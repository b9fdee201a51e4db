# Sukhothai-NCR

The neighbour-cluster stub router of the pixel-tracker sector trigger ASIC. It takes clusters
from twelve pixel links, stores them as 3-bit cells in a grid of 128 events, searches a 3x3
window around every seed for a local maximum, and sends the 16 highest-charge stubs of each
event on a 64-bit valid/ready port. It is built on IHP SG13G2 at a 115 MHz core clock, as a
top level (`ncr_top`) and four copies of one hardened partition (`ncr_partition`), with 18
SRAMs of the 512x64 shape in an L-shaped outline.

![Top-level placement on the L outline, run top_place_4](runs/ncr_top_place.png)

## Targets and measured figures

The design is **not signed off**. No level has had a whole `signoff run` that passes. The
figures below come from the runs named in the last column, each on the commit it names
(`+wip` marks flow files that were not yet committed when the run was made).

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained event slot, partition | at most 45 cycles | 29 cycles | bench `sustained`, 201bfb0 |
| seed issue to stub, lone seed | at most 6 cycles | 6 cycles | bench `latency`, 201bfb0 |
| drops in the sustained workload | 0 | 0 | bench `workload`, 201bfb0 |
| partition cells | about 16,000 | 15,317 | partition_signoff_1, c479b68 |
| top cells, partitions aside | about 14,000 | 41,756 | synthesis_1, 9280e31 |
| partition setup slack, slow corner, signed-off parasitics | 0 ns | -0.339 ns | partition_signoff_1, c479b68 |
| partition hold slack, worst corner | 0 ns | +0.066 ns (fast) | partition_signoff_1, c479b68 |
| partition DRC, LVS, antennas, routing | clean | clean | partition_signoff_1, c479b68 |
| partition static IR drop | at most 1% | 0.12% | partition_signoff_1, c479b68 |
| partition slew | within Liberty limits | 11 SRAM input pins over (0.752 ns against 0.595 ns) | partition_signoff_1, c479b68 |
| partition utilization | 52% at the start | 51.9% at the floorplan, 55.3% routed | partition_place_2, partition_signoff_1 |
| partition power, sustained workload | | 33.2 mW | partition_signoff_1, c479b68 |
| top placed setup slack, slow corner | within 5% of the period (-0.43 ns) | -0.101 ns | top_place_4, 579b960+wip |
| channels between partitions | at most 50 um | 38.4 um | top_place_4 |
| mutants, partition | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | function sign-off, 201bfb0 |
| mutants, top | 26 of 30 and 14 of 20 | 27 of 30 and 14 of 20 | function sign-off, 201bfb0 |
| line and branch coverage | 90% | 100% (partition), met (top) | function sign-off, 201bfb0 |
| top static IR drop | at most 2% | not measured | |
| top DRC and LVS | no error | not run | |

The top's placed figures rest on ideal clocks and on the partition's Liberty model, so they are
estimates.

## Status

Closed:

* The specification (`doc/spec.rst`), the interface (`doc/interface.rst`), the integration
  notes and the design review, with a row and a covering run for every finding.
* Two Murphi models of the store protocol, which pass (`make model`, outside CI).
* The reference model, the generated test cases and the self-checking benches of both levels,
  which pass with coverage.
* The RTL of both levels at full size, synthesized and placed on the designed floorplans within
  the placed-timing target (partition +0.153 ns in partition_place_6 on 22299e1, and -0.406 ns in
  partition_place_7 on the current RTL; top -0.101 ns).
* CI (`.ci/run`): the function checks with mutants at both levels, the partition flow through
  global placement with the early sign-off, the top's early sign-off, a negative test of the
  floorplan check, and the four-state reset check of the top, which no control output may fail
  once reset has acted (49 stub words from a store never written), with a bad copy that must
  fail.

Open:

* The partition has been routed to GDS on the current RTL and through a whole sign-off run
  (partition_signoff_1, recorded in `runs/signoff.csv`), which stands at SIGNOFF OPEN with three
  misses, each in `signoff/pending`: setup at slow misses by 0.339 ns on the seed queue's
  64-entry candidate search, which needs an RTL change (a tree of small groups); 11 SRAM input
  pins exceed the slew limit at slow, because repair reads nominal RC; and 43 ports meet logic
  without a buffer.
* The top has not been through clock tree, routing or scan stitching, and has had no whole
  sign-off run. The top's IR drop, DRC, LVS and the flat timing across the hierarchy are not
  measured.
* The scan shift simulation passes on the partition's final netlist (partition_scan_1: two
  chains of 1276 and 1275 flops); the top's chains are not stitched. The four-state reset check
  (`tests/xcheck`, Icarus, in CI) covers the top's RTL, not its netlist.
* The RTL is not frozen.

## Tools

The project needs these tools, as installed on the build machine: `signoff` (the sign-off
command, the only judge of sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and the
flow platform in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

| command | does |
|---|---|
| `make setup` | removes the withdrawn 1024x64 SRAM views from the installed kit; safe to repeat |
| `make` | rebuilds every result from the committed files |
| `bash .ci/run` | the test command, which CI runs |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make -f mk/bench.mk bench-local` | builds and runs both benches with Verilator |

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
