Repeat 1: a build that repeats byte for byte
============================================

Release 1.0 did not repeat its own layout (review F33, ``runs/synthesis_3.rst``). The
partition's netlist hung on how Yosys was started, and global placement gave another placement
from the same database. We found four causes: the order of a Yosys pass, OpenROAD's
sensitivity to the heap's alignment and to the length of the clone's path, and sorts of
database handles in our own Tcl. They are fixed in commits 73906be to e6bd0e9, the release 1.1
commit. All runs below were made on the 15-core build machine on 2026-12-22.

Synthesis: splitnets orders new wires by memory address
-------------------------------------------------------

We wrote the design out with ``write_rtlil`` after every command of ``flow/synth.tcl`` in two
runs that gave different netlists (HOME unset against HOME on a missing path). The dumps are
equal up to ``clockgate``. After the first ``splitnets`` they differ, but equal once sorted line
by line. The content is the same and only the order of the module's wires differs. That order
reached ABC's input, ``opt_clean``'s rebuilt connections and in the end ``insbuf``, whose buffers
take their names in the order of the connections.

The stored public source of the ``splitnets`` pass keeps the wires to split in a
``std::map<RTLIL::Wire*, ...>``, so the new one-bit wires are added in the order of the old
wires' addresses on the heap. The heap layout hangs on everything the process allocated
before, which the environment (HOME, its length, its folder) changes. This is why the
synthesis_3 runs repeated from one shell and not from another. We read that copy of the
source but not the source of the installed Yosys 0.69, so the cause rests on the dumps and on
the fix below.

The fix is in the synthesis script: ``sort`` after each ``splitnets`` puts the module's wires,
cells and attributes back in name order. The netlists change, so both levels start afresh from
this commit (partition MD5 4f7ec727..., top 5c8d0522...).

.. list-table:: Partition netlist (MD5) by start of Yosys
   :header-rows: 1

   * - start of Yosys
     - 1.0 flow (e506ca6)
     - this flow (73906be)
   * - login shell, HOME ``/root``
     - 7ad72a95... (28 runs, synthesis_3 and this record)
     - 4f7ec727...
   * - HOME on folders under ``/tmp``
     - a netlist for each folder in synthesis_3; b4e1694c... in three runs here
     - 4f7ec727... (two folders)
   * - HOME unset
     - b4e1694c... (synthesis_3)
     - 4f7ec727...
   * - HOME on a missing path, with or without an extra variable of 3 to 16 characters
     - 7ad72a95... without; four netlists with variables of 1, 3, 8 and 13 characters
       (synthesis_3)
     - 4f7ec727...
   * - script with ``write_rtlil`` after every command, HOME ``/root`` and unset
     - b4e1694c... and 7ad72a95..., the other way round from the plain script
     - 4f7ec727... (with ``sort``, four starts)

Yosys also starts in a fixed environment now (``env -i`` with an explicit variable list, HOME
on ``build/home`` given relative, ``LC_ALL=C``), though with the sort in place the netlist no
longer needs it.

Placement: vector sums hang on heap alignment
---------------------------------------------

With synthesis fixed, we ran the partition's placement stage at one thread in two clones of one
commit, at different folders (``/var/cache/ncr-exp/ta``, 21 characters, and one of 52),
from the same ``pdn.odb``. The logs are equal up to the initial placement's conjugate-gradient
iterations, where HPWL first differs (1,965,034,251 against 1,963,121,057 at the second) with
residuals equal to the printed digits, so the difference is in floating-point rounding and not
in the netlist.
Two runs in folders of the same path length gave the same database every time, and CI's
negative test showed the same effect from the output folder's name alone (``OUT`` four
characters longer gave another placement).

.. list-table:: Partition ``place.odb`` from one ``pdn.odb``, two clone folders, one thread
   :header-rows: 1

   * - environment of the stage
     - short folder
     - long folder
   * - ``env -i``, fixed variables
     - cd9addc9...
     - 33da9c2b...
   * - as above, ``MALLOC_MMAP_THRESHOLD_=65536``
     - af1053ab...
     - 3d513f39...
   * - as above, 64-byte-aligned allocator preloaded
     - 37071ed0...
     - 37071ed0...

