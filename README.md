# Elazig-EOC

Elazig-EOC is the end-of-column time digitizer of a hybrid pixel readout chip
in IHP SG13G2. Under the pixel matrix it turns every hit of the DLL
periphery into a 17-bit time and an 8-bit time over threshold, buffers the
hits of each column pair in a two-clock SRAM FIFO, subtracts a walk
correction per partition and streams 40-bit words out of two lanes. It is
four identical hardened partitions (`eoc_partition`, ten columns and six
SRAMs each) in a row on the north and a top spine (`eoc_top`) on the south.

![The block's GDS](doc/images/eoc_top_gds.png)

There are three versions. Version 1.0 is the block as first released.
Version 1.1 adds a configuration read-back to the partitions (snapshot
command `0x03` and the register `READBACK` at `0x2004`, Elazig-EOC
interface, section Partition snapshots), made as a functional ECO on the
routed partition of 1.0, with the top's layout unchanged. Version 1.2, the
delivered block, adds spare cells to both levels for fixes in the metal and
via masks alone (Elazig-EOC specification, section Spare cells), placed on
the routed 1.1 layouts with every 1.1 cell where it was. All three are
routed to GDS at full size and pass their whole sign-off runs (**SIGNOFF
PASS**: 1.0 in runs p12 and t11, 1.1 in runs partition-1.1 and top-1.1, 1.2
in runs partition-1.2 and top-1.2). Flat timing across both levels,
requirement 4 at the slow and the fast corner, and every own target script
pass on the 1.2 layouts, and the hot-spot run sustains two words per
`clk_ser` cycle with read-backs interleaved.

![The 1.2 partition with its 13 spare clusters highlighted](doc/images/eoc_partition_1.2_spares.png)

## Release

Version 1.0 is commit `a3067ec` (tag `v1.0`). It is signed off by the
release run r1.0, `make release` from a clean clone of that commit (29
minutes 40 seconds): **SIGNOFF PASS** for `eoc_partition` and `eoc_top`,
both judged by the release bars, with the hand-off checks, every own
target script and the scan and reset checks passing, and layouts equal to
those of p12 and t11 (`runs/release-1.0.rst`).

Version 1.1 is commit `3de1c2f` (tag `v1.1`), signed off by the release
run r1.1, `make release` from a clean clone of that commit (53 minutes 28
seconds): **SIGNOFF PASS** for the 1.0 and the 1.1 configurations at both
levels, all judged by the release bars, with the hand-off checks, every own
target script and the scan and reset checks passing on the 1.1 layouts
(`runs/release-1.1.rst`).

Version 1.1 keeps the 1.0 sources as they are, so that `make` still
rebuilds the 1.0 databases exactly. Its RTL, bench and unit-test changes
are the patch `eco/readback.patch`, which `make eco-src` applies to a copy
under `build/eco/src`. `make eco-views` synthesizes the patched RTL, finds
the changed registers, copies their cones into the routed 1.0 partition,
places the new cells with every 1.0 cell locked, repairs, routes the
touched nets again and writes the GDS and views (`doc/eco.rst`, run e02).
Each level has a sign-off configuration of its own for 1.1
(`signoff/eoc_partition_1.1.toml`, `signoff/eoc_top_1.1.toml`) with the
same locked limits and a `[frozen]` table whose start is the 1.0 layout.
At its release, `make signoff` signed off both versions at both levels,
and the views, the hand-off checks and the target scripts took version 1.1,
then the delivered block.

Version 1.2 is commit `0280a2c` (tag `v1.2`), signed off by the release run
r1.2, `make release` from a clean clone of that commit (100 minutes 24
seconds):
**SIGNOFF PASS** for the 1.0, 1.1 and 1.2 configurations at both levels,
all judged by the release bars, with the hand-off checks, every own target
script, the spare check, the scan and reset checks, `make formal` and the
strict antenna deck passing on the 1.2 layouts (`runs/release-1.2.rst`).

Version 1.2 keeps the 1.0 and 1.1 sources and scripts as they are. Its RTL
is that of 1.1, and its bench and model changes are the patch
`eco/v1.2/verification.patch`, which `make spare-src` applies after the 1.1
patch to a copy under `build/spare/src`. `make spare-views` runs the spare
stage on the routed 1.1 partition and on the released top: 13 and 17
clusters of 13 spare cells and their ties go into filler space with every
start cell locked, the start's nets are held while the tie nets route, and
no clock net is rerouted (`doc/eco.rst`, section Version 1.2, run s01).
`signoff/eoc_partition_1.2.toml` and `signoff/eoc_top_1.2.toml` take the
1.1 layouts as the start of `[frozen]`. `make signoff` signs off all three
versions at both levels, and the views, the hand-off checks and the target
scripts take version 1.2, the delivered block. The release notes of every
version, with the known limitations and every skipped check, are in
`doc/release.rst`.

## RTL freeze

The RTL is frozen at commit `2caf95d`. The last change to it is the
stale-hit rule of design-review case R3-1 (`fad70d4`, with its tests): a hit
whose age at the FIFO write is 1016 periods or more, or whose hit-buffer
entry has seen two marks, is dropped there and counted as a drop, so that no
word older than the 12-bit count can show is delivered. `2caf95d` changed
only a comment. The rule had its own review (R4-1 to R4-15 in the design
review). The collisions of R4-10 and R4-11 were found to be counted already
and are covered by a directed unit test, and the bounds and corner cases of
R4-1 to R4-9 by another (`eoc_stale_rule_tb`). Line and branch coverage are
checked in CI.

The partition holds 1,114,662 um2 of cells and SRAMs after routing (run
p12), which the floorplan script takes as 58 % of the routed core:
partitions of 1626.24 x 1186.92 um and a block of 6576.96 x 1315.44 um
(8.65 mm2, 5.0:1), with a band of port buffers along the top's north edge.
Utilization in this README and in the floorplan check counts routed cells.

## Targets

The figures are those of version 1.2, the delivered block: the sign-off
runs partition-1.2 and top-1.2, recorded in `runs/signoff.csv` and described
in `runs/s01-spare-cells.rst`, and the own target scripts on their outputs.
The layouts are those of the spare stage of commit `9be7c0f` on the 1.1
partition of `0083c2f` and the released top of `da24f04`. The 1.0 and 1.1
figures are in `runs/release-1.0.rst` and `runs/release-1.1.rst`; the setup
margins of 1.1 (+0.0106 ns at the partition, +0.0062 ns at the top) are
kept to the last digit that sign-off writes.

| requirement | target | measured (1.2) | from |
|---|---|---|---|
| cells, block | about 122,000 as placed | 158,253 placed (4 x 34,337 + 20,905), with tree, repair, port buffers, antenna diodes and 897 spares with their ties | partition-1.2, top-1.2 |
| SRAMs | 24 | 24 (6 per partition) | partition-1.2 |
| area, block | about 5.8 mm2 | 8.65 mm2 (6576.96 x 1315.44 um); larger SRAMs and scan cells, see DR-14 | top-1.2 |
| die area goals | partition 1.86 to 1.96 mm2, top 8.2 to 8.8 mm2 | 1.930 mm2, 8.652 mm2 (`goals` passes at both levels) | partition-1.2, top-1.2 |
| spare goals | cells added at most 234 / 306 (spares and ties), none moved or removed, nets rerouted at most 170 / 258 (tie nets and freed nets) | 221 / 292 added, 0 moved, removed or resized, 94 / 171 rerouted (52 / 71 of them the new tie nets), 0 clock nets | partition-1.2, top-1.2 `goals`, `frozen`; s01 |
| spare reach | every cell within 500 um of a spare of each of 13 cells | worst 437.5 um (partition), 482.4 um (top); ties within 31.0 um; 24 of 24 rules at each level | `make spare-targets` |
| outline, channels | 5:1 strip, at most 25 um | 5.00:1, channels 24.0 um, partitions 22.7 um from the north edge | `make floorplan-targets` |
| utilization, partition | 58 % +- 1.5 points | 59.4 % routed (59.43 %; 59.28 % at 1.1) | `make floorplan-targets` |
| setup and hold, every mode and corner | sign-off slack, 1.1 margins kept | partition +0.010648 / +0.094424 ns, top +0.006217 / +0.056065 ns, equal to 1.1 | partition-1.2, top-1.2 |
| flat timing, both modes, slow and fast | no negative slack | 38 of 38 items pass, worst setup +0.025 ns (`bm_out[13]`, slow), worst hold +0.020 ns (a request synchronizer in shift, fast; +0.024 ns on 1.1) | `make flat-timing` |
| insertion delay | at most 5.1 ns | 3.770 ns slow, 1.607 ns fast | `make clock-targets` |
| skew, block / partition | at most 0.8 / 0.5 ns | 0.357 / 0.333 ns slow, 0.195 / 0.166 ns fast | `make clock-targets` |
| region latency against plan | within 0.3 ns | worst 0.240 ns off at slow (`pair_stages`), 108 of 108 items | `make clock-targets` |
| clk_tdc registers behind regional gates | at least 80 % | 85.4 % of 20,011 | `make clock-targets` |
| Gray count bits | within 0.5 ns | spread at most 0.225 ns (slow); 0.702 ns early to 1.058 ns late from the register's edge to the pin (window 0.1 to 1.4) | `make gray-targets` |
| clock slew | the SDC's limit | no clock-path limit in the SDC; sign-off's clock pin slew within 150 ps | `make clock-slew`, sign-off `clocks` |
| static IR drop | 3 % per rail over both levels | VDD 0.152 % + 0.276 % = 0.428 %, VSS 0.115 % + 0.868 % = 0.984 % | `make ir-sum` |
| request to FIFO write | at most 7 clk_tdc cycles | 7 edges, 6.99 cycles worst over 640 requests | `make latency-targets` |
| pass-through | at most 6 cycles | 5 cycles over 64 words | `make latency-targets` |
| hot-spot readout | 2000 lane words per 1000 clk_ser cycles | 2000, with read-backs interleaved | bench `workload`, sign-off `goals` |
| read-back | every register after a full configuration | all 1,196 registers of the four partitions (1,024 walk entries) read back equal; a walk write one entry off fails it | partition-1.2 `bench`, `gatesim` |
| model | the specification's free-write limit | 1008 periods; the stale-hit unit test fails a model at 1007 | `units-1.2` in CI |
| coverage, lines / branches | at least 90 % | partition 99.1 % / 99.0 %, top 99.1 % / 98.95 % | partition-1.2, top-1.2 |
| mutants, all / control | sign-off bars (85 % / 70 %) | partition 96.7 % / 100 %, top 100 % / 95 % | partition-1.2, top-1.2 |
| equivalence | each 1.2 netlist equal to the synthesis of 1.1 | proved at both levels (sign-off `equiv`, and the equivalence checker in `make spare-equivalence`) | partition-1.2, top-1.2 |
| scan shift, reset from X | every chain shifts, no flop X after reset | 36 chains, 0 failed (partition chains 712, 701, 685 and 684); 0 flops X after reset; the spare registers on no chain | `make scan-check reset-check` |
| hand-off constraints | within 5 ps of sign-off | partition and top PASS, 0 faults (limit 5 ps), on the 1.2 views | `make handoff` |
| antennas, strict deck | ratio at most 220 | 0 entries at both levels on the 1.2 GDS | `make antenna-strict`, s01 |
| formal proofs | every proof passes, every control fails | walk_write, request_sync and snapshot_column on the RTL of 1.1 and 1.2 | `make formal`, s01 |
| DRC, LVS | clean, no waiver | clean at both levels (density rules not run) | partition-1.2, top-1.2 |
| sign-off | SIGNOFF PASS | 1.0: p12, t11 PASS; 1.1: partition-1.1, top-1.1 PASS; 1.2: partition-1.2, top-1.2 PASS | `runs/signoff.csv` |

## Open items

Nothing is listed in `signoff/pending`. What the block does not cover:

- Mutant 8 of the partition and 105 of the top survive the 1.0 sign-off
  draw. `make formal` proves that neither can change a port
  (`runs/mutant-survivors.rst`), and the mutants check itself passes on
  all three versions.
- The DRC deck ran without its density rules, and the block carries no
  metal fill. Fill is left to the chip.
- The area is 8.65 mm2 against the requirement's estimate of about
  5.8 mm2, and the block places 158,253 cells against about 122,000. Both
  follow from the kit's SRAMs and scan cells (design review DR-14), and the
  locked die-area goals pass.
- The routed H of `clk_tdc` is unbalanced by about 0.03 ns at the slow
  corner, with the west partitions later, because detailed placement moves
  the second buffer of each arm (`runs/t11-trunk-latency.rst`).
- The 1.1 ECO's 108 released gates without loads stay on their live nets
  and are not counted as spares, since freeing them would reroute the 173
  released nets they hang on. The 1.1 router moved the partition's mean
  clock latencies by 12 to 24 ps; 1.2 moved none.
- The design review of the spare cells leaves 12 of its 21 cases open
  (SP-04 to SP-08, SP-10 to SP-12, SP-14, SP-15 in part, SP-16 in part,
  SP-17). The high ones: no status word has a free bit for a new sticky
  flag, so such a flag cannot be read (SP-10 to SP-12, an RTL change);
  whether synthesis keeps a register that is constant from reset is not
  stated (SP-05); and the read side has one cluster of its own (SP-15).
  No metal-only fix was built on a layout.
- The spare check fails on a used spare and takes no list of used spares.
- The spare stage freed 118 signal nets in the partition and 187 at the
  top beside spare pins that the held wires shut in; the router moved 42
  and 100 of them. Sign-off slack is unchanged at both levels.
- Flat timing in shift mode reads 3.4 ps less at the fast corner and
  12.9 ps less at the slow one on 1.2 than on 1.1 on the paths from the
  ports (worst hold +0.024 to +0.020 ns). The port budgets count from the
  `clk_scan` register nearest the mean arrival; the mean moved by
  0.003 ps, and another register, 3.4 ps later at the fast corner, became
  the nearest. Sign-off's own shift slacks at the top are unchanged to
  0.01 ps.
- A WALK copy that always waits 16 cycles still meets the interface's
  bound, so the read-back bench cannot tell it from the design.

## Using it

The flow needs the installed tools: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for the
pictures and the GDS, Verilator, Yosys, SymbiYosys, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`.

    make gds abstract spef LEVEL=eoc_partition   # version 1.0: synthesis to GDS, LEF, Liberty per corner, SPEF
    make gds abstract spef LEVEL=eoc_top         # the 1.0 top on the partition's views
    make eco-views eco-equivalence     # version 1.1 as an ECO on the released partition (doc/eco.rst)
    make eco-top-views                 # the released top with the 1.1 partition inside it
    make spare-views spare-equivalence # version 1.2: spare clusters on both 1.1 levels (doc/eco.rst)
    make views LEVEL=eoc_partition     # the delivered 1.2 views: GDS, LEF, Liberty, netlist, SPEF, spare list
    make views LEVEL=eoc_top           # the 1.2 top with the 1.2 partition inside it
    make signoff                       # 1.0, 1.1 and 1.2 at both levels, their sign-off runs, hand-off checks, target scripts, scan, reset, formal and antenna checks
    make release                       # the same with every configuration judged by the release bars
    make targets                       # flat timing, clock, Gray, IR, floorplan, spare and latency targets
    make antenna-strict                # the stricter antenna deck on both GDS files (slow)
    make formal                        # proofs of the surviving mutants
    make equivalence LEVEL=eoc_top
    make scan-check reset-check
    python3 tests/unit/run_units.py    # unit testbenches
    make ci                            # the landing checks

The flow keeps six threads for synthesis and place and route whatever
`THREADS` says, since its results repeat exactly only at one count.

The test command is `make ci`. It runs `signoff lock`, the sign-off
command's design, bench, coverage and mutant checks at both levels, the
flow through detailed routing and GDS at both levels, the stage check of
each level's routed figures against `signoff/pending`, the top's electrical
checks and the early sign-off run on each placed DEF, the floorplan check on
the final DEFs, the equivalence check, the unit testbenches, the bad-input
cases of the project's own checks, for version 1.1 the bench and unit
tests on the patched sources and the ECO through detailed routing with its
equivalence check, and for version 1.2 the bench, unit and model tests on
its sources, the spare stage at both levels through routing with its
equivalence checks, the spare check and the floorplan check, and ends with
a `N passed, N failed` line.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, clock tree plan and as built |
| `rtl/` | SystemVerilog of version 1.0, one module per file |
| `eco/` | the change of version 1.1 as a patch of the sources, and the verification change of 1.2 (`eco/v1.2`) |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | directed cases, unit testbenches, latency tests, bad inputs of the own checks |
| `formal/` | proofs that surviving mutants change no port |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, tree, routing, ECO, spare stage and view scripts per level, and the spare clusters' tables |
| `scripts/` | stage runner, own checks and target scripts, GDS merge, CI |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool-specific make include, synthesis script and hooks |
