# Elazig-EOC

Elazig-EOC is the end-of-column time digitizer of a hybrid pixel readout chip
in IHP SG13G2. Under the pixel matrix it turns every hit of the DLL
periphery into a 17-bit time and an 8-bit time over threshold, buffers the
hits of each column pair in a two-clock SRAM FIFO, subtracts a walk
correction per partition and streams 40-bit words out of two lanes. It is
four identical hardened partitions (`eoc_partition`, ten columns and six
SRAMs each) in a row on the north and a top spine (`eoc_top`) on the south,
8.65 mm2 in all.

<img src="doc/images/eoc_partition_2.1_routed.png" width="360" alt="The routed 2.1 partition with its 14 spare clusters highlighted">

The delivered version is 2.1. It is version 2.0 (the function of 1.3 with
clock gates on the register banks that seldom load, laid out again for
power on the same die, outline, pins and pin order) with one change in the
partition's ring handshakes: a snapshot copy is told from a register write
by the payload that the destination has captured, so that a ring reset at
the capture edge can no longer turn a copy into a write. Both levels are
laid out again from synthesis. Versions 1.0, 1.1 (configuration read-back),
1.2 (spare cells) and 1.3 (configuration lost, a metal-only fix) are
released and rebuilt by `make signoff`. Version 2.0 is released at tag
`v2.0` (`d44996e`), where `make signoff` builds it. The history is in the
[Elazig-EOC release notes](doc/release.rst).

## Targets (version 2.1)

The figures come from the sign-off runs partition-2.1 and top-2.1 of the
layouts of run v05 (record `runs/v05-handshake-layout.rst`) and from the
project's own target scripts on their outputs. Version 2.1 has not had a
release run.