A string of another length shifts every later heap block by a multiple of 16 bytes, which
changes whether a buffer starts on a 32-byte boundary. Vectorized sums then split their work
differently and round differently. A fixed environment alone did not help, because the
clone's folder reaches the heap through the tools' path handling. The fix is
``flow/align_malloc.c``, a small allocator built by make (``build/lib/libalign_malloc.so``) and
preloaded into every OpenROAD layout stage, which starts every heap block on a 64-byte
boundary. We did not find the sum in OpenROAD's source that is sensitive, so the alignment is
the likely cause and not a proven one; the table is the evidence that the fix works.

Clone folder
------------

The allocator did not cover everything. The top's power grid stage, run at one thread from one
floorplan database, wrote ``pdn.odb`` files that differ in a few hundred bytes, with equal DEF
files and logs, and global placement then followed the difference:

.. list-table:: Top ``pdn.odb`` from one ``floorplan.odb``, one thread
   :header-rows: 1

   * - clone folder (characters), build folder
     - ``pdn.odb``
   * - ``/var/cache/ncr-exp/ta`` (21), its own
     - ba298ecb..., twice
   * - the same clone, ``build/`` linked to a folder of 44 characters instead of 27
     - ba298ecb...
   * - a copy of that clone at a 53-character folder, ``build/`` of 27 characters
     - 5b22b208...
   * - ``make stage-repeat`` in the first clone (``TOP_OUT`` an absolute path), two runs
     - 49b6b7b9..., twice

The build folder's name does not matter, but the clone's does, and so does the text of
``TOP_OUT``. The scripts' paths are normalized against the working folder, so the clone's path
enters the heap. Since e6bd0e9 every layout stage runs in a folder ``/tmp/ncr-stage-`` plus 16
hexadecimal digits of the clone path's hash (``flow/stage.mk``), which holds rsync copies of
``flow/`` and ``constraints/`` and a link to ``build/``. The path has one length for every
clone. The two clones above then gave one top ``pdn.odb`` (ba298ecb...), one ``global.odb``
(dffb54bc...) and one ``place.odb`` (0a764129...).

Tcl lists of database handles
-----------------------------

The first pair of clean builds of 73906be gave one partition and equal top databases up to
global placement, but two top ``place.odb`` files. Their DEF files are equal but for the order
of about 400 pins of the scan enable buffers in the VDD and VSS nets, and the logs are equal.
The scan flow (``flow/top_scan_chains.tcl``) removed the clock gates' tie cells in the order of
``lsort -unique`` over their handles, and a handle's text holds the object's memory address.
The freed database ids then went to the scan enable buffers in another order. The ties are now
removed in the order of their database ids, and the partition's placement script sorts its
channel groups the same way (it sorted handles too, and its result changed with the fix,
``place.odb`` 37071ed0... to ea6a7447...). After the fix, the top's placement stage gave one
database in both clones (afa3c996...).

Before the cause was found, the top's ``global_connect`` calls were replaced by
``connect_supplies`` (``flow/top_common.tcl``), which joins the supply pins of unconnected
cells in database order. That change alone did not make the placement repeat, and we did not
show that ``global_connect`` hangs on addresses. It stays, since its order is fixed by
construction.

Thread counts
-------------

Each layout stage now runs at a thread count fixed in its settings (``*_THREADS`` in
``flow/ncr_partition.mk`` and ``flow/ncr_top.mk``), whatever ``THREADS`` or ``TOP_THREADS``
the caller gives, which now only set the checks and reports. Placement runs at one thread at
both levels, and so do the top's floorplan and power grid, where a run at 12 threads once gave
a ``pdn.odb`` of its own (c9c62ff). That difference may equally have come from the clone's
path, which was not yet known then. Synthesis_3 saw placement at 8 threads give two
placements from one database; with the new netlist, one pair of runs at 8 threads side by side
gave one database, which is too little to keep 8 threads. Every other stage stays at 8 threads
in the partition and 12 at the top, where the repeats below passed.

