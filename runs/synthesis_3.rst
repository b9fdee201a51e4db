Synthesis 3 and placement repeat: a rebuild does not repeat the layout
======================================================================

The build machine was replaced after the release run of fa20706, and its ``build/`` folder
with it. A clean clone of f443863 (flow files equal to fa20706's) rebuilt both levels on the
new machine (partition_route_10, ``runs/partition_signoff_6.rst``). Its partition netlist
equals the release run's (MD5 7ad72a95...), but its placement does not (22,277 cells against
22,329), and CI's placement of the same commit on the same machine started from yet another
netlist (b4e1694c...). This record gives the repeat runs made to find out why. The runs used
``make -f flow/design.mk DESIGN=ncr_partition OUT=... synth`` (about 35 s each) and one
placement stage, on commit f443863, on one machine.

Partition synthesis
-------------------

.. list-table::
   :header-rows: 1

   * - how the Yosys run was started
     - runs
     - netlists (MD5 of ``synth.v``)
   * - from the login shell (HOME ``/root``), by make, alone or four side by side; with
       ``LC_ALL=C.UTF-8``; with an unread variable of 1 to 16 characters added; under
       ``setarch -R`` (no address randomization); the rebuild's own synthesis
     - 27
     - one: 7ad72a95... (the release run's)
   * - HOME on a missing path (``/abcd``, ``/nonexistent/...``, ``/tmpx/foo``)
     - 4
     - one: 7ad72a95...
   * - HOME on an existing empty folder under ``/var/cache``
     - 2
     - one: 7ad72a95...
   * - HOME on an existing folder under ``/tmp`` or ``/var/tmp``, fresh or used before; with
       ``TMPDIR=/var/tmp``; under ``setarch -R``; under strace
     - 15
     - 15 different netlists (one of them b4e1694c...)
   * - HOME unset
     - 1
     - b4e1694c...
   * - CI (``.ci/run``, HOME a fresh folder under ``/tmp``), partition placement step
     - 1
     - b4e1694c...
   * - HOME pinned to a missing path inside the flow's make (a trial change, not committed),
       with an unread variable of 1, 3, 8 or 13 characters
     - 4
     - 4 different netlists
   * - an earlier form of ``flow/synth_repeat.sh``, called by make: four runs side by side,
       each with HOME on a fresh folder under ``/tmp``
     - 4
     - one: b4e1694c...
   * - ``flow/synth_repeat.sh``, called by make: two runs in the caller's environment and two
       with HOME on fresh folders under ``/tmp``
     - 4
     - two: 7ad72a95... (caller's) and b4e1694c... (``/tmp``); the check fails

The logs of two different netlists are equal up to the end of ABC's output and first differ in
the list of buffers that Yosys's ``insbuf`` pass adds, which comes in another order. Under
strace, the only files below HOME that the run opens are Yosys's history file
(``.local/state/yosys/history``, empty) and ``.inputrc`` (missing), the same in both cases, and
no cache file is written (the Liberty cache is off since synthesis_2). The cause inside Yosys
was not found: the netlist hangs on how the process is started, in a way that these runs
describe but do not explain. Synthesis_2's conclusion, that disabling the Liberty cache gives
one netlist, holds only for runs started as the release runs were, from the login shell.

The top's synthesis (16 ABC calls, one for each unit kept apart) gave one netlist (MD5
20610f50..., the release run's) with HOME on ``/root``, on a missing path and on a folder under
``/tmp``.

Partition placement
-------------------

The placement stage of the rebuild was run again from the rebuild's own power-grid database
(``pdn.odb``, same netlist), at 8 threads, into another folder:

.. list-table::
   :header-rows: 1

   * - run
     - cells after placement
     - legalized HPWL (um)
   * - the rebuild (beside CI's run)
     - 22,277
     - 1,367,158
   * - the repeat (beside the top's ECO stage)
     - 22,303
     - 1,368,480
   * - the release run on the earlier machine (partition_route_9)
     - 22,329
     -

The two logs first differ in the second iteration of the initial placement's conjugate
gradient (HPWL 1,961,243,691 against 1,962,079,776). Global placement at a fixed count of 8
threads therefore does not repeat on this machine either, and every later stage follows it.

The same stage was then run twice side by side at one thread (``THREADS=1``), from the same
database: both runs gave 22,302 cells and a legalized HPWL of 1,377,353.8 um, equal logs and
equal ``place.odb`` files byte for byte (MD5 3c2fdc08...), in 1 minute 25 seconds each against
3 minutes at 8 threads. One thread is thus the candidate for a placement that repeats; the
flow was not changed, since that changes the released layout.

Consequences
------------

* A rebuild of the release commit gives a layout of its own. The partition rebuilt here passes
  a whole sign-off run and ``--release`` (partition_signoff_6: setup +0.198 ns, hold
  +0.073 ns), against setup +0.298 ns and hold +0.052 ns on the release run's layout
  (partition_signoff_5). The README's figures are those of the release run; another rebuild
  is judged afresh by its own sign-off run.
* ``make signoff`` records each level's figures with ``--record``, so ``runs/signoff.csv``
  holds the figures of the last whole run, and the record check of a later ``--release`` on
  another rebuild compares that rebuild with them.

Check
-----

``make synth-repeat`` runs ``flow/synth_repeat.sh``: four partition syntheses side by side,
two in the caller's environment and two with HOME on fresh folders under ``/tmp``, and fails
unless all four netlists are equal. On the committed flow it fails:

.. code-block:: text

   synth_repeat: FAIL (mixed): four runs gave 2 netlists: b8b3fce638677f99 b8b3fce638677f99 d28c974c5e214050 d28c974c5e214050

(SHA-256 prefixes: b8b3fce6... is the netlist of MD5 7ad72a95..., d28c974c... that of
b4e1694c....) ``make synth-repeat-control``, four runs in the caller's environment, passes:

.. code-block:: text

   synth_repeat: PASS (same): four runs gave one netlist, b8b3fce638677f99 b8b3fce638677f99 b8b3fce638677f99 b8b3fce638677f99

The check stands outside CI, since it fails; it is a listed miss (review F33). A fix was not
made in this release, since every fix changes the released netlist and layout and needs both
levels signed off again. The next steps: run Yosys with a fixed environment (``env -i`` and an
explicit variable list) and find the pass that orders ``insbuf``'s buffers, and run the
placement stage at one thread, which repeated above, each proved by a repeat check of its own
before the layouts are rebuilt.
