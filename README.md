# Markab-ECC

Markab-ECC is the write and read data path between the host side of an LPDDR2
controller and its PHY (LPDDR2-533 x32, 1:2 DFI with sideband check bits). Every
64-bit word leaves for the DRAM with eight check bits that also cover its rank,
bank, row, column and beat, and every word that comes back is checked against the
address that was meant to be read. It is built in IHP SG13G2 at 133 MHz as one top
level, `markab`, with four placements of a hardened write-buffer partition,
`write_buffer`, and 20 SRAM macros.

![Top level: registers of each unit coloured over the partitions and return-buffer SRAMs, with both crossing-bus stages](runs/markab_floorplan.png)

![Partition: registers of each unit coloured beside its four SRAMs](runs/write_buffer_floorplan.png)

The specification is in `doc/spec.rst`, the ports, registers and ordering rules in
`doc/interface.rst`, the integration notes for the chip team in `doc/integration.rst`,
the code table in `doc/code.rst` and the review findings in `doc/design_review.rst`.
Run records are in `runs/`.

**Release 1.0** was built from commit 395829a: one `make signoff` with the release bars
on a clean checkout gave SIGNOFF PASS at both levels, with the project's own checks and both floorplan checks passing, and `make handoff` built the views for chip
integration (`runs/release_1_0.rst`). Its top-level GDS holds every shape of
the kit's standard cells and SRAM cells twice. The merge of the kit's cells is fixed on the main
branch. The main branch has since mended six faults at the ports and been laid
out and signed off again (below), and no release has been built from it yet.

## Targets and results

All results are from the sign-off run, one `make signoff` from a clean checkout of
commit ec6d649 (top-level layout run 13 with partition layout run 11, `runs/port_fixes.rst`),
unless the source says otherwise. That run rebuilt the GDS of both levels byte for byte as
the earlier run of commit 720251f, and repeated each of its figures below.

| Target | Limit | Result | Source |
|---|---|---|---|
| Write throughput | at least 2.13 GB/s | 2.1333 GB/s | bench run test=workload |
| Read throughput | at least 2.13 GB/s | 2.1333 GB/s | bench run test=workload |
| Write grant to first DFI write beat | at most 8 cycles | 7 cycles | bench run test=workload |
| Crossing bus latency | exactly 2 cycles | 2 (min and max) | bench run test=workload |
| Sign-off, partition | SIGNOFF PASS | PASS, 30 checks | sign-off run |
| Sign-off, top level | SIGNOFF PASS | PASS, 31 checks | sign-off run |
| Setup, slow corner, 7.5 ns, 5% OCV | slack at least 0 | partition +1.436 ns, top +0.192 ns (partition by its views) | sign-off run |
| Hold, fast corner | slack at least 0 | partition +0.124 ns, top +0.072 ns | sign-off run |
| Flat timing, both levels, slow and fast, both modes | slack at least 0 | setup +0.236 ns, hold +0.100 ns, between registers; top ports, reported only: setup +0.012 ns on `link_out_data[111]`, counted from the register nearest the mean of all registers, where sign-off counts from the top level's registers alone and reads at least +0.192 ns, and hold +0.058 ns | flat timing check, sign-off run |
| Partition input budget, four placements | 3.75 ns | 3.39 ns | flat timing check, sign-off run |
| Partition output budget, four placements | 3.75 ns | 3.41 ns | flat timing check, sign-off run |
| Skew at port registers | at most 0.5 ns | top 0.143 ns, partition 0.098 ns | sign-off run |
| Static IR drop, both levels together | 3% | 0.144% (top 0.109%, partition 0.035%) | sign-off run |
| Partition utilization | 52% | 54.1% with taps, buffers and tree | sign-off run |
| Partition aspect | 3:2 | 1,627.68 x 1,084.86 um core (1.500) | sign-off run |
| Die aspect | about 2:1, long side east-west | 4,558.56 x 2,279.34 um (2.000) | sign-off run |
| Channels between partitions | at most 50 um | 50 um | floorplan check |
| Scan chains | about 1,000 flops | 6 x 976-977 per partition, 9 x 1,064-1,065 at the top | floorplan and scan shift checks, sign-off run |
| Placed cells, whole design | about 86,000 | 150,684 placed (top 46,220, partition 26,116 each): 91,533 synthesized logic, scan flip-flops and clock gates, 30,722 repair buffers, 8,858 ties, 8,666 clock tree cells, 6,062 hold cells, 2,602 port buffers, 2,241 antenna diodes | `make cell-classes`, sign-off run; the classes of the release layout and their causes are in `runs/placed_cells_by_class.rst` |
| Mutants caught, top and partition | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20; 27 of 30 and 20 of 20 | sign-off run |
| Coverage, top and partition | 90% | 99.882% lines, 99.429% branches; 100% and 100% | sign-off run |
| DRC, the kit's main and extra rules | no marker | main rules (590) and extra rules (862) clean at both levels | sign-off run; `make drc-extra-rules` on the GDS of commit d94d801, whose every layer equals the sign-off run's (`runs/extra_drc_rules.rst`) |