| requirement | target | measured (2.1) | run | commit |
|---|---|---|---|---|
| workload power, partition | at most 13.9 mW (aim 13.1) | 10.35 mW (2.0: 10.20 mW, 1.3: 15.46 mW) | partition-2.1 (`power`, `goals`) | `0b6f33e` |
| workload power, block | at most 67.5 mW (aim 63.8) | 51.23 mW (2.0: 50.46 mW, 1.3: 75.04 mW) | top-2.1 (`power`, `goals`) | `0b6f33e` |
| function | the 2.0 function, with a snapshot never turned into a write | locked bench 18 of 18 at both levels; gate simulation 24 of 24 at both levels; reset race test: no write on 2.1, a write on 2.0 (`make race-test`); each routed netlist EQUIVALENT to the 2.1 RTL | partition-2.1, top-2.1; `make race-test v2-equivalence` | `a343773` |
| cells, block | about 122,000 as placed | 158,380 placed (4 x 34,333 + 21,048), with tree, repair, port buffers, antenna diodes and spares with their ties | partition-2.1, top-2.1 | `0b6f33e` |
| SRAMs | 24 | 24 (6 per partition) | partition-2.1 | `0b6f33e` |
| area, block | about 5.8 mm2 | 8.65 mm2 (6576.96 x 1315.44 um), as 1.3; see DR-14 | top-2.1 | `0b6f33e` |
| die, outline, pins | those of 1.3 | `frozen` keeps pins, pin order and outline at both levels | partition-2.1, top-2.1 | `0b6f33e` |
| utilization, partition | 58 % +- 1.5 points | 59.0 % routed | `make targets` | `0b6f33e` |
| spare reach | every cell within 500 um of a spare of each of 13 cells | 14 clusters in the partition, 17 at the top, none in use; worst 435.1 um in the partition and 479.6 um at the top | `make spare-targets` | `0b6f33e` |
| setup and hold, every mode and corner | not below 1.3 (partition +0.0106 / +0.0944, top +0.0062 / +0.0561 ns) | partition +0.023370 / +0.033124 ns, top +0.017422 / +0.035623 ns: setup above 1.3 at both levels, hold below it at both levels (missed) | partition-2.1, top-2.1 | `0b6f33e` |
| flat timing, both modes, slow and fast | no negative slack | 38 of 38 items pass; worst setup +0.049 ns (`col_req` into its first synchronizer stage, func, slow), worst hold +0.017 ns (an SRAM's `A_DIN[0]`, fast) | `make flat-timing` | `0b6f33e` |
| insertion delay, skew | at most 5.1 ns; 0.8 / 0.5 ns | 3.889 ns slow, 1.644 ns fast; skew 0.546 / 0.349 ns slow, 0.259 / 0.154 ns fast | `make clock-targets` | `0b6f33e` |
| region latency against plan | within 0.3 ns of a plan written from the clock budget before the tree is built (`flow/clock_plan_2.1.csv`), at both corners | 106 of 108 items pass; the top's counter group gates miss (1.664 to 2.368 ns against 2.61 ns slow, 0.710 to 1.009 ns against 1.12 ns fast), open | `make clock-targets` | `0b6f33e` |
| clk_tdc registers behind regional gates | at least 80 % | 86.3 % of 20,011 behind the 28 regional gates | `make clock-targets` | `0b6f33e` |
| Gray count bits | within 0.5 ns | spread at most 0.306 ns (slow); 0.617 ns early to 1.088 ns late from the register's edge to the pin (window 0.1 to 1.4) | `make gray-targets` | `0b6f33e` |
| static IR drop | 3 % per rail over both levels | VDD 0.134 % + 0.336 % = 0.469 %, VSS 0.102 % + 0.913 % = 1.015 % | `make ir-sum` | `0b6f33e` |
| request to FIFO write | at most 7 clk_tdc cycles | 7.155 cycles (8 edges) from the toggle at the pin, with the constraints' 1.05 ns from the pin to the first stage, over 640 requests (missed, open) | `make latency-targets` | `0b6f33e` |
| pass-through | at most 6 cycles | 5 cycles over 64 words | `make latency-targets` | `0b6f33e` |
| hot-spot readout | 2000 lane words per 1000 clk_ser cycles | 2000 | partition-2.1, top-2.1 (bench `workload`) | `0b6f33e` |
| coverage, lines / branches | at least 90 % | partition 98.8 % / 97.4 %, top 98.9 % / 97.0 % | partition-2.1, top-2.1 | `0b6f33e` |
| mutants, all / control | sign-off bars (85 % / 70 %) | partition 86.7 % / 100 %, top 93.3 % / 85.0 %; five of the nine survivors fail a proof (`make power-formal-mutants`), the rest are listed in the mutant record | partition-2.1, top-2.1 | `0b6f33e` |
| scan shift, reset from X | every chain shifts, no flop X after reset | 8 + 36 chains, 0 failed; 5,519 of the partition's 5,533 registers on chains (14 spares tied off them); 0 flops X after reset | `make scan-check reset-check` | `0b6f33e` |
| hand-off constraints | within 5 ps of sign-off | partition and top PASS, 0 faults (limit 5 ps), on the 2.1 views | `make handoff` | `0b6f33e` |
| antennas | router's check, strict deck | router's check passes at both levels; strict deck 0 entries at both levels | partition-2.1, top-2.1; `make antenna-strict` | `0b6f33e` |
| formal proofs | every proof passes, every control fails | `make formal` (walk_write, request_sync, snapshot_column), `make power-formal` (16 bank-gate proofs) and `make power-formal-mutants` (5 mutants, each failing its proof) on the 2.1 RTL | `make formal power-formal power-formal-mutants` | `c2cf53d` |
| pins and outline | those of 1.3 | LEF pins and outline equal to 1.3 at both levels (1,588 and 5,337 pins) | `make v2-checks` | `0b6f33e` |
| DRC, LVS | clean, no waiver | clean at both levels (density rules not run) | partition-2.1, top-2.1 | `0b6f33e` |
| sign-off | SIGNOFF PASS | partition-2.1 PASS (30 checks); top-2.1 PASS (31 checks) | partition-2.1, top-2.1 | `a343773` |

## Closed and open

What stays open:

- Request to FIFO write takes up to 7.155 clk_tdc cycles from the toggle at
  the pin, over the limit of 7, because a toggle that misses an edge at
  the first synchronizer stage by less than its path from the pin (up to
  1.05 ns) waits a whole period more. Meeting it takes one stage less.
- The top's four counter group gates lie 0.24 to 0.95 ns before their
  planned latency at the slow corner and up to 0.41 ns at the fast one.
  Their registers meet the plan; the trees below the gates are deeper than
  the budget, most of all for group 0, whose registers spread over 2.5 mm
  of the spine.
- Hold slack is below 1.3's at both levels (+0.033 and +0.036 ns against
  +0.094 and +0.056 ns). Setup is above 1.3's at both levels.