GDS
---

KLayout writes the write date into the library and cell records by default. Both GDS writers
now turn that off (``gds2_write_timestamps``), so the GDS compares byte for byte without an
exception.

Stage repeats
-------------

``make stage-repeat LEVEL=... STAGE=...`` (``flow/stage_repeat.sh``) copies a build folder
without the stage's outputs and those of later stages, runs the stage twice side by side and
compares every file that the stage writes, logs aside. The partition's runs:

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - files compared
     - result
   * - floorplan
     - 8
     - ``floorplan.odb``, floorplan report
     - equal
   * - power grid
     - 8
     - ``pdn.odb``
     - equal
   * - placement
     - 1
     - ``place.odb``, scan chain report
     - equal, also to the build's own
   * - clock tree
     - 8
     - ``cts.odb``, two reports
     - equal, also to the build's own
   * - global route
     - 8
     - ``grt.odb``, two reports
     - equal, also to the build's own
   * - detailed route
     - 8
     - ``route.odb``, two DRC reports
     - equal, also to the build's own

These ran in a clone without the allocator and the fixed environment, where runs in folders of
one path length repeat. In the CI run of e6bd0e9 the placement repeat gave one ``place.odb``
in both runs and in CI's own build (ea6a7447...). The top's clock tree and global route ran in
the two experiment clones of 21 and 53 characters of e6bd0e9's flow, from one placement made
on partition views written from the partition's placement, and
gave one ``cts.odb`` (38ce7ec7...) and one ``grt.odb`` (1ff402e3...). The final stage, the GDS
and the top's later stages are covered by the two clean builds below, which ran in different
folders with different HOME.

``make place-repeat`` runs the placement repeat in CI, beside a negative test that gives the
second run another density; the check must report ``DIFFERENT place.odb`` and fail, which it
does. ``make synth-repeat`` (``flow/synth_repeat.sh``) synthesizes both levels in four starts
side by side (the caller's environment, HOME on a fresh folder under ``/tmp``, HOME unset, and
CI's environment) and fails unless each level gives one netlist. On the 1.0 flow (a worktree
of e506ca6 with the new script) it fails as it must:

.. code-block:: text

   synth_repeat: FAIL, ncr_partition gave 2 netlists: caller=b8b3fce638677f99 tmp-home=d28c974c5e214050 no-home=b8b3fce638677f99 ci=b8b3fce638677f99
   synth_repeat: ncr_top gave one netlist: caller=02ec6c4e671ad228 tmp-home=02ec6c4e671ad228 no-home=02ec6c4e671ad228 ci=02ec6c4e671ad228

On 73906be it passes:

.. code-block:: text

   synth_repeat: ncr_partition gave one netlist: caller=d1b35bee013c8c62 tmp-home=d1b35bee013c8c62 no-home=d1b35bee013c8c62 ci=d1b35bee013c8c62
   synth_repeat: ncr_top gave one netlist: caller=50c1bc7d6c025f07 tmp-home=50c1bc7d6c025f07 no-home=50c1bc7d6c025f07 ci=50c1bc7d6c025f07
   synth_repeat: PASS