Both levels passed their whole sign-off in one run from a clean checkout of
commit ec6d649 (24 min 16 s), and the project's own checks (scan shift through all 33
chains, four-state reset, flat timing across both levels at both corners in
both modes with the partition budgets in all four placements, clock arrival
at port registers) and both floorplan checks passed, so the design is signed
off. The figures in `runs/signoff.csv` were written by the same run of
commit d94d801, and the sign-off run repeated every one of them.

The kit's extra DRC rules, which the whole sign-off leaves out on a die of
over 10,000 cells, ran after the run of commit d94d801 on its GDS by the
sign-off command, and passed at both levels with no marker: the partition in 36 minutes and the
top level in 1 h 30 min with one job (`runs/extra_drc_rules.rst`). This is
the first result of the extra rules at the top level. On release 1.0's GDS,
which held the kit's cells twice, the command ran out of memory, and on the
GDS of commit 7a77e43 it had not ended after 5 h 7 min.
Nothing is open in `signoff/pending`.

Narrow margins that pass: the clock slew at the top level's registers is
137.8 ps against the clocks check's 150 ps, on a leaf clock net that routes
round congested gcells in the spine (`runs/port_fixes.rst`), the crossing
bus's output ports have +0.012 ns in flat timing, and top-level hold has
+0.072 ns. The placed cell count is 75% above the requirement's "about
86,000": the synthesized logic, buffers and ties aside, is 93,378 cells (9%
over), and the layout added the rest, repair buffers first (30,722, half of
them at the top level, whose spine and crossing bus need setup rebuffering
and long-wire repeaters), then tie cells, clock tree cells and hold cells
(`runs/placed_cells_by_class.rst` has the classes of the release layout).
The layout runs are in `runs/README.rst`.

RTL freeze: the RTL was frozen as of commit 58123e6, and the outline with it
(see the specification, section Sizes and margins). Six changes followed, each
for a failing check, report or case. Commit 7537943 arms the partition's assertions only
after a reset, because they fired in the netlist runs from a random start. Commit
713f298 gives every partition its own request and grant registers, and commit
53b786b its own fill register, because flat timing missed the partitions' input
budget. Commit 84c5432 registers the OR of the byte enables beside the dispatch
logic, for the top level's worst setup path, and adds a ninth top-level scan chain.
Commits f2d5797 and a720593 mend faults that legal input showed at the ports:
a new FLUSH_DELAY waited for the old tick period, a grant in the first cycle
of a reset moved a candidate that was never offered into the port fields, a
fill read from a wrong row merged its clean words as good data, a poison
burst or drain after a reset took the folding setting that reset sets, and a
reset of the block dropped transfers of the crossing bus, whose stages are
now outside the block's reset (`runs/port_fixes.rst`). Commit 720251f then
changed only the GDS merge, which had held the shapes of 16 via cells twice.

## Building and testing

The test command, which CI runs:

    make ci

It runs the code and reference-model tests, the sign-off command's function checks
(lock, design description, testbench, coverage, mutants) at both levels, the partition's layout flow
through placement with the floorplan check and its failing case, the equivalence
proof of the placed partition against the RTL, the early sign-off of both
levels, and the failing cases of the cell-class count, of the deep DRC summary and of the GDS check of the kit's cells. It ends on a line with the count of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, the project's own checks and both levels' floorplan checks |
| `make check-floorplan-markab` | the placed top level against its floorplan and scan targets |
| `make handoff` | after `make signoff`, the views for chip integration in `build/handoff/`: the assembled GDS, both levels' LEF, Liberty at three corners, netlists, SPEF and stand-alone SDC, the flat timing reports and a manifest with checksums; the GDS is checked first, with every cell of the kit's cell and SRAM GDS equal to the kit's layout |
| `make gds-library-fails` | the GDS check and the partition's GDS for the top level's merge on a block with one of the kit's cells doubled, where both must fail |
| `make cell-classes` | after `make signoff`, each level's placed cells, area and power by class, in `build/cell_classes/` |
| `make drc-extra-rules` | the sign-off command's DRC item with the kit's extra rules at both levels; the top level's runs with one job, 1 h 30 min |
| `make drc-kit-deep-markab` | the kit's own DRC script on the top level's GDS in its hierarchical mode, with its extra rules deck beside the forbidden-layer and pin tables (the main rules are sign-off's), and its failing case first; needs the machine to itself |
| `make drc-kit-deep-sram` | the same script on the kit's SRAM alone and placed twice in a wrapper cell, to tell the macro's own markers from those of the layout around it |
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
