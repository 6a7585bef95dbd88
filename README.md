# Pictor-DTUQ

Pictor-DTUQ is the upstream receive DTU queue of a 16-line G.fast
distribution-point chip, in ASAP7 at 1.0 GHz. It packs each line's demapped
tones into data-frame bytes with the line's bit-loading table, cuts them into
DTUs for the chip's shared Reed-Solomon decoder, puts the corrected DTUs back
in order, retransmitted copies included, and hands them to the bonding layer.
It is built as eight identical hardened partitions (`dtuq_pair`, two lines and
five 256x128 SRAMs each) under a top level (`dtuq`).

![The routed top of run 36: eight partitions in two rows, bus wires over the north row on M7](doc/images/dtuq_routed.png)

## Status

Run 37 on `bb71a60`
([runs/028_dtu_size_between_dtus.rst](runs/028_dtu_size_between_dtus.rst))
laid out both levels of both states again from a clean clone, with the bench
that writes `DTU_BYTES` between DTUs, and every figure came out as in run 36
([runs/027_head_timer.rst](runs/027_head_timer.rst)). Every whole sign-off
run gives SIGNOFF PASS, both partitions and both tops, and every own check
passes. The RTL is frozen (see the
specification, section RTL freeze), and the late change (`DTUS_LATE` at
status word 15) goes in as an ECO on the routed partition, so the subsystem
is handed over in two states: frozen and changed. The head timer now counts
the cycles a head has waited and compares them with TIMEOUT as it stands, so
a write of TIMEOUT takes effect during a wait. Flat timing gives the SRAMs
the partition's 10% derate, and the hand-off holds standalone constraints,
one file per level, mode and corner. `signoff run --release` was not run on
runs 36 and 37. Release 1.4 was run 35 on `bbd0ba8`
([runs/026_release_1_4.rst](runs/026_release_1_4.rst)).

Timing of paths that start or end at an SRAM is an estimate at SS and FF:
the SRAM's Liberty is characterized at the typical corner only (0.7 V,
25 C), and both corners read it with its arcs derated 10%.

The figures below come from run 37 and equal run 36's. `signoff/pending` is empty.

