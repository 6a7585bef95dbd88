The two mutants that survive the bench
======================================

Sign-off's mutant check changes the RTL one point at a time and runs the bench
on each mutant. Two mutants of ``dtuq_reorder_line`` have come through it
alive in earlier runs. This record shows what each one does, what we proved,
and what is still open. The RTL is that of release 1.1. The bench gained the
row check described in the last sections, and the runs before it used the
bench as released.

Sign-off runs of this record
----------------------------

``make function-dtuq_pair`` and ``make function-dtuq`` ran with
``SIGNOFF_THREADS=3`` on this branch, with the bench as released:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all
     - Mutants, control
     - Time
   * - ``dtuq_pair``
     - 10 runs, all pass
     - 30 of 30 caught (2 others proved equivalent, 1 set aside)
     - 20 of 20 caught (1 other proved equivalent)
     - 4 min 37 s
   * - ``dtuq``
     - 10 runs, all pass
     - 29 of 30 caught (96.7%, at least 85%)
     - 20 of 20 caught (2 others proved equivalent)
     - 9 min 46 s

In the partition's draw the ``miss`` mutant is number 26, and sign-off proved
it equivalent itself. In the top's draw number 5, ``layout_slots[5]`` stuck at
1 in ``u_pair6.u_reorder.u_line1.last_mask``, is the one survivor. Both checks
pass their limits.

The reset value of miss
-----------------------

The mutant resets ``miss`` to 8 in place of 0
(``tests/cases/mutant_miss_reset.patch``). The count is compared only to clear
``synced``, so it matters only while ``synced`` is 1. ``synced`` is set only by
a store, and the same store clears ``miss``. Until that first store every
compare leaves ``synced`` at 0, so no port can tell the two designs apart.

``make mutant-proofs`` proves this with the equivalence checker. The frozen
line is the golden and a netlist of the mutated copy is the candidate, both at
``PAGES_PER_LINE`` = 32, from one clock of ``rst_n`` low with every register
free. Only a proof passes. A difference or a proof without an answer fails the
target. Its bad input (``tests/cases/mutant_synced_reset.patch``) resets
``synced`` to 1, and the same proof must find a difference.

.. list-table::
   :header-rows: 1

   * - Run, in order
     - Case
     - Result
     - Time
   * - scratch, netlist without kept registers, RVT libraries
     - miss reset
     - no answer within 600 s, twice
     - 8 and 9 min
   * - scratch, every register kept, RVT libraries
     - miss reset
     - equivalent
     - 9.3 min
   * - ``make mutant-proofs``, libraries of all thresholds
     - synced reset (bad)
     - not equivalent, on ``win_synced``
     - 4 s
   * -
     - miss reset
     - no answer
     - 16 min
   * - scratch, the second run's inputs again
     - miss reset
     - equivalent
     - 10.0 min
   * - ``make mutant-proofs``, RVT libraries (as committed)
     - synced reset (bad)
     - not equivalent, on ``win_synced``
     - 4 s
   * -
     - miss reset
     - equivalent
     - 14.1 min

The first runs had no answer because synthesis joined ``window_mask[31]`` to
``layout_slots[5]``, which are equal from reset on, so the checker found no
partner for the golden's register. The netlist for the proof now keeps every
register. With the libraries of all three thresholds, as the partition reads
them, the proof ended without an answer, where the same proof on RVT alone
passed twice, so the proof reads RVT alone. ``tools/README.rst`` has the
settings. The last proof ran while a sign-off run shared the machine, which
may explain its longer time.

The last slot's mark
--------------------

Each line marks the offset of its last slot in ``last_mask``, with one
comparison of ``layout_slots`` against i + 1 for every offset i, and an advance
moves the head's page to that offset. The top's survivor reads bit 5 of
``layout_slots`` as 1 in one of these comparisons. The mutated netlist of
``make function-dtuq`` (``build/signoff/dtuq.function/mutants/mutated.v``)
shows which one: the comparison with 8, which selects the next value of
``page[7]`` in ``u_pair6.u_reorder.u_line1``. Offset 7 is the last slot only
when W = 8, which at 32 pages a line means G = 4. The layout change then
writes the page list 0, 4, ..., 28 four times over, so the mutant's rotation
over all 32 entries gives the window the same pages as the frozen rotation
over the first 8. The drawn mutant is equal to the frozen line from the first
layout after reset, and no bench run can catch it.

We tried to prove this from reset with the checker, on a patch that changes
the comparison with 8 alone (``tests/cases/mutant_last_mask_eight.patch``).
Both runs had no answer, so the case is in no make target:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - scratch, the settings of ``make mutant-proofs``
     - no answer, no relation found between the registers
     - 16.5 min
   * - scratch, the same with registers that reset leaves unset chosen after
       the reset
     - no answer, budget spent
     - 19.1 min

The checker names ``page[7]`` and ``page[8]`` as suspects. In the frozen line
``page[7]`` takes ``page[0]`` on an advance, and in the mutant it takes
``page[8]``. The two are equal because the whole list keeps its period of 8
entries. That holds in every reachable state but is no relation between one
pair of registers, which is likely why the search found none.

Our earlier reading took the mutant to change every comparison, as
``tests/cases/mutant_last_mask_slots.patch`` does. That wider fault is a real
one. With W < 32 no offset is marked, and the page list rotates over all 32
entries instead of the first W:

* For G = 1, 2, 4 and 8 (W = 32, 16, 8 and 4) the list repeats every W
  entries, so the window gets the same pages.
* For G = 3, 5, 6 and 7 (W = 10, 6, 5 and 4) the window holds W consecutive
  entries of the list kG mod 32, and so moves on to pages from W x G up. The
  groups still never overlap except with the head's, whose rows a release reads
  before any write can reach them, so every DTU still reads back as written.

