# Elazig-EOC

Elazig-EOC is the end-of-column time digitizer of a hybrid pixel readout chip
in IHP SG13G2. Under the pixel matrix it turns every hit of the DLL
periphery into a 17-bit time and an 8-bit time over threshold, buffers the
hits of each column pair in a two-clock SRAM FIFO, subtracts a walk
correction per partition and streams 40-bit words out of two lanes. It is
four identical hardened partitions (`eoc_partition`, ten columns and six
SRAMs each) in a row on the north and a top spine (`eoc_top`) on the south,
8.65 mm2 in all.

<img src="doc/images/eoc_partition_1.2_spares.png" width="360" alt="The routed 1.2 partition with its 13 spare clusters highlighted">

Versions 1.0, 1.1 (configuration read-back) and 1.2 (spare cells for fixes
in metal) are released. Version 1.3, to be delivered, adds `STATUS` bit 6,
configuration lost, as a fix in the metal and via masks of the routed 1.2
partition (Elazig-EOC interface, section Configuration lost). Its RTL is a
patch on the 1.2 sources, and its layout, sign-off runs and figures do not
exist yet. The history of every version is in the
[Elazig-EOC release notes](doc/release.rst).

## Targets (version 1.3)

The figures below are those of version 1.2, on whose routed partition 1.3
is made. The 1.3 figures replace them when its release run has passed.

They come from the sign-off runs partition-1.2 and top-1.2 and the own
target scripts on their outputs, all in run s01 on the layouts of commit
`9be7c0f`. Release r1.2, `make release` from a clean clone of `0280a2c`
(tag `v1.2`), rebuilt the same 1.2 layouts and passed sign-off and the own
checks on them again.

| requirement | target | measured (1.2) | run | commit |
|---|---|---|---|---|
| cells, block | about 122,000 as placed | 158,253 placed (4 x 34,337 + 20,905), with tree, repair, port buffers, antenna diodes and 897 spares with their ties | partition-1.2, top-1.2 | `9be7c0f` |
| SRAMs | 24 | 24 (6 per partition) | partition-1.2 | `9be7c0f` |
| area, block | about 5.8 mm2 | 8.65 mm2 (6576.96 x 1315.44 um); larger SRAMs and scan cells, see DR-14 | top-1.2 | `9be7c0f` |
| die area goals | partition 1.86 to 1.96 mm2, top 8.2 to 8.8 mm2 | 1.930 mm2, 8.652 mm2 (`goals` passes at both levels) | partition-1.2, top-1.2 | `9be7c0f` |
| spare goals | cells added at most 234 / 306 (spares and ties), none moved or removed, nets rerouted at most 170 / 258 (tie nets and freed nets) | 221 / 292 added, 0 moved, removed or resized, 94 / 171 rerouted (52 / 71 of them the new tie nets), 0 clock nets | partition-1.2, top-1.2 (`goals`, `frozen`), s01 | `9be7c0f` |
| spare reach | every cell within 500 um of a spare of each of 13 cells | worst 437.5 um (partition), 482.4 um (top); ties within 31.0 um; 24 of 24 rules at each level | s01 (`make spare-targets`) | `9be7c0f` |
| outline, channels | 5:1 strip, at most 25 um | 5.00:1, channels 24.0 um, partitions 22.7 um from the north edge | s01 (`make floorplan-targets`) | `9be7c0f` |
| utilization, partition | 58 % +- 1.5 points | 59.4 % routed (59.43 %; 59.28 % at 1.1) | s01 (`make floorplan-targets`) | `9be7c0f` |
| setup and hold, every mode and corner | sign-off slack, 1.1 margins kept | partition +0.010648 / +0.094424 ns, top +0.006217 / +0.056065 ns, equal to 1.1 | partition-1.2, top-1.2 | `9be7c0f` |
| flat timing, both modes, slow and fast | no negative slack | 38 of 38 items pass, worst setup +0.025 ns (`bm_out[13]`, slow), worst hold +0.020 ns (a request synchronizer in shift, fast; +0.024 ns on 1.1) | s01 (`make flat-timing`) | `9be7c0f` |
| insertion delay | at most 5.1 ns | 3.770 ns slow, 1.607 ns fast | s01 (`make clock-targets`) | `9be7c0f` |
| skew, block / partition | at most 0.8 / 0.5 ns | 0.357 / 0.333 ns slow, 0.195 / 0.166 ns fast | s01 (`make clock-targets`) | `9be7c0f` |
| region latency against plan | within 0.3 ns | worst 0.240 ns off at slow (`pair_stages`), 108 of 108 items | s01 (`make clock-targets`) | `9be7c0f` |
| clk_tdc registers behind regional gates | at least 80 % | 85.4 % of 20,011 | s01 (`make clock-targets`) | `9be7c0f` |
| Gray count bits | within 0.5 ns | spread at most 0.225 ns (slow); 0.702 ns early to 1.058 ns late from the register's edge to the pin (window 0.1 to 1.4) | s01 (`make gray-targets`) | `9be7c0f` |
| clock slew | the SDC's limit | no clock-path limit in the SDC; sign-off's clock pin slew within 150 ps | s01 (`make clock-slew`), partition-1.2, top-1.2 (`clocks`) | `9be7c0f` |
| static IR drop | 3 % per rail over both levels | VDD 0.152 % + 0.276 % = 0.428 %, VSS 0.115 % + 0.868 % = 0.984 % | s01 (`make ir-sum`) | `9be7c0f` |
| request to FIFO write | at most 7 clk_tdc cycles | 7 edges, 6.99 cycles worst over 640 requests | s01 (`make latency-targets`) | `9be7c0f` |
| pass-through | at most 6 cycles | 5 cycles over 64 words | s01 (`make latency-targets`) | `9be7c0f` |
| hot-spot readout | 2000 lane words per 1000 clk_ser cycles | 2000, with read-backs interleaved | partition-1.2, top-1.2 (bench `workload`, `goals`) | `9be7c0f` |
| read-back | every register after a full configuration | all 1,196 registers of the four partitions (1,024 walk entries) read back equal; a walk write one entry off fails it | partition-1.2 (`bench`, `gatesim`) | `9be7c0f` |
| model | the specification's free-write limit | 1008 periods; the stale-hit unit test fails a model at 1007 | `units-1.2` in CI | `0280a2c` |
| coverage, lines / branches | at least 90 % | partition 99.1 % / 99.0 %, top 99.1 % / 98.95 % | partition-1.2, top-1.2 | `9be7c0f` |
| mutants, all / control | sign-off bars (85 % / 70 %) | partition 96.7 % / 100 %, top 100 % / 95 % | partition-1.2, top-1.2 | `9be7c0f` |
| equivalence | each 1.2 netlist equal to the synthesis of 1.1 | proved at both levels (sign-off `equiv`, and the equivalence checker in `make spare-equivalence`) | partition-1.2, top-1.2, s01 | `9be7c0f` |
| scan shift, reset from X | every chain shifts, no flop X after reset | 36 chains, 0 failed (partition chains 712, 701, 685 and 684); 0 flops X after reset; the spare registers on no chain | s01 (`make scan-check reset-check`) | `9be7c0f` |
| hand-off constraints | within 5 ps of sign-off | partition and top PASS, 0 faults (limit 5 ps), on the 1.2 views | s01 (`make handoff`) | `9be7c0f` |
| antennas, strict deck | ratio at most 220 | 0 entries at both levels on the 1.2 GDS | s01 (`make antenna-strict`) | `9be7c0f` |
| formal proofs | every proof passes, every control fails | walk_write, request_sync and snapshot_column on the RTL of 1.1 and 1.2 | s01 (`make formal`) | `9be7c0f` |
| DRC, LVS | clean, no waiver | clean at both levels (density rules not run) | partition-1.2, top-1.2 | `9be7c0f` |
| sign-off | SIGNOFF PASS | partition-1.2, top-1.2 PASS; every configuration of 1.0, 1.1 and 1.2 PASS by the release bars | partition-1.2, top-1.2; r1.2 | `9be7c0f`; `0280a2c` |