(SHA-256 prefixes; d1b35bee... is the partition netlist of MD5 4f7ec727..., 50c1bc7d... the
top's of MD5 5c8d0522....)

Two clean builds
----------------

The release run (``runs/partition_signoff_7.rst``) and a second build of the same commit ran
side by side from 22:13 UTC:

* the release run: ``make -k -j2 signoff THREADS=8 TOP_THREADS=12`` from a login shell (HOME
  ``/root``) in a clean clone at ``/var/cache/ncr-release/ncr``, with ``build/`` a link to an
  empty folder;
* the second build: ``make -k build/signoff-steps/top-build THREADS=8 TOP_THREADS=12`` with
  HOME on an empty folder under ``/tmp``, not a login shell, under ``nice -n 10`` until 23:28 UTC
  and at the release run's priority after that, in a clean
  clone at ``/var/cache/ncr-second/checkout-second-build`` (43 characters against 26).

``flow/compare_builds.sh`` compared their ``build/`` folders at 01:33 UTC, when the top of
the release run had reached its third ECO round:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
     - result
   * - ``ncr_partition/synth.v``
     - 4f7ec727...
     - equal
   * - ``ncr_partition/floorplan.odb``
     - 9a1e5b5b...
     - equal
   * - ``ncr_partition/pdn.odb``
     - b11b7b16...
     - equal
   * - ``ncr_partition/place.odb``
     - ea6a7447...
     - equal
   * - ``ncr_partition/cts.odb``
     - f42d1fe0...
     - equal
   * - ``ncr_partition/grt.odb``
     - 0eca342b...
     - equal
   * - ``ncr_partition/route.odb``
     - f8d994fb...
     - equal
   * - ``ncr_partition/final.odb``
     - f8d994fb...
     - equal
   * - ``ncr_partition/final.def``
     - a0a39a3c...
     - equal
   * - ``ncr_partition/final.v``
     - c8b2589e...
     - equal
   * - ``ncr_partition/final.gds``
     - 81a58231...
     - equal
   * - ``ncr_top/synth.v``
     - 5c8d0522...
     - equal
   * - ``ncr_top/floorplan.odb``
     - 4881ff29...
     - equal
   * - ``ncr_top/pdn.odb``
     - ba298ecb...
     - equal
   * - ``ncr_top/place.odb``
     - d3569875...
     - equal
   * - ``ncr_top/cts.odb``
     - 965c4d2f...
     - equal
   * - ``ncr_top/grt.odb``
     - 5e93f7b3...
     - equal
   * - ``ncr_top/route.odb``
     - 357d411b...
     - equal
   * - ``ncr_top/eco_1.odb``
     - 18506b85...
     - equal
   * - ``ncr_top/eco_2.odb``
     - 45428336...
     - equal

The partition's four hand-off views (LEF and the three Liberty files) are equal too. The
extractions that the top's ECO stage writes (``eco_nominal.spef`` and its two scaled copies)
differ in their ``*DATE`` header line only; they are not hand-off files and are not in the
table. The
compare script fails on the missing top files, as it must while the builds run, and it also
failed, from ``place.odb`` on, when given a partition built earlier the same day from a working
copy of the flow without the allocator, the stage folder and the sort by database id.

Both builds resumed and finished
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs were stopped by the end of their session during the top's third ECO round. The ECO
stage then changed (commit a2fe219, ``runs/top_eco_8.rst``): the SDC is read again once the
extraction is in. Both clones were checked out at a2fe219 and resumed at 02:13 UTC on
2026-12-23 with their own commands, side by side. Every stage up to detailed routing kept its
content key in both, so each resumed at the ECO stage from its own ``route.odb``; ``eco_1.odb``
and ``eco_2.odb`` above were built again, and the release run went on into its sign-off steps.
``flow/compare_builds.sh /var/cache/ncr-release/build /var/cache/ncr-second/build`` at 04:16
UTC printed ``compare_builds: PASS, 25 files equal``:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
     - result
   * - ``ncr_partition/synth.v`` to ``ncr_partition/final.gds``
     - as in the table above
     - equal
   * - ``ncr_top/synth.v`` to ``ncr_top/route.odb``
     - as in the table above
     - equal
   * - ``ncr_top/eco_1.odb``
     - 0c83a01ae64543bf10fc4d7cd7d340d0
     - equal
   * - ``ncr_top/eco_2.odb``
     - 6fcd27363c8c57fd3acbd55616ce788e
     - equal
   * - ``ncr_top/eco.odb``
     - b9146985065c2eefd02cb54b67437ee5
     - equal
   * - ``ncr_top/final.odb``
     - b9146985065c2eefd02cb54b67437ee5
     - equal
   * - ``ncr_top/final.def``
     - 05b63191e0b85d4304cd9c022195a965
     - equal
   * - ``ncr_top/final.v``
     - f6e033ba499013f193f523fcf7039f37
     - equal
   * - ``ncr_top/final.gds``
     - 3760cce22f65945e548db44ffbd43cb5
     - equal

The top's four hand-off views are equal too (``ncr_top.lef`` 471dc4a0..., ``ncr_top_slow.lib``
a10001b7..., ``ncr_top_typ.lib`` 81557d5e..., ``ncr_top_fast.lib`` bd6fe18e..., compared with
``md5sum``), and the top's extractions (``final.spef``, its scaled copies and the view
``ncr_top.spef``) differ in their ``*DATE`` line only (``diff`` without that line). The
partition's ``final.spef`` is equal. Every stage of both levels, from synthesis to GDS and
views, thus repeats byte for byte across the two clean builds at commit a2fe219's flow.
The partition's stages from floorplan to detailed route, and the top's clock tree and global
route, were also run twice on their own from one database (section Stage repeats); the repeat
of every other stage (both syntheses aside, which ``make synth-repeat`` covers) rests on this
comparison of two builds.

