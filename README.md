# Pictor-DTUQ

Pictor-DTUQ is the upstream receive DTU queue of a 16-line G.fast
distribution-point chip, in ASAP7 at 1.0 GHz. It packs each line's demapped
tones into data-frame bytes with the line's bit-loading table, cuts them into
DTUs for the chip's shared Reed-Solomon decoder, puts the corrected DTUs back
in order, retransmitted copies included, and hands them to the bonding layer.
It is built as eight identical hardened partitions (`dtuq_pair`, two lines and
five 256x128 SRAMs each) under a top level (`dtuq`).

![The routed top of run 29: eight partitions in two rows, bus wires over the north row on M7](doc/images/dtuq_routed.png)

## Status

Release 1.1. The RTL is frozen (see the specification, section RTL freeze),
and the late change (`DTUS_LATE` at status word 15) goes in as an ECO on the
routed partition, so the subsystem is handed over in two states: frozen and
changed. `make signoff` built and judged both states from one clean checkout
of `ac04cab` (runs 29 and 30, [runs/017_release_1_1.rst](runs/017_release_1_1.rst)),
and `make handoff` wrote the views of both.
Runs 31 and 33 ([runs/018_release_1_2.rst](runs/018_release_1_2.rst),
[runs/022_release_run_33.rst](runs/022_release_run_33.rst)) repeated
`make ci`, `make signoff` and `make handoff` in one clean checkout each, of
`e65873c` and of `3054e1f` (same design inputs as `ac04cab`; `3054e1f` adds
the late counter's wrap test to the bench). All three steps ended with status
0 both times, every verdict and figure below came out the same, and sign-off
still refuses the changed top's frozen comparison.

**The frozen state is signed off.** The partition and the top both give
SIGNOFF PASS in their whole sign-off runs, every own check passes, and
`signoff run --release` gives SIGNOFF PASS on both levels. The port-register skew that
failed release 1.0 at the fast corner (54.7 ps) is 35.2 ps, since the taps of
the port registers are balanced at both corners on the extraction after
routing ([runs/016_port_registers.rst](runs/016_port_registers.rst)); the
same change brought the flat skew at the fast corner from 112.6 to 88.4 ps.

**The changed state passes every check that sign-off makes of it.** Its
partition gives SIGNOFF PASS (178 cells added, none moved), and its top gives
SIGNOFF OPEN: all 28 checks that ran pass, DRC included, and the only open
items are the frozen comparison and its two goals, which sign-off refuses
because the top's layout is the frozen top's (the `tool:` rows in
`signoff/pending`; a byte comparison of the top's DEF and netlist stands in).
`--release` passes on the changed partition and was not run on the changed
top, since an open item bars it.

The figures below come from that checkout at `ac04cab`, and run 33 at
`3054e1f` gave each of them again. The bench figures and the bench tests for
the surviving faults are from the commit of this file.

| Target | Limit | Frozen (run 29) | Changed (run 30) |
|---|---|---|---|
| Partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN, 28 passed; open only on the frozen comparison and its two goals, which sign-off refuses for an unchanged top (tool) |
| Release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top not run (open tool rows) |
| Core clock, both modes, SS/TT/FF | 1.0 GHz | met at both levels | met at both levels |
| Partition setup / hold (sign-off) | met | +52.4 ps / +9.6 ps | +28.0 ps / +7.7 ps |
| Top setup / hold (sign-off) | met | +18.1 ps / +9.2 ps | +18.1 ps / +9.2 ps |
| Flat timing, both netlists, both modes, slow and fast (own check) | met | setup +20.9 ps slow, hold +5.7 ps fast; all met | setup +21.1 ps slow, hold +5.9 ps fast (func) |
| Insertion delay, pin to any flop or SRAM (own flat check, slow) | 600 ps | 551.2 ps | 551.2 ps |
| Insertion inside a partition (own flat check, slow) | 350 ps | 244.4 ps | 244.9 ps |
| Skew across the flat design (own check) | 100 ps | 80.5 ps slow; 88.4 ps fast | 80.2 ps slow; 88.4 ps fast |
| Port-register skew (sign-off) | 50 ps | 19.3 / 27.6 / 35.2 ps at SS / TT / FF | 19.3 / 27.6 / 35.2 ps at SS / TT / FF |
| Static IR drop (top includes the partitions' power) | 1% partition, 2% top, 3% in all | 0.53% partition; top 1.25% VDD, 1.22% VSS | 0.53%; top 1.25% VDD, 1.22% VSS |
| Slew, capacitance, fanout (sign-off) | 320 ps, kit limits | none over at either level | none over at either level |
| Partition cells | about 24,000 | 21,901 (24,667 with taps) | 22,079 (178 added, none moved) |
| Top cells (specification, section Size) | about 26,000 as placed | 25,819 (sign-off's count), of which 5,281 hold buffers | the frozen top's |
| Scan chains | 8 per partition, 4 at the top, each level within 10% | 697 to 698 and 1,138 to 1,139 flops, all 68 shift | 700 to 703 and 1,138 to 1,139, all 68 shift |
| SLVT share (flat) | at most 32% | 1.14% | 1.13% |
| Die area | 22,862 um2 partition, 238,675 um2 top | 22,861 and 238,674 um2 | the same |
| Top channels between partitions | at most 12 um | 11.66 um (columns), 10.80 um (rows) | the same |
| Tone stalls at 75% load | 0 | 0 | 0 |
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
  ECO on the routed partition (178 cells added, none moved), and the top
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
  that bound. `make bench-faults` (15 of 15 cases) shows the `reorder` run
  failing on bit 5 of `layout_slots` read as 1 in every last-slot comparison,
  a fault that no earlier run caught. Sign-off's gate simulations pass with
  the check at the partition, the top and the changed partition on run 33's
  netlists ([runs/020_surviving_mutants.rst](runs/020_surviving_mutants.rst)).

### Open

- `signoff/pending`: the changed top's frozen comparison and goals, which
  sign-off (1.6d, tried again on runs 31 and 33) refuses for a top whose layout did not change;
  a byte comparison of the top's DEF and netlist stands in
  (`make own-frozen-dtuq_eco`).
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
- The port buffers of the top stand where the stock placement puts them.
  Holding them at their pins was tried again on the balanced port registers
  (run 32, [runs/019_port_buffers_again.rst](runs/019_port_buffers_again.rst)).
  Setup improved to +44.8 ps, but the tap of column 3's data gate came late,
  with a port-register skew of 51.9 ps at FF against 50, and two pins were at
  326 ps of slew against 320. The change was not kept. Runs 24 to 31 have no
  slew miss.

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
