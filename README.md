# Pictor-DTUQ

Pictor-DTUQ is the upstream receive DTU queue of a 16-line G.fast
distribution-point chip, in ASAP7 at 1.0 GHz. It packs each line's demapped
tones into data-frame bytes with the line's bit-loading table, cuts them into
DTUs for the chip's shared Reed-Solomon decoder, puts the corrected DTUs back
in order, retransmitted copies included, and hands them to the bonding layer.
It is built as eight identical hardened partitions (`dtuq_pair`, two lines and
five 256x128 SRAMs each) under a top level (`dtuq`).

![The routed top of run 34: eight partitions in two rows, bus wires over the north row on M7](doc/images/dtuq_routed.png)

## Status

Release 1.4, from run 35 on `bbd0ba8`
([runs/026_release_1_4.rst](runs/026_release_1_4.rst)). The RTL is frozen
(see the specification, section RTL freeze), and the late change (`DTUS_LATE`
at status word 15) goes in as an ECO on the routed partition, so the
subsystem is handed over in two states: frozen and changed. In one clean
checkout of `bbd0ba8`, `make ci`, `make signoff` (both levels of both states
to GDS, sign-off and the own checks) and `make handoff` all ended with status
0, and `signoff run --release` gives SIGNOFF PASS on all four configurations.
Run 35 gave run 34's layouts and every one of its sign-off figures. Release
1.3 was run 34 on `d6d257b`
([runs/023_release_run_34.rst](runs/023_release_run_34.rst)), and releases
1.1 and 1.2 were runs 29 to 31
([runs/017_release_1_1.rst](runs/017_release_1_1.rst),
[runs/018_release_1_2.rst](runs/018_release_1_2.rst)).

**Both states are signed off.** The partition and the top give SIGNOFF PASS in
their whole sign-off runs in both states, every own check passes, and so do
the release bars. The changed top is now signed off on the frozen top's own
layout and netlist, read in place, since the late change leaves the top's
layout as it is. The change and its frozen comparison (178 cells added, none
moved) stand in the changed partition's configuration. `signoff/pending` is
empty.

The figures below come from run 35 at `bbd0ba8`.

| Target | Limit | Frozen (run 35) | Changed (run 35) |
|---|---|---|---|
| Partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels |
| Core clock, both modes, SS/TT/FF (SRAM paths at SS and FF are estimates from the SRAM's typical-only model, derated 10%) | 1.0 GHz | met at both levels | met at both levels |
| Partition setup / hold (sign-off) | met | +52.4 ps / +9.6 ps | +28.0 ps / +7.7 ps |
| Top setup / hold (sign-off) | met | +32.7 ps / +5.4 ps | +32.7 ps / +5.4 ps |
| Flat timing, both netlists, both modes, slow and fast (own check) | met | setup +2.9 ps slow (+35.5 ps between registers), hold +5.4 ps fast; all met | setup +3.8 ps slow, hold +5.4 ps fast (func) |
| Insertion delay, pin to any flop or SRAM (own flat check, slow) | 600 ps | 551.4 ps | 551.4 ps |
| Insertion inside a partition (own flat check, slow) | 350 ps | 241.2 ps | 241.7 ps |
| Skew across the flat design (own check) | 100 ps | 66.9 ps slow; 86.2 ps fast | 66.9 ps slow; 86.2 ps fast |
| Port-register skew (sign-off) | 50 ps | 26.4 / 19.9 / 31.7 ps at SS / TT / FF | 26.4 / 19.9 / 31.7 ps at SS / TT / FF |
| Static IR drop (top includes the partitions' power) | 1% partition, 2% top, 3% in all | 0.53% partition; top 1.25% VDD, 1.30% VSS; 1.83% together | the same |
| Slew, capacitance, fanout (sign-off) | 320 ps, kit limits | none over at either level (top's worst slew 287.8 ps) | none over at either level |
| Top port buffers | at their pins | all 992 within 10 um of their pins (3.43 um after placement) | the same |
| Partition cells | about 24,000 | 21,901 (24,667 with taps) | 22,079 (178 added, none moved) |
| Top cells (specification, section Size) | about 26,000 as placed | 26,257 (sign-off's count), of which 5,791 hold buffers | the frozen top's |
| Scan chains | 8 per partition, 4 at the top, each level within 10% | 697 to 698 and 1,138 to 1,139 flops, all 68 shift | 700 to 703 and 1,138 to 1,139, all 68 shift |
| SLVT share (flat) | at most 32% | 1.14% | 1.13% |
| Die area | 22,862 um2 partition, 238,675 um2 top | 22,861 and 238,674 um2 | the same |
| Top channels between partitions | at most 12 um | 11.66 um (columns), 10.80 um (rows) | the same |
| Tone stalls at 75% load, `DTU_BYTES` of at least 354 | 0 | 0 | 0 |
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
- The flat functional setup margin is +2.9 ps (runs 34 and 35), on `scan_in[58]`
  into the scan input of partition 7's first chain flop: the port buffer now
  stands at its pin, and the wire to the partition runs through four slew
  buffers. Only the scan flop's scan-input arc, which functional mode leaves
  timed, makes it a path. The worst path between registers has +35.5 ps. The
  scan pins' places were not revisited.
- The top's hold margin at sign-off fell from +9.2 to +5.4 ps with the port
  buffers at their pins (run 34, the same in run 35), and the top has 510 more
  hold buffers.

- Hold buffers, area and power (release 2.0 targets). Release 1.4 carries
  3,306 hold buffers a partition and 5,791 at the top, 32,239 in all. The map
  of record 024 (run 35's files) puts the partition's at SRAM inputs (1,780),
  scan hops (997), port inputs (344), logic (171) and scan entries (14), and
  finds a floor of
  1,160 to 1,706 a partition and 1,379 at the top; hold buffers draw 0.066 mW
  of the partition's 34.50 mW and 1.275 mW of the top's own 14.72 mW. Fixes at
  the partition (scan order after the tree, SRAM clocks ahead of their flops,
  delay cells for hold repair only) are a trial that has not landed (record
  025): its partition signs off with 1,191 hold cells, 3,455.18 um2 and
  34.46 mW, but the top built on it misses setup by 4.2 ps at
  `u_pair2/olr_valid`, and the changed state and flat checks were not run on
  it. The top's own classes were not worked on.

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
