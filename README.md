# Pictor-DTUQ

Pictor-DTUQ is the upstream receive DTU queue of a 16-line G.fast
distribution-point chip, in ASAP7 at 1.0 GHz. It packs each line's demapped
tones into data-frame bytes with the line's bit-loading table, cuts them into
DTUs for the chip's shared Reed-Solomon decoder, puts the corrected DTUs back
in order, retransmitted copies included, and hands them to the bonding layer.
It is built as eight identical hardened partitions (`dtuq_pair`, two lines and
five 256x128 SRAMs each) under a top level (`dtuq`).

![The routed top: eight partitions in two rows, bus wires over the north row on M7](doc/images/dtuq_routed.png)

## Status

The RTL is frozen (see the specification, section RTL freeze), with the
partition's pins and port budgets fixed. Both levels are routed to GDS. The
partition passes its whole sign-off run. The top's whole sign-off run does not
pass, so the design is **not signed off**: one output pin misses the slew
limit, and the run's IR-drop check stopped on feed points that the
configuration put beside the M9 straps that were actually built; run alone
with corrected points it passes (1.26% VDD, 1.21% VSS). The own
flat check meets insertion and skew at the slow corner, where the
specification sets them, but reads 113.8 ps of skew at the fast corner. Every
open item stands in `signoff/pending` with its figure and cause.

The figures below come from the commits named in [runs/index.rst](runs/index.rst)
(partition run 11 at `1242a3a`, top run 19 at `28e97ec`); the bench figures
are from the commit of this file.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | met in sign-off at both levels | 11, 19 |
| Partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 11 |
| Partition setup / hold (sign-off) | met | +49.7 ps / +16.2 ps | 11 |
| Top setup / hold (sign-off, both modes, all corners) | met | +4.2 ps / +8.9 ps | 19 |
| Top whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; ir stopped on its feed points, clocks on a stale pending row; electrical open | 19 |
| Partition cells | about 24,000 | 23,481 (26,247 with taps) | 11 |
| Top cells | about 14,000 | 26,905 (41,694 with taps), of which 6,195 hold and about 410 slew buffers | 19 |
| Insertion delay, pin to any flop or SRAM (own flat check, slow) | 600 ps | 560.2 ps | 19 |
| Insertion inside a partition (own flat check, slow) | 350 ps | 248.2 ps | 19 |
| Skew across the flat design (own check) | 100 ps | 78.3 ps slow; 113.8 ps fast | 19 |
| Port-register skew (sign-off) | 50 ps | met at every corner | 19 |
| Flat timing, both netlists, both modes (own check) | met | setup +4.2 ps slow, hold +7.7 ps fast | 19 |
| Static IR drop | 1% partition, 2% top, 3% in all | 0.53% partition; top 1.26% VDD, 1.21% VSS (ir check alone; 3.25% on run 18's grid) | 11, 19 |
| Slew | 320 ps | 1 pin at 407 ps (`apb_prdata[23]` output buffer) | 19 |
| Top channels between partitions | at most 12 um | 11.66 um (columns), 10.80 um (rows) | 3 |
| Scan chains | 8 per partition, 4 at the top, each level within 10% | 697 to 698 and 1,138 to 1,139 flops; all 68 shift clean | 19 |
| SLVT share | at most 32% | 1.07% of the flat design (clock buffers only) | 19 |
| Partition utilization at the start | 53% | 53.2% | 2 |
| Reorder pages per line | 8 to 32 | 32 | 2 |
| Tone stalls at 75% load | 0 | 0 | bench `workload` |
| Release latency | at most 12 cycles | 10 | bench `workload` |
| Release cycles per full DTU | at most 64 | 64 | bench `workload` |
| Symbol's bursts at full load | within 20,833 cycles | 7,724 | bench `full_load` |

### Closed

- Specification, interface and review table (`doc/`), with the second
  review's six cases settled.
- Murphi models of the reorder queue (`make model`), which changed the
  resynchronization count.
- RTL of both levels at full size, `PAGES_PER_LINE` = 32, frozen.
- Self-checking testbench with its reference model; coverage and mutants in CI.
- Both levels through scan, clock tree, routing, fill and GDS. The partition
  passes its whole sign-off run on its final GDS.
- The top's repair on extracted parasitics after routing, which cleared the
  fast-corner hold misses and all but one slew miss.
- The project's own checks (`scripts/`): scan shift through all 68 chains,
  four-state reset, clock targets, IR-drop shares and flat timing across both
  netlists, each seen to fail on a bad input.
- `make signoff` and `make handoff` (GDS, LEF, Liberty by corner, netlists,
  sign-off SPEF by corner and SDC of both levels).

### Open

- `signoff/pending`: the slew of the `apb_prdata[23]` output buffer, the
  fast-corner skew of the flat clock check, the own IR-share check (which
  needs a whole top run with a drop figure), and the locked cell limits.
- A whole top sign-off run with the corrected feed points.
- The M9 straps: `pdn.tcl` asks for four a bump column and two are built.
- `make signoff` and `make handoff` from a clean checkout; each step has run
  on its own (`make dtuq-abstract` for the top's views).
- The late ECO.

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

Other targets: `make signoff` (both levels to GDS, the sign-off command on
each and the project's own checks), `make handoff` (the views for chip
integration, in `build/handoff`), `make model` (the Murphi models, outside CI),
`make dtuq_pair-final` and `make dtuq-final` (a level to GDS).
