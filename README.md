# Markab-ECC

Markab-ECC is the write and read data path between the host side of an LPDDR2
controller and its PHY (LPDDR2-533 x32, 1:2 DFI with sideband check bits). Every
64-bit word leaves for the DRAM with eight check bits that also cover its rank,
bank, row, column and beat, and every word that comes back is checked against the
address that was meant to be read. It is built in IHP SG13G2 at 133 MHz as one top
level, `markab`, with four placements of a hardened write-buffer partition,
`write_buffer`, and 20 SRAM macros.

![Routed top level](runs/markab_layout.png)

The specification is in `doc/spec.rst`, the ports, registers and ordering rules in
`doc/interface.rst`, the code table in `doc/code.rst` and the review findings in
`doc/design_review.rst`. Run records are in `runs/`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Write throughput | at least 2.13 GB/s | 2.1333 GB/s | bench run test=workload |
| Read throughput | at least 2.13 GB/s | 2.1333 GB/s | bench run test=workload |
| Write grant to first DFI write beat | at most 8 cycles | 7 cycles | bench run test=workload |
| Crossing bus latency | exactly 2 cycles | 2 (min and max) | bench run test=workload |
| Sign-off, partition | SIGNOFF PASS | PASS, 28 checks | sign-off of layout run 3 on the present RTL |
| Sign-off, top level | SIGNOFF PASS | PASS, 30 checks | sign-off of layout run 8 |
| Setup, slow corner, 7.5 ns, 5% OCV | slack at least 0 | partition +1.291 ns, top +0.065 ns (partition by its views) | sign-off of layout runs 3 and 8 |
| Hold, fast corner | slack at least 0 | partition +0.102 ns, top +0.075 ns | sign-off of layout runs 3 and 8 |
| Flat timing, both levels, slow and fast, both modes | slack at least 0 | setup +0.065 ns, hold +0.076 ns | flat timing check on runs 3 and 8 |
| Partition input budget, four placements | 3.75 ns | 3.63 ns | flat timing check on runs 3 and 8 |
| Partition output budget, four placements | 3.75 ns | 2.90 ns | flat timing check on runs 3 and 8 |
| Skew at port registers | at most 0.5 ns | top 0.180 ns, partition 0.089 ns | sign-off of layout runs 3 and 8 |
| Static IR drop, both levels together | 3% | 0.146% (top 0.096%, partition 0.050%) | sign-off of layout runs 3 and 8 |
| Partition utilization | 52% | 51.5% | layout run 3 |
| Partition aspect | 3:2 | 1,627.68 x 1,084.86 um core (1.500) | layout run 3 |
| Die aspect | about 2:1, long side east-west | 4,558.56 x 2,279.34 um (2.000) | layout run 8 |
| Channels between partitions | at most 50 um | 50 um | floorplan check |
| Scan chains | about 1,000 flops | 6 x 976-977 per partition; 8 x 1,145-1,146 at the top (missed) | scan shift and floorplan checks on run 8 |
| Partition cells | estimate 18,000 | 18,315 synthesized at depth 32 | trial synthesis |
| Top cells | estimate 14,000 | 23,482 synthesized | sign-off of layout run 8 |
| Mutants caught, top and partition | 26 of 30, 14 of 20 | 30 of 30 and 18 of 20; 26 of 30 and 20 of 20 | sign-off of layout runs 3 and 8 |
| Coverage, top and partition | 90% | 99.9% lines, 99.4% branches; 100% | sign-off of layout runs 3 and 8 |

Both levels pass their whole sign-off: the partition on its layout run 3
with the present RTL, and the top level on layout run 8. Flat timing across
both levels passes at both corners in both modes, with the partition budgets
met in all four placements, and the scan shift, four-state reset and clock
balance checks pass. The design is not signed off yet. The top level's eight
scan chains are 1,146 flops long, over the floorplan check's 1,100, since the
partitions' request and grant registers added 681 flops, and the figures
come from runs made stage by stage rather than from one `make signoff` on a
clean checkout. The open item stands in `signoff/pending`. The layout runs
are in `runs/README.rst`.

RTL freeze: the RTL was frozen as of commit 58123e6, and the outline with it
(see the specification, section Sizes and margins). Two changes followed,
each for a failing check. Commit 7537943 arms the partition's assertions
only after a reset, because they fired in the netlist runs from a random
start. Commit 713f298 gives every partition its own request and grant
registers, because flat timing missed the partitions' input budget.

## Building and testing

The test command, which CI runs:

    make ci

It runs the code and reference-model tests, the sign-off command's function checks
(lock, design description, testbench, coverage, mutants) at both levels, the partition's layout flow
through placement with the floorplan check and its failing case, the equivalence
proof of the placed partition against the RTL, and the early sign-off of both
levels. It ends on a line with the count of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, the project's own checks and both levels' floorplan checks |
| `make check-floorplan-markab` | the placed top level against its floorplan and scan targets |
| `make handoff` | after `make signoff`, the views for chip integration in `build/handoff/`: the assembled GDS, both levels' LEF, Liberty at three corners, netlists, SPEF and stand-alone SDC, the flat timing reports and a manifest with checksums |
| `make own-checks` | scan shift through every chain, four-state reset simulation, flat timing across both levels, clock arrival at port registers |
| `make -C model murphi` | the two protocol models (outside CI; needs the Debian package rumur) |
| `make -C tb all` | the twelve testbench runs in Verilator |
| `make simulate-all` | the same runs in the project simulator |

## Tools

The project needs the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst` with their
versions and the steps each one runs, OpenROAD and KLayout for pictures and the GDS
merge, Verilator, Python 3 and the IHP SG13G2 PDK under `$PDK_ROOT`. Everything
that names one of the four project tools lives in `tools/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `markab_code_pkg.sv` is generated by `model/generate_code.py` |
| `tb/` | the self-checking top-level testbench |
| `model/` | code generator, reference model, protocol models |
| `flow/` | constraints by mode and the layout scripts per level |
| `tools/` | tool commands, synthesis script, equivalence job |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface note, code table, review table |
| `runs/` | run table, run records, layout pictures, sign-off figures |