## Closed and open

Sign-off's list of pending items (`signoff/pending`) is empty, both levels
pass their sign-off runs, and every target above is met except the area
and cell estimates. What stays open:

- The block is 8.65 mm2 with 158,253 cells against estimates of about
  5.8 mm2 and 122,000 cells, because the kit's SRAMs and the scan cells are
  larger than the estimate took them (design review DR-14). The locked
  die-area goals pass.
- The block carries no metal fill, and DRC ran without its density rules.
  Fill is left to the chip.
- Mutant 8 of the partition and 105 of the top survive the sign-off draw.
  `make formal` proves that neither can change a port.
- The routed H of `clk_tdc` is about 0.03 ns later on the west partitions
  than on the east ones at the slow corner.
- The design review of the spare cells leaves 8 of its 21 cases open
  (SP-07, SP-10 to SP-12, SP-14, SP-15 and SP-16 in part, SP-17). The
  high ones: no status word has a free bit for a new sticky flag (SP-10 to
  SP-12), and the read side has one cluster of its own (SP-15). SP-04,
  SP-06 and SP-08 are closed by bounds now given in the specification, and
  SP-05 by its finding that synthesis keeps every register that something
  reads, constant from reset or not.
- The spare check fails on a used spare and takes no list of used spares
  yet.
- A `WALK` copy that always waits 16 cycles still meets the interface's
  bound, so the read-back bench cannot tell it from the design.

## Building and testing

The flow needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools listed in
[Tools of the flow](tools/README.rst), OpenROAD and KLayout for the
pictures and the GDS, Verilator, Yosys, SymbiYosys, Python 3 and the IHP
SG13G2 PDK in `$PDK_ROOT`.

    make signoff                       # every version at both levels, with views, hand-off, targets, scan, reset, formal and antenna checks
    make release                       # the same, judged by the release bars
    make views LEVEL=eoc_partition     # the 1.2 views: GDS, LEF, Liberty, netlist, SPEF, spare list
    make views LEVEL=eoc_top
    make targets                       # flat timing, clock, Gray, IR, floorplan, spare and latency targets
    make metal-src metal-synth         # the 1.3 sources and their reference synthesis
    python3 tests/unit/run_units.py    # unit testbenches
    make ci                            # the landing checks

The flow keeps six threads for synthesis and place and route whatever
`THREADS` says, since its results repeat exactly only at one count.

The test command is `make ci`. It runs `signoff lock` and the sign-off
command's design, bench, coverage and mutant checks at both levels, takes
both levels through routing and GDS with the stage, electrical, early
sign-off and floorplan checks, and runs the equivalence checks, the unit
testbenches and the bad-input cases of the own checks. For 1.1 and 1.2 it
runs the bench and unit tests on their sources and their ECO or spare stage
through routing with its equivalence check, and for 1.2 also the spare and
floorplan checks. It ends with a `N passed, N failed` line.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration, design review, release notes, clock tree |
| `rtl/`, `eco/` | RTL of 1.0, and the changes of later versions as patches |
| `tb/`, `model/`, `tests/`, `formal/` | testbench, reference model, unit and directed tests, proofs |
| `constraints/`, `flow/` | SDC by level and mode, layout scripts per level |
| `scripts/`, `tools/` | stage runner, own checks and targets, CI; tool-specific scripts |
| `signoff/`, `runs/` | sign-off configurations and limits, run records |
