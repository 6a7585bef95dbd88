Reorder queue models
====================

The reorder queue's ordering and replay rules are checked in two small Murphi
models before its RTL is written. The message model (``model/reorder_messages.m``)
plays every return the decoder may send against the rules, one message at a
time. The pipeline model (``model/reorder_pipeline.m``) runs one line of the
queue cycle by cycle, with the tables read in one cycle and written in a later
one, so it finds the races that the message model cannot see. Both are
checked exhaustively with rumur and run from ``make -C model model``.

Sizes
-----

The models run at the smallest size at which requests still collide. A line
has W = 2 slots of one page, a DTU is two words (first and last), and the
return buffer holds two words, so the decoder starts with two credits per
line. Numbers are scaled down with everything that depends on them:

============================  ==============  ============  ==============
quantity                      design          messages      pipeline
============================  ==============  ============  ==============
number space                  256             16            8
half the space                128             8             4
slots per line (W)            4 to 32         2             2
resync count                  81 - W          5             2
far end reach R (see below)   48              2             2
far end limit ahead of next   unbounded       12            3
============================  ==============  ============  ==============

Half the space is what separates "ahead" from "behind", so it must scale with
the number space, and the resync count is measured from it. The message model
needs 16 numbers because the count below must be at least R and at
most half the space minus W minus R plus one, and with 8 numbers no count
meets both at R = 2.

We also had to bound the far end. The far end numbers its DTUs in order and
repeats a number only within R transmissions after its first copy on that
line (its retransmission delay, counted in DTUs of the line). R = 2 is the
least that lets a skipped number come back late. Every transmission, passing
or failed, reaches the queue as one DTU. The far end runs at most 12 numbers
ahead of ``next`` in the message model. It must stay below 14 at this size, or
a new number and a late copy could land on the same distance, which no rule
can tell apart.

Environment
-----------

The decoder is free in every choice the protocol leaves open. On line 0 of the
message model it may send a new number or repeat any number within reach,
passing or failed, and a failed DTU carries an arbitrary number (all 16
values). It sends a word only against a credit. The timeout is a free event
that may fire whenever its condition holds, or never (``TIMEOUT`` = 0).
Line 1 sends new passing DTUs in order, so it competes with line 0 for the
release port without squaring the state count. In the pipeline model the other
line is reduced to its requests for the release port.

Every number in the message model is stored relative to the line's ``next``.
This is exact, because the rules only use differences, and it keeps shifts of
the window from counting as new states. The pipeline model keeps ``next`` and
the head slot as registers.

Properties
----------

Each DTU carries ghost fields that the hardware does not have: its true
number relative to ``next``, and in the pipeline model a tag naming the copy.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - property
     - messages
     - pipeline
   * - each line releases in sequence order, no number twice
     - yes
     - yes
   * - a released DTU comes from one passing copy
     - yes
     - yes
   * - a DTU is stored under its own number
     - yes
     - yes
   * - a passing new DTU is never dropped
     - yes
     - yes
   * - lost rises only for numbers never returned passing, and only after a
       later number passed
     - yes
     - yes
   * - a slot is written by one copy at a time, and never after it was
       remapped
     - no
     - yes
   * - credits stay within 0 and the buffer size, and no word arrives at a
       full buffer
     - yes
     - yes
   * - a word the input state does not expect is an error
     - yes
     - yes
   * - the line resynchronizes after a long run of failures
     - yes
     - no
   * - return words always drain (liveness)
     - line 0
     - yes
   * - a line waits behind at most one release of the other line
     - yes
     - yes

The message model tells copies apart by number and pass flag only, and the
pipeline model also by the copy tag.

Run times and state counts
--------------------------

Both models were run with four threads and ``cc -O2 -mcx16``.

==================  ============  ============  ==============
model               states        state bits    run time
==================  ============  ============  ==============
messages            3,118,838     290           105 to 118 s
pipeline            2,620,576     210           125 to 167 s
==================  ============  ============  ==============

The times are the spread of several runs on a machine busy with other jobs.
Most of each run is the final liveness pass. ``make -C model
model`` stops a model at 300 s and counts that as a failure.

What they leave out
-------------------

- The FAILED, LOST and DUPLICATE counters are not kept as numbers. Their
  meaning is checked through the ghost properties above instead.
- A core reset is modelled only as the initial state, so nothing is claimed
  about output order across a reset.
- A far end that runs the whole number space ahead of ``next`` is not
  modelled (see the limit above).
- The return router, the link latency and the credit return are taken as one
  step, and the output merge grants whenever the port is free.
- The pipeline model keeps the far end inside half the space, so the resync
  count is reached there but never decides anything, and failed DTUs carry
  their true number. The message model covers both.
- Page mapping inside a slot and the late change's LATE counter are not
  modelled.

Findings
--------

The message model found one case where the rules as written are wrong, and
the pipeline model found two gaps between the rules and a real pipeline. Each
of the three is modelled with its fix, and the rules as written are kept as
failing cases in ``tests/cases``.

