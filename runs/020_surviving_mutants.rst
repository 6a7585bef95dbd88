The two mutants that survive the bench
======================================

Sign-off's mutant check changes the RTL one point at a time and runs the bench
on each mutant. Two mutants of ``dtuq_reorder_line`` have come through it
alive in earlier runs. This record shows what each one does, what we proved,
and what is still open. The RTL and the bench are those of release 1.1; none
of them changed here.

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

The mutant reads bit 5 of ``layout_slots`` as 1 where ``last_mask`` is formed
(``tests/cases/mutant_last_mask_slots.patch``). With W < 32 no offset is then
marked as the last slot, and the page list rotates over all 32 entries instead
of the first W. For G pages a DTU the frozen design's slots use the page groups
that start at 0, G, ..., (W - 1)G for as long as ``DTU_BYTES`` holds, and the
group of the head goes to the new last slot on each advance. In the mutant the
groups start at every multiple of G modulo 32 in turn.

The specification says that each slot owns a fixed group of pages, but not
which rows slot k of a window uses. A bench check of the rows would therefore
invent a mapping, and we added none. What we can say of the mutant is argued
here and by the bench, not proved:

* For G = 1, 2, 4 and 8 (W = 32, 16, 8 and 4) the list of page numbers repeats
  every W entries, so the rotation over 32 gives the window the same pages. The
  mutant is the frozen design there.
* For G = 3, 5, 6 and 7 (W = 10, 6, 5 and 4) the window holds W consecutive
  entries of the list kG mod 32, and their groups never overlap. The group
  that enters at an advance overlaps only the head's group. That head is being
  released, and a release reads one row a cycle from the grant on while the
  line takes no return words (``sram_busy``), so its rows are read before any
  write can reach them. Reads and writes wrap at row 255 alike.

A short script stepped both page lists through 200 advances for every G from 1
to 8 and confirmed the first point and the overlaps of the second.

We tried to prove the mutant equal to the frozen design at the ports of
``dtuq_reorder``, where both SRAMs sit inside and only the data leaves, with the
bench's SRAM model read as registers (193,869 cells in the mutant's netlist).
The proof had no answer at its budget of 1,800 s. Its search relates the
storage of the two designs bit by bit, while the mutant's rows hold the frozen
design's data under a row map that moves with each advance. No proof at the
line's own ports was tried, since ``ram_addr`` is one of them and differs.

Not checked
-----------

* ``make mutant-proofs`` is not part of ``make ci``. It takes about 14 minutes
  and proves a frozen module against a patch.
* The proof covers ``dtuq_reorder_line`` at 32 pages, as both lines of every
  partition instantiate it. It says nothing of a line at 8 or 16 pages.
* The last-slot mutant stays open: equal data is argued above and seen in the
  bench, but not proved, and no check reads the SRAM rows.