This layout does not pass sign-off: the top's final extraction reads setup -0.164 ns at slow
(``runs/top_eco_8.rst``), so the release run's top sign-off cannot pass, and ``make handoff``
and the top's ``--release`` run wait for a layout that does.

A third clean build
~~~~~~~~~~~~~~~~~~~

A run of f75f86f (a clean clone at ``/var/cache/ncr-release2/ncr``, 25 characters, empty
``build/``, login shell, started 04:51 UTC on 2026-12-23 while other runs loaded the machine,
stopped at 05:54 UTC in the top's detailed routing) gave the partition byte for byte again (synthesized and final netlists,
``route.odb``, GDS, the four views) and the top's synthesized netlist and ``floorplan.odb``,
but not the top's ``pdn.odb``: 340 of its 30,652,317 bytes differ (from byte 27,238,602 on),
with the same size, the same log line for line, and the same DEF (``write_def`` of both
databases, equal byte for byte). The differing bytes are record ids and links of the grid's
shapes, so the grid's shapes are stored in another order. The difference is carried on:
``place.odb`` and ``cts.odb`` differ from the first two builds' too, while their DEF and
their logs are equal. The stage repeat of the top's grid stage, run afterwards in the second
build's clone from its floorplan database, gave the first two builds' ``pdn.odb`` in both runs
(``flow/stage_repeat.sh ncr_top pdn``). The cause is not found: the grid stage runs at one
thread, from the same input, scripts, settings and allocator, and in a stage folder of the
same path length. So the databases of the top do not repeat byte for byte in every build,
though in three builds their DEF did at every stage compared (grid, placement, tree). Stages
after the tree were not compared for this build, which was stopped. The second release run, a
clean clone of 88bf135 at ``/var/cache/ncr-release3/ncr`` (25 characters too) started at 05:54
UTC, gave the first two builds' ``pdn.odb`` again (ba298ecb...), with the same partition GDS
(81a58231...) and top ``floorplan.odb`` (4881ff29...), and then their ``place.odb``
(d3569875...), ``cts.odb`` (965c4d2f...) and ``grt.odb`` (5e93f7b3...) byte for byte, as far as
it had got at 07:10 UTC; in four builds of the grid stage and two stage repeats, one gave the
other record order.

Second release run against the second build, at 88bf135
-------------------------------------------------------

The second release run (clean clone of 88bf135, empty ``build/``, login shell, started 05:54
UTC on 2026-12-23, stopped by the end of its session in the top's detailed routing and resumed
at 07:22 UTC with the same command from that stage) finished the top's build step at 09:09
UTC. The second build's clone (another folder, HOME on ``/tmp/ncr-second-home``, not a login
shell) had built every stage up to detailed routing with the flows of e6bd0e9 and a2fe219,
whose stage keys for those stages equal 88bf135's (the keys hash each stage's scripts,
settings and inputs), then ran the ECO stage of 88bf135 from its ``route.odb``
(``runs/top_eco_8.rst``, top_eco_9; its third round started again from ``eco_2.odb`` after the
end of a session), the final stage, GDS and views. ``flow/compare_builds.sh`` on the two
``build/`` folders:

