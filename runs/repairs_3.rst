Repairs 3
=========

The repair of the held flag (``runs/repairs_2.rst``) left the same loss after power-up and
after a core reset: a close token that passed a waiting head still withdrew store verdicts of
words of the event that it closed. Two top tests were written first and failed on the RTL as it
stood (948c7bf, RTL of eb8e481), and the link FIFO and the aligner were then repaired (225ee0a),
after which both tests and every other top run passed. The repair touches the top only, so the
partition keeps its netlist, layout and views.

.. list-table::
   :header-rows: 1

   * - run
     - 948c7bf
     - 225ee0a
   * - ``reset_chain`` (24 rounds)
     - BENCH FAIL, 216 errors, ``LATE_DROPS`` 4 in every round
     - BENCH PASS, ``LATE_DROPS`` 0, ``EARLY_DROPS`` 6 a round
   * - ``reset_first`` (42 rounds)
     - BENCH FAIL, 168 errors, ``LATE_DROPS`` 1 in every round
     - BENCH PASS, ``LATE_DROPS`` 0, ``EARLY_DROPS`` 1 a round
   * - ``reset_head`` (48 rounds)
     - BENCH PASS (word two events ahead stored)
     - BENCH PASS (that word dropped as early, expectation changed)

The tests
---------

Both tests run a round from the power-up in round 0 and from a core reset of 16 cycles in the
others, and move to the next link each round. Link L sends P of event *n* + 1 and Q of *n* + 2
before the first strobe, which opens *n*. Strobes follow 60 cycles apart.

* ``reset_chain``: Z of *n* + 3 follows 15 cycles after the first strobe. Fifteen cycles after
  each of the next four strobes, L sends a word of *n* + 4 to *n* + 7 and then V of the event
  just opened, 45 cycles before its close. Every V must be stored. The words three events
  ahead are dropped as early by the normal rule, and Q, two ahead of the first range, too.
* ``reset_first``: P and Q are sent during the core reset in half of the rounds. X of *n*
  follows 4 to 24 cycles after the first strobe and must be stored in *n*.

On 948c7bf the tests show the two cases of the fault. In ``reset_chain`` Q waits at the head
after the second strobe, and the close token that passes it withdraws Z's early verdict. Z
then waits at the head as the next event's at the third strobe, and so on, one V lost at every
strobe:

.. code-block:: text

   ERROR at 267271.6 ns (cycle 30735): event 41 gave 1 words, the model expects event 41 with 2 words (1 options)
      0 got event 41 eta 5 phi 20 sum 4 offsets 0 0 class 3 rank 0 last   want event 41 eta 5 phi 20 ... rank 0
      1 got -                                                             want event 41 eta 15 phi 12 sum 2 ... class 1 rank 1 last
   ERROR at 272393.5 ns (cycle 31324): register 00000200 reads 4, the model 0

In ``reset_first`` the token of *n* passes Q and withdraws X's store verdict, and event *n* comes
out as one empty word:

.. code-block:: text

   ERROR at 440139.3 ns (cycle 50614): event 100 gave 1 words, the model expects event 100 with 1 words (1 options)
      0 got event 100 empty last     want event 100 eta 13 phi 9 sum 2 offsets 0 0 class 1 rank 0 last
   ERROR at 443182.9 ns (cycle 50964): register 00000200 reads 1, the model 0

Cause and repair
----------------

A word that reached a FIFO while no event was open got the verdict "judge again at the head",
and the core reset gave that verdict to every word that the FIFOs kept. Such a word could still
be the next event's at the head after a later range step, which no word judged on arrival can
be, because a word judged as the next event's is open after the next step or, after an index
jump, early or late. A close token then met a waiting head with held words behind it and passed
it, and the withdrawal reached the store verdicts of words of the event that it closed.

* While no event is open, the FIFO's judge pointer follows the read pointer, so no word is
  judged. The words held then are judged in turn from the first strobe on, against its range,
  as words arriving at it. The head already read waits at the aligner and is judged against
  the same range.
* A waiting head then never has held words behind it, so the aligner's close token simply
  waits while held words remain. The withdrawal, the entry marks and the ``withdraw`` port are
  gone, and ``close_space`` falls whenever words are held.
* 225ee0a also gave the judge pointer a one-hot copy to select the word to be judged, for the
  path from ``judge_count`` through the 8:1 storage multiplexer and the verdict into
  ``read_verdict``, on which release 1.4's first layout read -0.983 ns at its ECO extraction
  (``runs/top_route_16.rst``). On the next layout it shortened nothing (``runs/top_route_17.rst``),
  so 7080a22 takes it out again, and the judge pointer drives the multiplexer as in release 1.3.

A word kept across a core reset, or received before the first strobe, two or more events ahead
of that strobe's event is now dropped as early, as a word arriving at the strobe would be. It
was stored before, after waiting at the head for its own strobe, and ``reset_head`` expected
that for its word Q. That one expectation of an existing test changed with the rule. Waiting at
the head would also hold every later word of the link, and with eight such words of successive
events ahead of a held word the close of the first event would wait until the in-flight limit
refuses the strobe that the last of them needs.

The reference model follows: it no longer withdraws verdicts at a closing strobe, and the first
strobe after power-up or a core reset judges the words behind each head. Every generated case
is unchanged by it.

Other runs on 225ee0a
---------------------

* All twelve top runs pass.
* ``signoff run signoff/ncr_top.toml --only lock,design,bench,coverage,mutants`` (SIGNOFF
  PARTIAL, 5 passed): bench 17 of 17 items; lines 742 of 742; branches 351 of 352, the one
  left being the counters' saturation, as in release 1.3; mutants 29 of 30 and 18 of 20, 336 s.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 336 s
           note: survivor 22 (all): rtl/ncr_link_fifo.v:60: the value after 'next_release = clear_ack_seen;' stuck at 0 ...
           note: survivor 106 (control): rtl/ncr_link_fifo.v:64: the value after 'next_release = clear_ack_seen;' stuck at 0 ...
           note: survivor 107 (control): rtl/ncr_link_fifo.v:62: g_link[8].u_fifo.clear_ack_seen inverted in 'link_reset_n & clear_ack_seen' ...

  The three survivors are the clear handshake's, left for the reason in ``runs/mutants_2.rst``.
  The branch of the withdrawal that no run reached on eb8e481 is gone with the withdrawal.
* ``make sustained-rtl``: both top loads pass with 656 of 656 stubs, no event or seed dropped,
  45.00 cycles a slot in every partition and a lone seed's stub 6 cycles after its issue, and
  the six partition loads pass. The scheduler that lets a write through beside a read fails,
  as it must.

Runs on 7080a22
---------------

* All twelve top runs pass.
* ``signoff run signoff/ncr_top.toml --only lock,design,bench,coverage,mutants`` (SIGNOFF
  PARTIAL, 5 passed): lines 735 of 735; branches 351 of 352 (the counters' saturation); mutants
  29 of 30 and 17 of 20. The survivors are the clear handshake's 22, 105 and 106 and the merge
  bank's unreachable bit 4 (109), all left for the reasons in ``runs/mutants_2.rst``; the draw
  of 225ee0a did not include the merge bank's bit.
* ``make sustained-rtl``: both top loads pass with 656 of 656 stubs, no event or seed dropped,
  45.00 cycles a slot in every partition and a lone seed's stub 6 cycles after its issue; the
  partition loads pass and the bad scheduler fails, as it must.

Not run here: the layout of release 1.4 with this repair, recorded in its own run records.
