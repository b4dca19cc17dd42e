# Elazig-EOC

Elazig-EOC is the end-of-column time digitizer of a hybrid pixel readout chip
in IHP SG13G2. Under the pixel matrix it turns every hit of the DLL
periphery into a 17-bit time and an 8-bit time over threshold, buffers the
hits of each column pair in a two-clock SRAM FIFO, subtracts a walk
correction per partition and streams 40-bit words out of two lanes. It is
four identical hardened partitions (`eoc_partition`, ten columns and six
SRAMs each) in a row on the north and a top spine (`eoc_top`) on the south,
8.65 mm2 in all.

<img src="doc/images/eoc_partition_1.2_spares.png" width="360" alt="The routed partition with its 13 spare clusters highlighted">

The delivered version is 1.3. It adds `STATUS` bit 6, configuration lost,
to each partition (Elazig-EOC interface, section Configuration lost) as a
fix in the metal and via masks of the routed 1.2 partition, made with eight
spare cells of one cluster and no cell added, moved or resized. The top is
the 1.2 top, unchanged. Versions 1.0, 1.1 (configuration read-back) and 1.2
(spare cells) are released, and their history is in the
[Elazig-EOC release notes](doc/release.rst).

## Targets (version 1.3)

The figures come from the sign-off runs partition-1.3 and top-1.3 and the
own target scripts on their outputs, all in run m01 on the layouts and
records of commit `2204cc2` (tag `v1.3`). Release r1.3, `make release` from
a clean clone of that commit, rebuilt the same layouts and passed sign-off
and the own checks on them again.