.. code-block:: text

   compare_builds: same ncr_partition/synth.v 4f7ec72773ff45f984bea580bc58813b
   compare_builds: same ncr_partition/floorplan.odb 9a1e5b5b2a3cfc21efe7a265c29064fa
   compare_builds: same ncr_partition/pdn.odb b11b7b1670a403089e4edca937658fea
   compare_builds: same ncr_partition/place.odb ea6a74470d95927596a0f4012000d465
   compare_builds: same ncr_partition/cts.odb f42d1fe0370cef4841edaed6270007a0
   compare_builds: same ncr_partition/grt.odb 0eca342bd56488de95d65e5ef25d33d8
   compare_builds: same ncr_partition/route.odb f8d994fbedec52ee7e1e03e6b7e2f591
   compare_builds: same ncr_partition/final.odb f8d994fbedec52ee7e1e03e6b7e2f591
   compare_builds: same ncr_partition/final.def a0a39a3cbc323e9523aaaf9977bd4da5
   compare_builds: same ncr_partition/final.v c8b2589e1546d50a4037fbd7be02ffad
   compare_builds: same ncr_partition/final.gds 81a5823151797f14b5d1edfd166a2e14
   compare_builds: same ncr_top/synth.v 5c8d0522278fc061cd50a3519e00b906
   compare_builds: same ncr_top/floorplan.odb 4881ff29393d813027784f5947cd5946
   compare_builds: same ncr_top/pdn.odb ba298ecb272be314cde395ba571af9b6
   compare_builds: same ncr_top/place.odb d35698757c39e42b4a6ada26259286fc
   compare_builds: same ncr_top/cts.odb 965c4d2f2591e9b8b56df886533bcf33
   compare_builds: same ncr_top/grt.odb 5e93f7b3ad6c8b8420e064cc7e81f155
   compare_builds: same ncr_top/route.odb 357d411b39318a7926ef7bcf179840a4
   compare_builds: same ncr_top/eco_1.odb 2c81c445ce45d9b08bde8df3a54aaf0a
   compare_builds: same ncr_top/eco_2.odb 17e2851f975e1555327bd80e9640bf8b
   compare_builds: same ncr_top/eco.odb 5a168e17dab5b7b9d4d8b484f0d58a77
   compare_builds: same ncr_top/final.odb 5a168e17dab5b7b9d4d8b484f0d58a77
   compare_builds: same ncr_top/final.def 09bfbbd9f6379e90ec2cb1562b04f8fc
   compare_builds: same ncr_top/final.v 3a6ee52dadaeb28d41f1038a5b764600
   compare_builds: same ncr_top/final.gds 55d27747042f5b6f8190426b0246bf3e
   compare_builds: PASS, 25 files equal

The flow's views of both levels (``build/LEVEL/views``: GDS, LEF, netlist, the three Liberty
views and the SDC files) were compared by MD5 as well and are equal; the views' SPEF and the
top's three final SPEFs are equal once their ``*DATE`` line is left out. The final database
of each level equals its last routed one (``final.odb`` is written from ``route.odb`` or
``eco.odb`` with nothing changed). The partition's files are those of the first release run,
and its GDS, final netlist and views those that partition_release_2 and partition_release_3
read.

Rebuild on a replaced machine, at 88bf135
-----------------------------------------