| Target | Limit | Frozen (run 37) | Changed (run 37) |
|---|---|---|---|
| Partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Release bars (`--release`) | SIGNOFF PASS | not run on run 37 (run 35: SIGNOFF PASS) | not run on run 37 (run 35: SIGNOFF PASS) |
| Core clock, both modes, SS/TT/FF | 1.0 GHz | met at both levels | met at both levels |
| Partition setup / hold (sign-off) | met | +43.6 ps / +7.5 ps | +43.0 ps / +6.7 ps |
| Top setup / hold (sign-off) | met | +33.0 ps / +5.4 ps | +33.1 ps / +5.4 ps |
| Flat timing, both netlists, both modes, slow and fast, SRAMs at 10% (own check) | met | func setup +35.1 ps slow, hold +5.4 ps fast; shift setup +855.5 ps slow, hold +11.4 ps fast; all met | func setup +35.1 ps slow, hold +5.4 ps fast; shift setup +855.5 ps slow, hold +7.7 ps fast; all met |
| Insertion delay, pin to any flop or SRAM (own flat check, slow) | 600 ps | 560.4 ps | 560.4 ps |
| Insertion inside a partition (own flat check, slow) | 350 ps | 244.8 ps | 244.9 ps |
| Skew across the flat design (own check) | 100 ps | 70.3 ps slow; 84.3 ps fast | 70.1 ps slow; 84.3 ps fast |
| Port-register skew (sign-off) | 50 ps | 23.0 / 28.6 / 33.6 ps at SS / TT / FF | the frozen top's |
| Static IR drop (top includes the partitions' power) | 1% partition, 2% top, 3% in all | 0.42% partition; top 1.25% VDD, 1.22% VSS; 1.66% together | 0.42% partition; top 1.25% VDD, 1.22% VSS; 1.66% together |
| Slew, capacitance, fanout (sign-off) | 320 ps, kit limits | none over at either level (top's worst slew 288.2 ps) | none over at either level |
| Top port buffers | at their pins | all 992 within 10 um of their pins (3.43 um after placement) | the same |
| Partition cells (sign-off's count) | about 24,000 | 21,997 | 22,177 (180 added, none moved) |
| Top cells (specification, section Size) | about 26,000 as placed | 26,235 (sign-off's count) | the frozen top's |
| Scan chains | 8 per partition, 4 at the top, each level within 10% | 697 to 698 and 1,138 to 1,139 flops, all 68 shift | 701 to 703 and 1,138 to 1,139 flops |
| SLVT share (flat) | at most 32% | 1.11% | 1.19% |
| Die area | 22,862 um2 partition, 238,675 um2 top | 22,861 and 238,674 um2 | the same |
| Top channels between partitions | at most 12 um | 11.66 um (columns), 10.80 um (rows) | the same |
| Tone stalls at 75% load, `DTU_BYTES` of at least 354 | 0 | 0 (at 1,020 bytes) | 0 (at 1,020 bytes) |
| Release latency | at most 12 cycles | 10 | 10 |
| Release cycles per full DTU | at most 64 | 64 | 64 |
| Symbol's bursts at full load | within 20,833 cycles | 7,724 | 7,724 |

### Closed

- Specification, interface and review table (`doc/`), the second review's six
  cases, and the late change's review (L1 to L4).
- Murphi models of the reorder queue (`make model`).
- RTL of both levels at full size, `PAGES_PER_LINE` = 32, frozen.
- Self-checking testbench with its reference model; coverage and mutants in CI,
  for the frozen tree and the late change's patched tree.
- Both levels through scan, clock tree, routing, fill and GDS from a clean
  checkout, and the frozen state signed off at both levels.
- Partition hold repaired on sign-off's extraction after routing, with margins
  derived from the measured estimate error: 3,306 hold buffers a partition in
  place of 4,886 (run 20).
- The top's supply grid as built, with its feed points generated from the same
  grid file (`make dtuq-feed-points`, checked in CI).
- The top's clock: the port registers' taps balanced at both corners on the
  extraction (runs 26 to 28), which met the port-register skew at the fast
  corner and the flat skew at the fast corner.
- The late change: specification, review, RTL and bench patches in `eco/`, the
  ECO on the routed partition (180 cells added, none moved, in run 36), and the top
  re-signed off on the changed partition's views.
- Bench tests for the faults that had survived it: sign-off's mutants in the
  status fan-out's busy flag and the coming-symbol count's bit 14, and the
  late change's word-15 select on writes and `DTUS_LATE` bit 12 stuck at 0.
  `make bench-faults` (outside CI) shows each failing its run and the run
  passing without it.
- The reset value of `miss` in `dtuq_reorder_line` with bit 3 set, a mutant
  that no port shows: `make mutant-proofs` (outside CI, about 14 minutes)
  proves it equal to the frozen line from reset and finds its bad input
  (`synced` reset to 1) not equal. Sign-off also proves it equivalent in its
  own draw at the partition, where the other 30 mutants are all caught.
- The project's own checks (`scripts/`), each failing on its bad input for its
  own reason.
- `make signoff` and `make handoff` for both states; integration notes in
  [doc/integration.rst](doc/integration.rst).
- The late change's counter wrap at 16 bits. The `late_status` run takes line
  10's `DTUS_LATE` through 32,767 and 32,768 to 65,535 and reads it wrap to 0
  and then 1, with `DTUS_DUPLICATE` wrapping beside it. The run grew from
  33,920 to 293,697 cycles, or from about 1.5 to 11 s in Verilator, and all
  twelve runs of the changed bench now take 32.7 s in sign-off (21.7 s
  before). `make function-eco` passed every check it runs and took 288 s on 3
  threads, against 275 s before. `make bench-faults` shows the run failing on
  a `DTUS_LATE` that saturates, has bit 15 stuck at 0 or is 14 bits wide, and
  on event counters that saturate. The bench before the wrap passed all four.
  In sign-off's gate simulation of the changed partition the wrap test adds
  about a minute and a half at four threads (277 s before, 364 s with it, on
  run 33's netlists, [runs/022_release_run_33.rst](runs/022_release_run_33.rst)).
- The reorder SRAM's rows. Each line's W slots own fixed groups of G pages, so
  between two `DTU_BYTES` writes a line may write no more than W x G x R
  distinct rows of its SRAM, whichever rows they are. The bench counts them at
  the pins of the SRAM model, in the RTL and in netlists alike, and fails past
  that bound. `make bench-faults` shows the `reorder` run
  failing on bit 5 of `layout_slots` read as 1 in every last-slot comparison,
  a fault that no earlier run caught. Sign-off's gate simulations pass with
  the check at the partition, the top and the changed partition on run 33's
  netlists ([runs/020_surviving_mutants.rst](runs/020_surviving_mutants.rst)).
- The top's port buffers held at their pins (all 992 within 10 um), with the
  slew passes reading the `scan_en` and `test_mode` trees too, and the port
  registers' taps balanced from both sides after routing, late clock-gate
  taps brought forward and a window kept at the fast corner
  ([runs/021_port_buffers_held.rst](runs/021_port_buffers_held.rst)). In
  run 34 the top's setup went from +18.1 to +32.7 ps, the port-register skew
  at FF from 35.2 to 31.7 ps and the flat skew from 80.5 to 66.9 ps slow and
  88.4 to 86.2 ps fast.
- The changed top signed off on the frozen top's own layout and netlist, read
  in place, with its change and frozen comparison in the changed partition's
  configuration: SIGNOFF PASS in its whole run and under `--release` (run 35,
  [runs/026_release_1_4.rst](runs/026_release_1_4.rst)).

- The head timer follows TIMEOUT written during a wait: turned on, raised or
  lowered, the skip comes when the cycles waited reach the value that stands
  (run 36). The timeout run checks all three cases, the reference model
  times every timeout skip, and `make bench-faults` sees the old
  down-counter fail each case.
- `DTU_BYTES` written between DTUs. The `table_races` run packs one symbol
  of 1,024 bytes on the second line of every partition into whole DTUs of 64
  to 512 bytes, writes a new size while the line is idle, and checks that the
  next symbol's DTUs have the new size from the first one on. `make
  bench-faults` (19 of 19 cases) sees the run fail when the byte gather keeps
  its first-byte flag clear after a DTU that ends with the last byte of its
  beat (`tests/cases/byte_gather_fresh_kept.patch`), a fault that every
  earlier run passed
  ([runs/028_dtu_size_between_dtus.rst](runs/028_dtu_size_between_dtus.rst)).
- Flat timing with the partition's 10% SRAM derate (`flow/dtuq_pair/sram.sdc`,
  read after the top's constraints), in both modes at both corners.
- Standalone hand-off constraints: one SDC per level, mode and corner, with
  the port delays resolved against the routed tree, read back in a plain STA
  session against sign-off's port slacks (`make handoff`; see the
  integration notes).
- The sustained target's DTU size (at least 354 bytes, derived in the
  specification, section Throughput), the SRAM timing marked as estimates,
  and the interface page's gaps.

### Open

- One of sign-off's mutants survives the bench at the top (29 of 30 caught in
  `make function-dtuq`, with the row check too): `layout_slots[5]` stuck at 1
  in the comparison with 8 that marks the last slot of `dtuq_reorder_line`.
  That mark is used only by a window of 8 slots, whose page list repeats
  every 8 entries, so the mutant gives the window the same pages and is equal
  to the frozen line. This is argued in
  [runs/020_surviving_mutants.rst](runs/020_surviving_mutants.rst), not
  proved: two proofs from reset had no answer (16.5 and 19.1 minutes).
- The flow's estimates read the clock plan's long wires 30 to 40 ps faster
  than their extraction (record 016), so the balance before routing sees the
  port registers' taps less early than they are; the pass after routing
  mends it. Estimates that match the extraction would save that pass its
  delay buffers.
- The top's hold margin at sign-off is +5.4 ps (runs 34 to 37), since the
  port buffers stand at their pins.
- The sustained target's bound of 354 bytes is derived, not run: the bench's
  tone-stall figure (0) comes from DTUs of 1,020 bytes, and no run bursts
  long enough to tell 224 to 353 bytes from 354.
- In scan shift, with `scan_en` held high, the kit's own sequential Liberty
  makes OpenSTA drop the rising clock arc of the ICG clock gates, whose
  falling arc carries a `when` condition. Sign-off reads copies without that
  condition, and so does the hand-off check; a chip team reading the kit's
  files sees other shift timing (integration notes).
- The late change's tree has the twelve bench runs that sign-off allows, so
  the TIMEOUT cases run inside the `timeout` run and the `DTU_BYTES` case
  inside the `table_races` run. Its bench runs took 51 s in all in run 37's
  whole run of the changed partition, over sign-off's 40 s guide. The head
  timer's hold at 0xFFFFF is reached by no run.
- `signoff run --release` was not run on runs 36 and 37, and `make handoff`
  was not run on run 37 (its views were last made and checked on run 36).
- The top's layout depends on the flow's thread count. At `FLOW_THREADS=7`
  in place of the pinned 8, run 37's first attempt placed the top otherwise
  (35,096 components after placement repair, against 34,435) and global
  route stopped on congestion (up to 149% near (98.0, 229.1) um). Only 8
  threads are known to give the signed-off top.
- Hold buffers, area and power. The map of record 024, made on run 35's
  files with `scripts/hold_buffers.mk` (outside `make` and CI; it ran at
  `73b4dee`), counts 3,306 hold buffers a partition and 5,791 at the top,
  against floors of 1,160 to 1,706 and 1,379. Hold buffers were not counted
  on runs 36 and 37. A partition trial (scan order after the tree, SRAM clocks ahead
  of their flops, delay cells for hold repair only) did not land (record
  025): its partition signed off, but the top built on it missed setup by
  4.2 ps at `u_pair2/olr_valid`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, model notes, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM model |
| `model/` | Murphi models of the reorder queue |
| `flow/` | floorplan, power grid, pin, scan, clock and repair scripts, constraints, settings |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `runs/` | table and records of the runs, and the sign-off record |
| `tests/cases/` | inputs the project wrote for its checks, including deliberately bad ones |

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, KLayout, Verilator, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`. `rumur`
is needed for the models. Make `build/` a link to a folder outside the
checkout first.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make signoff` (both levels of both states to GDS, the
sign-off command on each and the project's own checks; it keeps each step's
exit status and fails at the end if one failed), `make handoff` (the views for
chip integration of both states, in `build/handoff`), `make model` (the Murphi
models, outside CI), `make dtuq_pair-final` and `make dtuq-final` (a level to
GDS), `make eco-tree` and `make dtuq_pair_eco-final` (the late change),
`make cell-classes` (cells by origin), `make bench-faults` (each fault case in
`tests/cases` against the bench run that must catch it), `make mutant-proofs`
(mutants that no bench run can catch, proved equal to the frozen RTL from
reset).
