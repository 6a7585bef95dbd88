# Pictor-DTUQ

Pictor-DTUQ is the upstream receive DTU queue of a 16-line G.fast
distribution-point chip, in ASAP7 at 1.0 GHz. It packs each line's demapped
tones into data-frame bytes with the line's bit-loading table, cuts them into
DTUs for the chip's shared Reed-Solomon decoder, puts the corrected DTUs back
in order, retransmitted copies included, and hands them to the bonding layer.
It is built as eight identical hardened partitions (`dtuq_pair`, two lines and
five 256x128 SRAMs each) under a top level (`dtuq`).

![Partition dtuq_pair after placement](doc/images/dtuq_pair_placed.png)

## Status

The design is at its trial netlist: both levels are placed at 1.0 GHz on
their floorplans. The partition is routed to GDS and passes its whole
sign-off run. The top is routed to GDS, but its whole run is not complete and
misses fast-corner hold, slew, port skew and one scan crossing, so the design
is not signed off. The open items stand in `signoff/pending`.
Each figure names its run in [runs/index.rst](runs/index.rst), which gives
the commit it came from; the bench figures are from the commit of this file.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | placed, see below | |
| Partition setup WNS, slow corner, placed | within 5% of the period | +59.9 ps | run 4 |
| Top setup WNS, slow corner, placed | within 5% of the period | +126.0 ps | run 5 |
| Partition cells after tree and hold repair | about 24,000 | 21,767 (24,533 with taps) | run 2 |
| Top cells after placement | about 14,000 | 19,951 (10,356 after synthesis) | run 5 |
| Reorder pages per line | 8 to 32 | 32 | run 2 |
| Partition utilization at the start | 53% | 53.2% | run 2 |
| Top channels between partitions | at most 12 um | 11.66 um (columns), 10.80 um (rows) | run 3 |
| Scan chains per partition, balance | 8, within 10% | 8 chains of 697 to 698 flops | run 4 |
| SLVT share | at most 32% | 0% (partition, placed) | run 4 |
| Tone stalls at 75% load | 0 | 0 | bench `workload` |
| Release latency | at most 12 cycles | 10 | bench `workload` |
| Release cycles per full DTU | at most 64 | 64 | bench `workload` |
| Symbol's bursts at full load | within 20,833 cycles | 7,724 | bench `full_load` |
| Partition routed: setup / hold | met | +39.7 ps / +10.6 ps, 0 DRC, IR 0.485% | run 6 |
| Partition whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 28 checks (the partition alone; the top is not signed off) | run 7 |
| Partition insertion delay / skew (own script) | 350 ps / 100 ps | 269.0 ps / 17.1 ps (slow) | run 7 |
| Top routed: setup / hold (flow) | met | +49.5 ps / +8.3 ps; sign-off reads hold -17.6 ps at the fast corner | run 10 |
| Insertion delay, subsystem pin to any flop | 600 ps | about 624 ps (partition pins 354 ps + 270 ps inside), not yet measured flat | run 10 |
| Top IR drop | 2% share | 1.02% VDD, 1.14% VSS | run 10 |
| Top scan chains | 4, within 10% | 4 chains of 1,138 to 1,139 flops | run 10 |

Runs are listed in [runs/index.rst](runs/index.rst).

### Closed

- Specification, interface and review table (`doc/`), with the second
  review's six cases settled.
- Murphi models of the reorder queue (`make model`), which changed the
  resynchronization count.
- RTL of both levels at full size, `PAGES_PER_LINE` = 32 from the trial run.
- Self-checking testbench with its reference model.
- Partition and top flows through placement repair; the partition through
  its clock tree, routing, GDS and a whole sign-off run.
- The project's own checks (`scripts/`): scan shift, four-state reset, clock
  targets, IR-drop shares and flat timing, each seen to fail on a bad input.

### Open

- The top's whole sign-off run: fast-corner hold, slew at the far ends of
  bus wires, port-register skew, one scan crossing, DRC; insertion delay
  over 600 ps; flat timing and the flat clock targets on the routed top.
- RTL freeze, the late ECO, the hand-off views and `make signoff`.
- Items in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, model notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, SRAM model |
| `model/` | Murphi models of the reorder queue |
| `flow/` | floorplan, power grid, pin, scan and clock scripts, constraints, settings |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see [tools/README.rst](tools/README.rst) |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks of floorplan and scan targets |
| `runs/` | table and records of the runs |
| `tests/cases/` | inputs the project wrote for its checks, including deliberately bad ones |

## Use

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`. `rumur` is needed
for the models. Make `build/` a link to a folder outside the checkout first.

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make model` (the Murphi models, outside CI),
`make dtuq_pair-place`, `make dtuq_pair-cts`, `make dtuq-place`.
