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
the kit's standard cells and SRAM cells twice. The merge is fixed on the main
branch, and no release has been built with the fix yet.

## Targets and results

All results are from the release run on commit 395829a (top-level layout run 12 with
partition layout run 10), unless the source says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Write throughput | at least 2.13 GB/s | 2.1333 GB/s | bench run test=workload |
| Read throughput | at least 2.13 GB/s | 2.1333 GB/s | bench run test=workload |
| Write grant to first DFI write beat | at most 8 cycles | 7 cycles | bench run test=workload |
| Crossing bus latency | exactly 2 cycles | 2 (min and max) | bench run test=workload |
| Sign-off, partition | SIGNOFF PASS | PASS, 30 checks, release bars | release run |
| Sign-off, top level | SIGNOFF PASS | PASS, 31 checks, release bars | release run |
| Setup, slow corner, 7.5 ns, 5% OCV | slack at least 0 | partition +1.206 ns, top +0.203 ns (partition by its views) | release run |
| Hold, fast corner | slack at least 0 | partition +0.121 ns, top +0.079 ns | release run |
| Flat timing, both levels, slow and fast, both modes | slack at least 0 | setup +0.340 ns, hold +0.100 ns, between registers; top ports, reported only: setup -0.013 ns on `link_out_data[97]` counted from a partition register's early arrival, where sign-off counts from the top level's register nearest its mean and reads +0.203 ns (`runs/flat_timing_closing.rst`) | flat timing check, release run |
| Partition input budget, four placements | 3.75 ns | 3.50 ns | flat timing check, release run |
| Partition output budget, four placements | 3.75 ns | 3.26 ns | flat timing check, release run |
| Skew at port registers | at most 0.5 ns | top 0.142 ns, partition 0.087 ns | release run |
| Static IR drop, both levels together | 3% | 0.147% (top 0.097%, partition 0.051%) | release run |
| Partition utilization | 52% | 54.2% with taps, buffers and tree | release run |
| Partition aspect | 3:2 | 1,627.68 x 1,084.86 um core (1.500) | release run |
| Die aspect | about 2:1, long side east-west | 4,558.56 x 2,279.34 um (2.000) | release run |
| Channels between partitions | at most 50 um | 50 um | floorplan check |
| Scan chains | about 1,000 flops | 6 x 976-977 per partition, 9 x 1,063-1,064 at the top | floorplan and scan shift checks |
| Placed cells, whole design | about 86,000 | 149,905 placed (top 45,549, partition 26,089 each): 91,439 synthesized logic, scan flip-flops and clock gates, 29,874 repair buffers, 8,875 ties, 8,488 clock tree cells, 6,139 hold cells, 2,840 port buffers, 2,250 antenna diodes (`runs/placed_cells_by_class.rst`) | `make cell-classes`, release layout |
| Mutants caught, top and partition | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20; 27 of 30 and 20 of 20 | release run |
| Coverage, top and partition | 90% | 99.882% lines, 99.425% branches; 100% and 100% | release run |
| DRC, the kit's main and extra rules | no marker | main rules (590) clean at both levels; extra rules (862) clean on the partition; at the top no result by sign-off (a `tool:` row): on release 1.0's GDS its extra rules deck ran out of memory at 43.9 GiB on a 47.2 GiB machine, and on the fixed GDS it had not ended after 5 h 7 min at up to 28.3 GiB; the kit's script in deep mode stands in and is not sign-off's check: on release 1.0's GDS 292 rules, 21,763 markers, all inside the 20 SRAM placements (pSD.d, pSD.d1, M2.c1), none on the design's own cells and wiring; that GDS held the kit's cells twice (fixed, the likely cause of the pSD markers); no finished run yet on the fixed GDS | release run, `make drc-extra-rules`, `make drc-kit-deep-markab`, `make drc-kit-deep-sram` (`runs/extra_drc_rules.rst`) |

Both levels passed their whole sign-off with the release bars in one run from a
clean checkout, and the project's own checks (scan shift through all 33 chains,
four-state reset, flat timing across both levels at both corners in both modes
with the partition budgets in all four placements, clock arrival at port
registers) and both floorplan checks passed, so the design is signed off. One
check outside the sign-off stays open in `signoff/pending`, as a `tool:` row:
the kit's extra DRC rules ran clean on the partition, but on the top level
the sign-off command has given no result on this machine. On release 1.0's
GDS, alone and with one job, its extra rules deck grew for 2 h 48 min until
the kernel stopped it for lack of memory at 43.9 GiB (the machine has 47.2
GiB, and the project can move to none with more than 48 GB). That GDS held
every shape of the kit's standard cells and of the SRAM's cells twice,
because the top level's merge read them directly and again inside the
partition's GDS. The merge now reads the partition's GDS with the kit's cells
left empty, and the hand-off's GDS check fails on any cell that differs from
the kit's. On the fixed GDS the deck stayed under 28.3 GiB but had not ended
after 5 h 7 min on one core. The kit's own DRC script in its hierarchical mode
stands in for it (`make drc-kit-deep-markab`); it is not the sign-off
command's check. Its last finished run, on release 1.0's GDS, gave 292 rules
and 21,763 markers, every one inside the 20 SRAM placements (pSD.d and
pSD.d1 on four rows of the macro, and 3 M2.c1 in its row decoder) and none
on the design's own cells and wiring. The kit's SRAM alone has no marker,
and placed in a wrapper only the M2.c1 ones, so the doubled cells are the
likely cause of the pSD markers. The stand-in has not yet finished a run on
the fixed GDS (`runs/extra_drc_rules.rst`).
Note also that
the placed cell count is 74% above the requirement's "about 86,000": the
synthesized logic, buffers and ties aside, is 93,345 cells (9% over), and the
layout added 58,466 cells. Repair buffers are the largest part (29,874, half of
them at the top level, whose spine and crossing bus need setup rebuffering and
long-wire repeaters), then tie cells, clock tree cells and hold cells
(`runs/placed_cells_by_class.rst`). The
layout runs are in `runs/README.rst`.

RTL freeze: the RTL was frozen as of commit 58123e6, and the outline with it
(see the specification, section Sizes and margins). Four changes followed, each
for a failing check or report. Commit 7537943 arms the partition's assertions only
after a reset, because they fired in the netlist runs from a random start. Commit
713f298 gives every partition its own request and grant registers, and commit
53b786b its own fill register, because flat timing missed the partitions' input
budget. Commit 84c5432 registers the OR of the byte enables beside the dispatch
logic, for the top level's worst setup path, and adds a ninth top-level scan chain.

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
| `make drc-extra-rules` | the sign-off command's DRC item with the kit's extra rules at both levels; the top level's runs with one job and needs the machine to itself |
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
