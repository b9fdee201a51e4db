Mutants 1: the unmutated design failed as the mutant flow reads it
=====================================================================

The first mutant runs at both levels stopped before drawing a single mutant. Sign-off simulates
the RTL as Yosys reads it (through ``read_slang``), and with no mutant on the partition's
``collide`` run and the top's ``axi_reset`` run failed, while every run passed on the RTL itself::

    ERROR mutants      0 of 1 items passed, 28 s
            error run: with no mutant on, run test=collide of ncr_partition_tb does not pass on
            the RTL as Yosys reads it: BENCH FAIL: 9 errors, after: ERROR at 530.5 ns
            (cycle 61): stub_done for event 0, expected event 41 next

We suspected the RTL clock gates first, since a gated register can race its data in a
zero-delay simulation. Moving the gates into synthesis (Yosys ``clockgate`` on groups of eight
or more registers with one enable) did not change the failure, although we kept that change.

We then rebuilt the flattened netlist twice, once through ``read_slang`` with the passes that
sign-off logs in its ``read_slang.ys``, and once through Yosys's own Verilog reader, and compared the two simulations signal by signal. The
first difference was the seed queue's list of closed events: in the ``read_slang`` netlist only
its first entry was ever written. The list was written with a variable index on the left of a
non-blocking assignment (``closed_event[7*closed_write +: 7] <= close_event``). Yosys's
equivalence check between the two readings of the module passed, so the loss shows only in
simulation of the processed netlist. We rewrote the write as one register per entry in a
generate loop, which reads the same in every tool, and the top's failure went with it because
the top holds the same partitions.

.. list-table::
   :header-rows: 1

   * - run
     - partition, all modules
     - partition, control
     - top, all modules
     - top, control
   * - before the fix
     - not drawn
     - not drawn
     - not drawn
     - not drawn
   * - after the fix (commit 656772e)
     - 24 of 30
     - 15 of 20
     - 19 of 30
     - 10 of 20
   * - with the partition run ``merge`` (commit 93ad91a)
     - 25 of 30
     - 15 of 20
     -
     -

The bars are 26 of 30 and 14 of 20. The survivors left are answered by better tests, and the
README carries the current figures. We did not list the frontend difference as a fault of the
sign-off command, because the RTL rewrite is plain Verilog that every tool reads alike.