| requirement | target | measured (1.3) | run | commit |
|---|---|---|---|---|
| cells, block | about 122,000 as placed | 158,253 placed (4 x 34,337 + 20,905), with tree, repair, port buffers, antenna diodes and 897 spares with their ties | partition-1.3, top-1.3 | `2204cc2` |
| SRAMs | 24 | 24 (6 per partition) | partition-1.3 | `2204cc2` |
| area, block | about 5.8 mm2 | 8.65 mm2 (6576.96 x 1315.44 um); larger SRAMs and scan cells, see DR-14 | top-1.3 | `2204cc2` |
| die area goals | partition 1.86 to 1.96 mm2, top 8.2 to 8.8 mm2 | 1.930 mm2, 8.652 mm2 (`goals` passes at both levels) | partition-1.3, top-1.3 | `2204cc2` |
| metal-only fix | no cell added, removed, moved or resized; base layers unchanged | 0 / 0 / 0 / 0; `frozen` 11 of 11 with base and supply layers kept; 8 new nets and 14 rerouted (22, at most 22), 1 clock net (the new register's leaf), 0 released nets moved | partition-1.3 (`frozen`, `goals`), m01 (`make metal-report`) | `2204cc2` |
| fix equivalence | routed netlist equal to the synthesis of the 1.3 RTL | EQUIVALENT by sign-off `equiv` and the equivalence checker; the 1.2 netlist against the 1.3 RTL is not | partition-1.3, m01 (`make metal-equivalence`) | `2204cc2` |
| configuration lost | every case of the interface's table | bench `resets` passes on the RTL and on the routed netlist (gate simulation 24 of 24); fails with 135 errors on 1.2 | partition-1.3, top-1.3 (`bench`, `gatesim`) | `2204cc2` |
| spare reach | every cell within 500 um of a spare of each of 13 cells | 1.2: worst 437.5 / 482.4 um. After the fix, 978 to 1,251 partition cells lie beyond 500 um of a free spare of the 8 types used (worst 650.3 um); the other 5 types and the top keep their reach | m01 (`make spare-targets`) | `2204cc2` |
| outline, channels | 5:1 strip, at most 25 um | 5.00:1, channels 24.0 um, partitions 22.7 um from the north edge | m01 (`make floorplan-targets`) | `2204cc2` |
| utilization, partition | 58 % +- 1.5 points | 59.4 % routed (59.43 %), as 1.2 | m01 (`make floorplan-targets`) | `2204cc2` |
| setup and hold, every mode and corner | sign-off slack, 1.2 margins kept | partition +0.010648 / +0.094424 ns, top +0.006217 / +0.056065 ns, equal to 1.2 | partition-1.3, top-1.3 | `2204cc2` |
| flat timing, both modes, slow and fast | no negative slack | 38 of 38 items pass, worst setup +0.025 ns (`bm_out[13]`, slow), worst hold +0.013 ns (a request synchronizer in shift, fast; +0.020 ns on 1.2) | m01 (`make flat-timing`) | `2204cc2` |
| insertion delay | at most 5.1 ns | 3.770 ns slow, 1.607 ns fast | m01 (`make clock-targets`) | `2204cc2` |
| skew, block / partition | at most 0.8 / 0.5 ns | 0.357 / 0.333 ns slow, 0.195 / 0.166 ns fast | m01 (`make clock-targets`) | `2204cc2` |
| region latency against plan | within 0.3 ns | worst 0.240 ns off at slow (`pair_stages`), 108 of 108 items | m01 (`make clock-targets`) | `2204cc2` |
| clk_tdc registers behind regional gates | at least 80 % | 85.4 % of 20,011 | m01 (`make clock-targets`) | `2204cc2` |
| Gray count bits | within 0.5 ns | spread at most 0.225 ns (slow); 0.703 ns early to 1.058 ns late from the register's edge to the pin (window 0.1 to 1.4) | m01 (`make gray-targets`) | `2204cc2` |
| clock slew | the SDC's limit | no clock-path limit in the SDC; sign-off's clock pin slew within 150 ps | m01 (`make clock-slew`), partition-1.3, top-1.3 (`clocks`) | `2204cc2` |
| static IR drop | 3 % per rail over both levels | VDD 0.152 % + 0.276 % = 0.428 %, VSS 0.115 % + 0.868 % = 0.984 % | m01 (`make ir-sum`) | `2204cc2` |
| request to FIFO write | at most 7 clk_tdc cycles | 7 edges, 6.99 cycles worst over 640 requests | m01 (`make latency-targets`) | `2204cc2` |
| pass-through | at most 6 cycles | 5 cycles over 64 words | m01 (`make latency-targets`) | `2204cc2` |
| hot-spot readout | 2000 lane words per 1000 clk_ser cycles | 2000, with read-backs interleaved | partition-1.3, top-1.3 (bench `workload`, `goals`) | `2204cc2` |
| read-back | every register after a full configuration | all 1,196 registers of the four partitions read back equal | partition-1.3 (`bench`, `gatesim`) | `2204cc2` |
| model | the interface's STATUS rules | 56 model tests pass; dropping bit 6 fails 11 of them | `units-1.3`, `model-1.3` in CI | `2204cc2` |
| coverage, lines / branches | at least 90 % | partition 99.1 % / 99.0 %, top 99.1 % / 98.96 % | partition-1.3, top-1.3 | `2204cc2` |
| mutants, all / control | sign-off bars (85 % / 70 %) | partition 96.7 % / 100 %, top 96.7 % / 95 %; top 100 % / 95 % once the `counters` run sweeps a second snapshot frame (mutant 3 caught) | partition-1.3, top-1.3; top-1.3-bench | `2204cc2`; `3592afa` |
| scan shift, reset from X | every chain shifts, no flop X after reset | 36 chains, 0 failed; 5,518 of the partition's 5,531 registers on chains, 12 spare registers tied and the fix's register off them; 0 flops X after reset, `CONFIG_LOST` among them | m01 (`make scan-check reset-check`) | `2204cc2` |
| hand-off constraints | within 5 ps of sign-off | partition and top PASS, 0 faults (limit 5 ps), on the 1.3 views | m01 (`make handoff`) | `2204cc2` |
| antennas | router's check, strict deck (ratio at most 220) | fix's worst cumulative ratio 60.4 of 200; 0 entries at both levels on the 1.3 GDS | m01 (`make antenna-strict`) | `2204cc2` |
| formal proofs | every proof passes, every control fails | walk_write, request_sync and snapshot_column on the 1.3 RTL | m01 (`make formal`) | `2204cc2` |
| DRC, LVS | clean, no waiver | clean at both levels (density rules not run) | partition-1.3, top-1.3 | `2204cc2` |
| sign-off | SIGNOFF PASS | partition-1.3 PASS (30 checks), top-1.3 PASS (31 checks); every configuration of 1.0 to 1.3 PASS by the release bars in 131 min | partition-1.3, top-1.3; r1.3 | `2204cc2` |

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
- Mutant 8 of the partition and control mutant 110 of the top (105 in the
  1.0 draw) survive the sign-off draw, and `make formal` proves that
  neither can change a port. Mutant 3 of the top's 1.3 draw (the node's
  byte-6 strobe inverted) survived the bench of `2204cc2` and is caught by
  the `counters` run from `3592afa` on.