The build machine was replaced after the second release run, and the release run's
``build/`` went with it. A clean clone of 88bf135 on the new machine (15 cores, Yosys 0.69,
OpenROAD 26Q2; the earlier machine's CPU model and tool versions were not recorded), with an
empty ``build/``, ran ``make -k -j2 build/signoff-steps/top-build THREADS=8 TOP_THREADS=12`` from
a login shell on 2026-12-23 from 12:11 UTC. The target builds both levels through GDS and views
without the sign-off steps. Note that a step target called on its own needs
``build/signoff-steps`` made first, which ``make signoff`` does. Every file was compared by MD5
against the hashes of the two builds above:

.. code-block:: text

   ncr_partition/synth.v        4f7ec72773ff45f984bea580bc58813b  same
   ncr_partition/floorplan.odb  9a1e5b5b2a3cfc21efe7a265c29064fa  same
   ncr_partition/pdn.odb        b11b7b1670a403089e4edca937658fea  same
   ncr_partition/place.odb      ea6a74470d95927596a0f4012000d465  same
   ncr_partition/cts.odb        f42d1fe0370cef4841edaed6270007a0  same
   ncr_partition/grt.odb        0eca342bd56488de95d65e5ef25d33d8  same
   ncr_partition/route.odb      f8d994fbedec52ee7e1e03e6b7e2f591  same
   ncr_partition/final.odb      f8d994fbedec52ee7e1e03e6b7e2f591  same
   ncr_partition/final.def      a0a39a3cbc323e9523aaaf9977bd4da5  same
   ncr_partition/final.v        c8b2589e1546d50a4037fbd7be02ffad  same
   ncr_partition/final.gds      81a5823151797f14b5d1edfd166a2e14  same
   ncr_top/synth.v              5c8d0522278fc061cd50a3519e00b906  same
   ncr_top/floorplan.odb        4881ff29393d813027784f5947cd5946  same
   ncr_top/pdn.odb              ba298ecb272be314cde395ba571af9b6  same
   ncr_top/place.odb            d35698757c39e42b4a6ada26259286fc  same
   ncr_top/cts.odb              965c4d2f2591e9b8b56df886533bcf33  same
   ncr_top/grt.odb              5e93f7b3ad6c8b8420e064cc7e81f155  same
   ncr_top/route.odb            357d411b39318a7926ef7bcf179840a4  same
   ncr_top/eco_1.odb            2c81c445ce45d9b08bde8df3a54aaf0a  same
   ncr_top/eco_2.odb            17e2851f975e1555327bd80e9640bf8b  same
   ncr_top/eco.odb              5a168e17dab5b7b9d4d8b484f0d58a77  same
   ncr_top/final.odb            5a168e17dab5b7b9d4d8b484f0d58a77  same
   ncr_top/final.def            09bfbbd9f6379e90ec2cb1562b04f8fc  same
   ncr_top/final.v              3a6ee52dadaeb28d41f1038a5b764600  same
   ncr_top/final.gds            55d27747042f5b6f8190426b0246bf3e  same

All 25 files are equal, so release 1.1 rebuilds byte for byte on the replaced machine. The
release run's view hashes were not kept, so the views were compared only where an earlier
record gives a hash: the top's LEF (471dc4a0...) equals the one above. For the next rebuild,
the views of this one (MD5):

.. code-block:: text

   ncr_partition.lef       cf6ed20582ddc0efbd7364cf98d97b8f
   ncr_partition_slow.lib  0f09d784975d0e777afd47b2dbd84e33
   ncr_partition_typ.lib   e2dfd93656e8bff81e78877c1b347046
   ncr_partition_fast.lib  9bb4922a17bf010e2729b0f9cdd7503c
   ncr_top.lef             471dc4a0540807d37ca5d77ba1302466
   ncr_top_slow.lib        8248e53c359fe067168321c8988d6912
   ncr_top_typ.lib         8379e765f79956df8391e66d46c9ae9e
   ncr_top_fast.lib        d508379354b44a59622e9801bbd46bc4

The partition took 26 minutes (final database at 12:37 UTC) and the top's detailed route ended
at 14:41 UTC. The ECO rounds logged the same extracted figures as top_eco_9 (-0.093, -0.158
and +0.065 ns setup before rounds 1 to 3), and the top's views were written at 17:09 UTC, with
CI run beside the second round. No sign-off ran on this rebuild, since its files equal the
signed-off ones.

Not checked
-----------

* ``flow/compare_builds.sh`` does not compare the views; those of 88bf135 were compared by
  hand (above). The hand-off folders of ``make handoff`` were not compared between builds.
* The allocator's cause is inferred from the runs, not traced in OpenROAD's source.
* A rebuild with other tool versions was not tried.
