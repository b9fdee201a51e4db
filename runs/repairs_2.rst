Repairs 2
=========

The repair of the late words in release 1.3 (``runs/repairs_1.rst``) left one case in which a
word of an open event, taken a whole slot before the strobe that closes it, was dropped as
late. Two top tests were written first and failed on the RTL as it stood (commit 2208496),
and the link FIFO was then repaired (eb8e481), after which both tests and every other top run
passed. The repair touches the top only, so the partition keeps its netlist, layout and views.

.. list-table::
   :header-rows: 1

   * - run
     - 2208496
     - held flag alone
     - eb8e481
   * - ``close_at_head``
     - BENCH FAIL, 102 errors, ``LATE_DROPS`` 100 in 360 rounds
     - BENCH PASS, ``LATE_DROPS`` 0
     - BENCH PASS, ``LATE_DROPS`` 0
   * - ``reset_head``
     - BENCH FAIL, 52 errors, 26 of 48 rounds
     - BENCH FAIL, 52 errors, 26 of 48 rounds
     - BENCH PASS

The middle column is a trial with the first part of the repair only, and it was not committed.

The tests
---------

``close_at_head`` follows the case of the fault. Event *a* opens, and 22 cycles later word A of
event *a* + 1 waits at the head of its link's aligner. Event *a* + 1 opens 59 cycles after
*a*. Word B of *a* + 2 is taken on one of four link edges, from the second last before that
strobe to the second after it, and word W of *a* + 1 on the next edge. Each round moves to
the next link, and the drift of the link clock against ``clk`` moves the phase. Event *a* + 1
must carry A and W. B may be dropped as early only when it was taken before the strobe. The
word edges are placed from the clocks' half periods rounded to the simulator's 1 ps
precision: the first version used the nominal periods and put words up to three cycles off
late in the 64,000-cycle run, which showed as B dropped although it was taken after the
strobe.

.. code-block:: text

   ERROR at 34140.5 ns (cycle 3926): event 46 gave 1 words, the model expects event 46 with 2 words (1 options)
      0 got event 46 eta 3 phi 2 sum 4 ... class 3 rank 0 last   want event 46 eta 3 phi 2 sum 4 ... class 3 rank 0
      1 got -                                                    want event 46 eta 11 phi 10 sum 2 ... class 1 rank 1 last
   register 00000200 = 100

``reset_head`` puts words P of *n* + 1 and Q of *n* + 2 into one FIFO during a core reset. The
first strobe after it opens *n*, and the next opens *n* + 1 and closes *n*: P is stored and Q
waits at the head as the next event's word, judged before the strobe, so the close token of
*n* passes it. Word W of *n* + 1 is taken on one of the first four link edges after that
strobe and must keep its verdict. ``LATE_DROPS`` is read before each round's reset.

Cause and repair
----------------

The FIFO's held flag followed the registered counts, so it fell a cycle after the last word
judged before the range step had left. In ``close_at_head`` the waiting word A leaves two
cycles after the strobe, and B, shown by the pointer crossing in the same cycle, becomes the
new head and waits as the next event's. In the next cycle the flag was still high, the close
token of *a* met a waiting head, passed it and withdrew every verdict in the FIFO, including
the store verdict that W had been given after the step. W then waited behind B until the
strobe that closes *a* + 1, and was judged late.

* The held flag is registered from the counts after the edge, so the take of the last held word
  clears it at once. The read ready meets one more gate on its way into that register.
* Each FIFO entry and the head register carry a mark, set at every range step once the word has
  been judged and cleared when a new word is judged into the entry. The core reset still
  forgets every verdict, and a token that passes a waiting head withdraws the marked verdicts
  only.

The first part repairs ``close_at_head``. ``reset_head`` needs the second: there the held flag
is right, and the withdrawal reached W all the same.

A word that a FIFO holds at a core reset, or receives before the first strobe after it, is
judged only at the head, and it is the only kind of held word that can still wait there as the
next event's after a step. A probe (not committed) that adds a word of *n*, taken five cycles
after the first strobe, behind Q in ``reset_head`` loses it as late in 48 of 48 rounds on
eb8e481, since the token of *n* passes Q and withdraws its verdict. The interface states this
exception to the 12-cycle figure (Interface specification, section Words and the open range).

Other runs on eb8e481
---------------------

* All twelve top runs pass.
* ``make sustained-rtl``: both top loads pass with 656 of 656 stubs, no event or seed dropped
  and 45.00 cycles a slot in every partition, and the six partition loads pass. The scheduler
  that lets a write through beside a read fails the CLOSE_DELAY 2 load, as it must.
* ``signoff run signoff/ncr_top.toml --only lock,design,bench,coverage,mutants`` (SIGNOFF
  PARTIAL, 5 passed): bench 17 of 17 items; lines 749 of 749; branches 356 of 358; mutants 29
  of 30 and 17 of 20 (2 more proved equivalent), 324 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 324 s
           note: survivor 22 (all): rtl/ncr_link_fifo.v:61: the value after 'next_release = clear_ack_seen;' stuck at 0 ...
           note: survivor 107 (control): rtl/ncr_link_fifo.v:65: the value after 'next_release = clear_ack_seen;' stuck at 0 ...
           note: survivor 108 (control): rtl/ncr_link_fifo.v:63: g_link[8].u_fifo.clear_ack_seen inverted in 'link_reset_n & clear_ack_seen' ...
           note: survivor 110 (control): rtl/ncr_merge_bank.v:23: bit 4 of 'count - 5'd1' stuck at 0 ...

The mutants are drawn from the design, so the new logic renumbers them. Survivors 22, 107 and
108 are the clear handshake's, left for the reason in ``runs/mutants_2.rst`` (there 21, 105
and 106 or 23). Survivor 110 is the merge bank's unreachable bit 4, listed there as 109. The
control bar was met by 18 of 20 before and by 17 of 20 now, because the draw now includes the
merge bank's bit again.

One branch of the repair is not covered (``ncr_link_fifo.v:297``): a withdrawal in the same
cycle as the fetch of a marked word. The head that the token passed is still waiting in the
cycle after, so the fetch needs a new range in exactly that cycle, which means a close token
that waited since an earlier strobe. No run reaches it.

Not run here: the layout of this repair, its sign-off and the sustained runs on its netlists.