- The routed H of `clk_tdc` is about 0.03 ns later on the west partitions
  than on the east ones at the slow corner.
- The design review of the spare cells leaves 8 of its 21 cases open
  (SP-07, SP-10 to SP-12, SP-14, SP-15 and SP-16 in part, SP-17). SP-04,
  SP-06 and SP-08 are closed by bounds now given in the specification, and
  SP-05 by its finding that synthesis keeps every register that something
  reads, constant from reset or not. The 1.3 fix itself used STATUS bit 6,
  the free bit that SP-10 to SP-12 asked for.
- The fix used p11, the read side's only cluster, so 978 to 1,251
  partition cells near the south edge now lie beyond 500 um of a free
  spare of the eight types used (SP-15 made real).
- In the 1.3 review (CL-01 to CL-25) a run of eight bytes or more aimed at
  `STATUS` clears bit 6 (CL-11), the production ring test and scan
  patterns for the flag are not written (CL-24), and the flag's eight cells
  are off the scan chains.
- The top's `[frozen]` table holds the top against the 1.2 netlist, not its
  layout: sign-off refuses a start that is byte for byte the final layout,
  and `make metal-top-layout` compares the DEF byte for byte instead.
- The bench's runs take 67 s together, above the 40 s that sign-off
  suggests.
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
    make views LEVEL=eoc_partition     # the 1.3 views: GDS, LEF, Liberty, netlist, SPEF, spare lists
    make views LEVEL=eoc_top
    make targets                       # flat timing, clock, Gray, IR, floorplan, spare and latency targets
    make metal-views metal-equivalence # the 1.3 fix on the 1.2 layouts, and its proof
    make v2-views v2-equivalence       # version 2.0 at both levels from synthesis, and its proof
    make v2-checks v2-power            # 2.0's floorplan, spare and pin checks, and power estimates of its partition
    python3 tests/unit/run_units.py    # unit testbenches
    make ci                            # the landing checks

Version 2.0, the function of 1.3 laid out again from synthesis for power,
is built by its own targets on the main stages, in `build/v2.0`. Its first
run, on the 1.3 RTL, is recorded in the run record "Both levels: version 2.0
laid out for power (v01)".

The flow keeps six threads for synthesis and place and route whatever
`THREADS` says, since its results repeat exactly only at one count.

The test command is `make ci`. It runs `signoff lock` and the sign-off
command's design, bench, coverage and mutant checks at both levels, takes
both levels through routing and GDS with the stage, electrical, early
sign-off and floorplan checks, and runs the equivalence checks, the unit
testbenches and the bad-input cases of the own checks. For 1.2 and 1.3 it
runs the bench, unit and model tests on their sources, and for 1.1, 1.2 and
1.3 their ECO, spare or metal stage through routing with its equivalence
check, and the spare and floorplan checks on 1.2 and 1.3. The 1.1 bench and
unit tests, repeat steps of the oldest patched version, run in `make
signoff` instead, to keep the landing checks near 30 minutes. It ends with
a `N passed, N failed` line.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration, design review, release notes, clock tree |
| `rtl/`, `eco/` | RTL of 1.0, and the changes of later versions as patches |
| `tb/`, `model/`, `tests/`, `formal/` | testbench, reference model, unit and directed tests, proofs |
| `constraints/`, `flow/` | SDC by level and mode, layout scripts per level |
| `scripts/`, `tools/` | stage runner, own checks and targets, CI; tool-specific scripts |
| `signoff/`, `runs/` | sign-off configurations and limits, run records |
