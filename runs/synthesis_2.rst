Synthesis 2: one netlist for one input
======================================

A clean ``make -j2 signoff`` of commit 0fd15f2 (release run, build folder started empty) gave a
partition netlist that differs from partition_route_8's although every stage key was equal, and
the partition built from it failed sign-off's setup by 0.082 ns (review F32). The partition's
synthesis (``flow/synth.tcl``, about 35 s) was therefore run again several times on one machine,
on the same RTL and script, each into a folder of its own, and the netlists compared by MD5.

.. list-table::
   :header-rows: 1

   * - run
     - Yosys's merged-Liberty cache for ABC
     - ``synth.v`` MD5
   * - partition_route_8's synthesis (build of 2026-12-21, first synthesis on a new machine)
     - cold: this run wrote the cache
     - 3dcca237...
   * - release run of 0fd15f2
     - warm
     - 7ad72a95...
   * - three runs, two on d0e0697 and one in the release clone of 0fd15f2 (equal synthesis
       inputs)
     - warm
     - 7ad72a95... (all three)
   * - one run with a fresh cache folder (``libcache -scl -dir``)
     - cold
     - b4e1694c...
   * - one run with the cache disabled (``libcache -scl -disable``)
     - none: ABC reads the Liberty
     - 7ad72a95...

Both cold runs read the same merged library file as the warm ones (equal MD5 of the ``.scl``)
and ABC's own statistics lines are equal in all logs; the logs first differ where Yosys's
``insbuf`` adds buffers, in another order. The run that writes the cache therefore leaves
Yosys in another state than the runs that read it, and two cold runs differ from each other.
Whether a build gets the one netlist or another hung on what the temporary folder held.

Synthesis now disables the cache (``libcache -scl -disable`` in ``flow/synth.tcl``, which the
top's synthesis sources too), so ABC reads the Liberty in every run. The partition's netlist
is then the one that warm runs gave (7ad72a95...), the netlist of the failing release run; the
partition's flow changes that came with it are in review F32.

The top's synthesis with the cache disabled (fa20706) gave the same netlist, byte for byte
(MD5 20610f50...), as its synthesis of 2026-12-21 with the cache warm, from which every top
layout since top_place_7 was built. Its 16 ABC calls (one for each unit kept apart) read the
Liberty.