- The equivalence checker leaves the 2.1 partition undecided against the
  1.3 RTL, from which it also differs by design in the copy's timing. Its
  bank gates rest on the proofs of `make power-formal`, and each 2.1
  netlist is EQUIVALENT to the 2.1 RTL.
- Nine mutants survive the 2.1 draws of the locked bench. Five of them
  (partition 9, 14 and 26, top control 90 and 93) fail proofs of
  `make power-formal-mutants`, which sign-off's score does not count. The
  other four (partition 17, top 1 and 26, top control 110) are listed with
  their reasons in the mutant record.
- `rd_word` and the top's lane buffer heads are gated, against the first
  fix of design review PW-07; sign-off's clock and port checks pass.
- The block is 8.65 mm2 with more cells than the estimates of about
  5.8 mm2 and 122,000 cells, because the kit's SRAMs and the scan cells are
  larger than the estimate took them (design review DR-14).
- The block carries no metal fill, and DRC ran without its density rules.
- The bench's runs take about 90 s together, above the 40 s that sign-off
  suggests.

## Building and testing

The flow needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools listed in
[Tools of the flow](tools/README.rst), OpenROAD and KLayout for the
pictures and the GDS, Verilator, Yosys, SymbiYosys, Python 3 and the IHP
SG13G2 PDK in `$PDK_ROOT`.

    make signoff                       # every version at both levels, then 2.1's views, hand-off, targets, scan, reset, formal and antenna checks
    make release                       # the same, judged by the release bars
    make v2-views v2-equivalence       # version 2.1 at both levels from synthesis, and its equivalence with its RTL
    make v2-clock-plan                 # the clock plan from the budget and the top's placement, against the committed one
    make race-test                     # a ring reset at the capture edge: no write on 2.1, a write on 2.0
    make power-formal power-equivalence  # the bank gates' proofs, and 2.1 against the 1.3 RTL
    make power-formal-mutants          # the proofs that answer five mutant survivors, each failing on its mutant
    make v2-checks v2-power            # 2.1's floorplan, spare and pin checks, and power estimates of its partition
    make views LEVEL=eoc_partition     # the 2.1 views: GDS, LEF, Liberty, netlist, SPEF, spare lists
    make views LEVEL=eoc_top
    make targets                       # flat timing, clock, Gray, IR, floorplan, spare and latency targets on 2.1
    python3 scripts/power_breakdown.py --run build/signoff-runs/partition-2.1 \
      --netlist build/v2.1/eoc_partition/6_final.v --level eoc_partition   # power by group and unit
    make ci                            # the landing checks

The flow keeps six threads for synthesis and place and route whatever
`THREADS` says, since its results repeat exactly only at one count.

The test command is `make ci`. It runs `signoff lock` and the sign-off
command's design, bench, coverage and mutant checks on 2.1 at both levels,
the reset race test, takes both 2.1 levels through routing with the clock
plan's check, the stage, electrical, early sign-off, floorplan, spare and
equivalence checks, runs the 2.1 unit and model tests, the bank-gate proofs
and their mutant runs, and the bad-input cases of the own checks. Versions
1.0 to 1.3 are rebuilt and checked by `make signoff`, and 2.0 at its tag.
It ends with a `N passed, N failed` line.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration, design review, release notes, clock tree |
| `rtl/`, `eco/` | RTL of 1.0, and the changes of later versions as patches |
| `tb/`, `model/`, `tests/`, `formal/` | testbench, reference model, unit and directed tests, proofs |
| `constraints/`, `flow/` | SDC by level and mode, layout scripts per level |
| `scripts/`, `tools/` | stage runner, own checks and targets, CI; tool-specific scripts |
| `signoff/`, `runs/` | sign-off configurations and limits, run records |