The row check
-------------

The specification gives each of a line's W slots a fixed group of G pages of
R rows, but not which group. Between two layout changes a line can therefore
write no more than W x G x R distinct rows of its SRAM, whichever rows they
are. For 640-byte DTUs (G = 5, W = 6, R = 8) that is 240 of the 256 rows. The
wider fault breaks this bound once its rotation has spread a line's writes
over more rows than that.

The bench now counts, for every line, the distinct rows written since its last
``DTU_BYTES`` write or core reset, and fails through its usual ``$error`` when
the count exceeds W x G x R for the line's current ``DTU_BYTES``. The writes
are seen at the pins of the SRAM model (``tb/fakeram_256x128.sv``), which are
the same in the RTL, in sign-off's flattened mutant netlists and in a
gate-level netlist. Each model finds its line from its own instance path
(``u_pairP.u_reorder.u_ramK``, which a netlist keeps inside one flattened
name) and logs its writes in a package that the bench reads. Every run fails
at its start unless exactly one model has taken each line. A scratch copy whose
model looked for a misspelt name failed ``apb_map`` in cycle 139 with "0 SRAM
models took the reorder SRAM of line 0, expected 1". We first bound a
monitor module to the model, but sign-off's design check refused the ``bind``
as reaching inside the design, so the log went into the model.

The count starts again when a ``DTU_BYTES`` write is answered. The register
takes the write many cycles before the answer is back, and the line takes no
return word while it lays out the new size, so every row counted after the
answer belongs to the new layout. A write that leaves G as it was also starts
a new count, which can only make the check looser.

No test was added. The ``reorder`` run already takes line 1 (300 bytes, G = 3,
W = 10) through 40 advances, line 6 (700 bytes, G = 6, W = 5) through 25 and
line 13 (640 bytes, G = 5, W = 6) through 28, and ``table_errors`` runs lines
5 to 7 at G = 3, 12 to 14 at G = 5 and 15 at G = 6 through several symbols
of DTUs. The table gives the first lines to fail with the wider fault. The
frozen counts come from a scratch copy of the bench (not kept) that printed
every line's count at the end of each run and also failed on any row at or
above W x G x R. All ten runs passed it, which also confirmed the line that
each model takes.

.. list-table::
   :header-rows: 1

   * - Run
     - Line
     - ``DTU_BYTES``
     - G, W
     - W x G x R
     - Frozen, rows at the end
     - Wider fault
   * - ``reorder``
     - 13
     - 640
     - 5, 6
     - 240
     - 240
     - 241 in cycle 5,448, run fails
   * - ``table_errors``
     - 7
     - 359
     - 3, 10
     - 240
     - 230
     - 241 in cycle 21,831, run fails

With the wider fault the other eight runs pass, since they use G = 1, 2, 4 or
8, or too few DTUs at G = 3. In Verilator the ten runs took 18.7 s together
in ``make function-dtuq``.

Runs with the row check
-----------------------

The sign-off runs used ``SIGNOFF_THREADS=3`` on the commit of the row check
(``1a23f04``), and ``make bench-faults`` used ``BENCH_FAULTS_THREADS=3`` on the
commit of its case (``8804478``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make bench-faults``
     - 15 of 15 cases caught by their runs. ``mutant_last_mask_slots`` fails
       ``+test=reorder`` with "line 13 wrote 241 distinct rows of its reorder
       SRAM with DTU_BYTES at 640, over the 240 rows of its 6 slots" in cycle
       5,449 of the simulator. The frozen ``reorder`` run passes.
     - 55 s
   * - ``make function-dtuq``
     - 10 runs pass. Mutants: 29 of 30 caught (96.7%, at least 85), control
       20 of 20 (2 others proved equivalent). The survivor is number 5 again,
       the comparison with 8 above.
     - 10 min 32 s
   * - ``make function-dtuq_pair``
     - 10 runs pass. Mutants: 30 of 30 caught (2 others proved equivalent, 1
       set aside), control 20 of 20 (1 other proved equivalent).
     - 4 min 29 s
   * - ``make function-eco``
     - 12 runs pass on the late change's tree, whose bench patch still
       applies. Mutants: 30 of 30 caught (2 others proved equivalent, 1 set
       aside), control 20 of 20 (1 other proved equivalent).
     - 5 min 23 s

Gate-level runs
---------------

Sign-off's gate simulation ran with the row check (``48601c4``) on the
netlists of run 33 (``signoff run CONFIG --only gatesim -j 4``, one level
after another), so the model found its line from netlist names as well:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Time
   * - ``dtuq_pair``
     - 20 of 20 runs pass
     - 407 s
   * - ``dtuq``
     - 20 of 20 runs pass
     - 235 s
   * - ``dtuq_pair`` with the late change
     - 24 of 24 runs pass
     - 402 s

The changed top's gate simulation was not run with the row check.

Not checked
-----------

* ``make mutant-proofs`` is not part of ``make ci``. It takes about 14 minutes
  and proves a frozen module against a patch.
* The proofs cover ``dtuq_reorder_line`` at 32 pages, as both lines of every
  partition instantiate it. They say nothing of a line at 8 or 16 pages.
* Sign-off's survivor at the top stays in its figure (29 of 30), since
  sign-off did not prove it equivalent in its own draw. It is equal to the
  frozen line by the argument above, but neither our proofs nor sign-off's
  decided it.
* A netlist that loses ``u_pairP``, ``u_reorder`` or ``u_ramK`` from the
  model's name would fail every run at its start.
* No run uses G = 7 (769 to 896 bytes). The check is seen failing at G = 5 and
  G = 3 only.