**Resync count too high.** A count of 128 - W is exact only if the far end
never repeats a number later than the very next DTU. In the failing trace
(scaled) DTU 0 passes and waits at the head for the port, DTUs 1 and 2 fail,
the repeat of 1 passes and is stored, which clears the count, DTUs 3 to 7
fail, and the new DTU 8 passes. It is 8 ahead, so it reads as behind and is
dropped as a duplicate. Later the window passes 8 and counts it as lost too.
At full size the store that clears the count can be a repeat that is R DTUs
late, while the far end has already moved R numbers on, so a new number can
be up to R + W + (count - 1) ahead before the line leaves synchronization.
The count is now 129 - W - R, where R is the far end's longest
retransmission delay in DTUs of the line, which the specification sets at 48.
The count must also be at least R (so R is at most 62 at W = 4, and 48 at
W = 32). Below that, a late copy of a released DTU can arrive after the line
has left synchronization, where it reads as far ahead, and the queue skips
numbers not yet sent and releases that DTU a second time. The model with
count 5 and R = 2 passes, and the RTL counts to 81 - W.

**Ahead skip over a head being written.** The rules let a DTU ahead skip any
head that is not valid. In the pipeline the head's copy becomes valid in the
cycle its last word is written, and a DTU ahead that reaches the decide stage
in that same cycle still sees the head as not valid. The head is skipped and
counted lost, and the copy that was just written is freed. The fix is that a
head is empty only when it is not valid and no copy of its number is being
written, for both the ahead skip and the timeout.

**Timeout in the cycle a copy is accepted.** The timeout waits while a copy of
the head's number is being written, but the writing flag is a register that
the decide stage sets at the end of the cycle in which it accepts the first
word. A timeout expiring in that cycle skips the head, and the copy's words
then land in the slot that now belongs to the number W further on. The fix is
a bypass: the head also counts as being written while the decide stage is
accepting a first word for it.

What we had to decide
---------------------

- A DTU is decided in the decide stage and the decision takes effect when its
  first word leaves that stage. A DTU ahead stays in the decide stage and is
  decided again in every cycle until it fits the window.
- The head moves at most once a cycle. A release ending, an ahead skip and a
  timeout skip share that move, and a valid head is never skipped.
- A duplicate in the window neither adds to the resync count nor clears it.
  Only failed and behind DTUs count, and only a store clears the count.
- A line waiting for its first number after reset and a line that has left
  synchronization are two different states. The first takes ``next`` from
  the DTU, and the second treats the DTU as ahead, so it lands in the last
  slot of the new window.
- A failed or dropped DTU drains from the buffer word by word and returns a
  credit for each word, as any other DTU does.
- The two lines of a partition share the release port round robin, so a line
  with a valid head waits behind at most one release of the other line. This
  is the only place where one line waits on the other.

Testbench cases
---------------

Each counterexample above becomes a testbench case. The full-size cases use
1,020-byte DTUs (W = 4).

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - stimulus
     - expected
   * - resync count
     - ``TIMEOUT`` = 0, line in sync at ``next`` = n. DTUs n to n+4 fail, the
       repeat of n+3 passes two DTUs after its first copy, 123 DTUs fail
       (n+5 to n+127), then n+128 to n+131 pass.
     - n+3 and n+128 to n+131 are released in order, DUPLICATE stays 0 and
       LOST rises by 127. The rules as written drop n+128 as a duplicate
       and later count it lost as well.
   * - late copy after the count
     - Line in sync, DTU m passes and is released, R - 1 DTUs fail, a copy
       of m passes (R DTUs after its first copy), then DTUs fail until the
       count runs out, then a new number passes.
     - The copy of m is dropped as a duplicate and m leaves once. The new
       number is stored and the line is back in synchronization.
   * - window over slots
     - Head n held back, n+1 to n+W+1 returned passing, then the repeat of n.
     - n+W skips n as lost, every DTU is stored in its own slot, the repeat
       of n is dropped as a duplicate, and the return link never stops.
   * - failed DTU ahead
     - A failed DTU whose number reads 20 ahead of ``next``.
     - FAILED rises by one, nothing is skipped and LOST is unchanged.
   * - ahead after repeat
     - n fails, n+1 to n+3 pass, the repeat of n passes and is followed with
       no gap by n+4, passing.
     - n to n+4 are released in order and LOST stays 0.
   * - timeout against a copy
     - Head missing with a later slot valid, and its repeat arriving so that
       the first word reaches the queue from 2 cycles before to 64 cycles
       after the timeout expires, one run per offset.
     - Either the whole repeat is released as the head, or the head is
       skipped before the copy is accepted and the copy is dropped as a
       duplicate. No partial copy leaves, and no word is written to another
       number's slot.

Running
-------

``make -C model model`` builds each model with rumur (the Debian package
``rumur``, installed by the target if it is missing), compiles it and runs it.
It fails if any property fails or a run does not finish in 300 s.
``make -C model model-cases`` applies each ``tests/cases/model_*.patch`` to a
copy of its model and passes only if that copy fails with the message named
in the patch. The outputs go to ``build/model``.

==================================  ============================================
case                                fails with
==================================  ============================================
``model_frozen_resync_count``       new DTU dropped as behind the window
``model_late_copy_after_resync``    number skipped before a later one passed
``model_window_over_slots``         new DTU dropped as a duplicate
``model_failed_moves_window``       number skipped before a later one passed
``model_ahead_skip_while_writing``  lost counted for a number that was
                                    returned passing
``model_timeout_without_bypass``    lost counted for a number that was
                                    returned passing
``model_timeout_ignores_copy``      write lands in a slot that now holds
                                    another number
==================================  ============================================
