# Pictor-DTUQ

Pictor-DTUQ is the upstream receive DTU queue of a 16-line G.fast
distribution-point chip, in ASAP7 at 1.0 GHz. It packs each line's demapped
tones into data-frame bytes with the line's bit-loading table, cuts them into
DTUs for the chip's shared Reed-Solomon decoder, puts the corrected DTUs back
in order, retransmitted copies included, and hands them to the bonding layer.
It is built as eight identical hardened partitions (`dtuq_pair`, two lines and
five 256x128 SRAMs each) under a top level (`dtuq`).

![The routed top of run 24: eight partitions in two rows, bus wires over the north row on M7](doc/images/dtuq_routed.png)

## Status

Release 1.0. The RTL is frozen (see the specification, section RTL freeze),
and the late change (`DTUS_LATE` at status word 15) goes in as an ECO on the
routed partition, so the subsystem is handed over in two states: frozen and
changed. `make signoff` built and judged both states from one clean checkout
(runs 24 and 25, [runs/015_release.rst](runs/015_release.rst)).

**Neither state is signed off as a whole.** The partition passes its whole
sign-off run in both states (SIGNOFF PASS). Both tops fail one bound of
sign-off's clock check: the skew of the port registers at the fast corner,
54.7 ps against 50 (met at SS and TT), where the OLR slice's registers come
early. The frozen top's whole run also failed on a pending row whose miss had
gone (removed) and on the levels check, which did not find the partition's
run until the configuration named its report (it passes so, in a run of its
own). The changed top's whole run stopped its IR check on stale feed points in
its configuration (the IR check alone passes, 1.25%), and its DRC was not run.
The project's own flat clock check meets the specification's targets at the
slow corner and reads 112.6 ps of skew at the fast corner. Every open item
stands in `signoff/pending` with its figure and cause.

The figures below come from that checkout: the frozen state at `9716ead`,
the changed state at `96190e5` (with the own checks at `ab6a295`). The bench
figures are from the commit of this file.

| Target | Limit | Frozen (run 24) | Changed (run 25) |
|---|---|---|---|
| Partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 26 passed; fails clocks (port skew at FF), electrical only on a stale pending row (nothing over), levels (the partition report was not named; passes named, in a run of its own) | SIGNOFF FAIL, 25 passed; fails clocks (port skew at FF) and ir (stale feed points, passes alone); frozen and its goals open (tool); DRC not run |
| Core clock, both modes, SS/TT/FF | 1.0 GHz | met at both levels | met at both levels |
| Partition setup / hold (sign-off) | met | +52.4 ps / +9.6 ps | +28.0 ps / +7.7 ps |
| Top setup / hold (sign-off) | met | +18.5 ps / +5.8 ps | +18.5 ps / +5.8 ps |
| Flat timing, both netlists, both modes, slow and fast (own check) | met | setup +21.3 ps slow; all met | setup +21.4 ps slow; all met |
| Insertion delay, pin to any flop or SRAM (own flat check, slow) | 600 ps | 551.9 ps | 551.9 ps |
| Insertion inside a partition (own flat check, slow) | 350 ps | 244.4 ps | 244.9 ps |
| Skew across the flat design (own check) | 100 ps | 80.7 ps slow; 112.6 ps fast | 80.4 ps slow; 112.6 ps fast |
| Port-register skew (sign-off) | 50 ps | 31.5 / 44.7 / 54.7 ps at SS / TT / FF | 31.5 / 44.7 / 54.7 ps at SS / TT / FF |
| Static IR drop | 1% partition, 2% top, 3% in all | 0.53% partition; top 0.95% VDD, 0.96% VSS | 0.53%; top 1.25% VDD, 1.22% VSS (ir run alone) |
| Slew, capacitance, fanout (sign-off) | 320 ps, kit limits | none over at either level | none over at either level |
| Partition cells | about 24,000 | 21,901 (24,667 with taps) | 22,079 (178 added, none moved) |
| Top cells (specification, section Size) | about 26,000 as placed | 25,880 (40,669 with taps), of which 5,361 hold buffers | the frozen top's |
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
  checkout. The partition passes its whole sign-off run in both states.
- Partition hold repaired on sign-off's extraction after routing, with margins
  derived from the measured estimate error: 3,306 hold buffers a partition in
  place of 4,886 (run 20).
- The top's supply grid as built, with its feed points generated from the same
  grid file (`make dtuq-feed-points`, checked in CI).
- The late change: specification, review, RTL and bench patches in `eco/`, the
  ECO on the routed partition (178 cells added, none moved), and the top
  re-signed off on the changed partition's views.
- The project's own checks (`scripts/`), each failing on its bad input for its
  own reason.
- `make signoff` and `make handoff` for both states; integration notes in
  [doc/integration.rst](doc/integration.rst).

### Open

- `signoff/pending`: the port-register skew at the fast corner in both tops
  (54.7 ps against 50), the flat skew at the fast corner (112.6 ps against
  100), the changed top's IR check and own IR share (stale feed points in its
  configuration, since fixed), and the changed top's frozen comparison and
  goals, which sign-off refuses for a top whose layout did not change (a byte
  comparison stands in).
- The clock balance should aim the port registers' taps at their mean, with
  delay that tracks the wires across corners; three clock structures were
  tried (runs 19, 22a, 22c, record 013) and none met the fast corner.
- The changed top's DRC (not run in run 25, for time; its own cells are the
  frozen top's, which passes DRC, and the changed partition passes its own).
- `signoff run --release` was not run on either level: the tops have open
  items, so it cannot pass there.
- The port buffers of the top stand where the stock placement puts them; a
  hook that held them at their pins (run 21b) cleared a slew miss but moved a
  port-register tap. Run 24 has no slew miss.
- Hand-made faults in the late change's logic that survive the bench: the
  word-15 select set on writes, and bit 12 of `DTUS_LATE` stuck at 0
  (4,096 late copies to show); the counter's 16-bit wrap is not run.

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
`make cell-classes` (cells by origin).
