# Elazig-EOC

Elazig-EOC is the end-of-column time digitizer of a hybrid pixel readout chip
in IHP SG13G2. Under the pixel matrix it turns every hit of the DLL
periphery into a 17-bit time and an 8-bit time over threshold, buffers the
hits of each column pair in a two-clock SRAM FIFO, subtracts a walk
correction per partition and streams 40-bit words out of two lanes. It is
four identical hardened partitions (`eoc_partition`, ten columns and six
SRAMs each) in a row on the north and a top spine (`eoc_top`) on the south,
8.65 mm2 in all.

<img src="doc/images/eoc_partition_2.0_routed.png" width="360" alt="The routed 2.0 partition with its 14 spare clusters highlighted">

The delivered version is 2.0: exactly the function of 1.3, laid out again
from synthesis for power on the same die, outline, pins and pin order.
Clock gates on the register banks that seldom load (35 gates in a
partition where 1.3 had 8, specification section Power), a clock tree with
small leaf buffers and a power-recovery stage take the workload's power
from 15.46 to 10.20 mW per partition and from 75.04 to about 50.5 mW for
the block. Versions 1.0, 1.1 (configuration read-back), 1.2 (spare cells)
and 1.3 (configuration lost, a metal-only fix) are released and rebuilt by
`make signoff`; their history is in the
[Elazig-EOC release notes](doc/release.rst).

## Targets (version 2.0)

The figures come from the release run r2.0 (`make release` on a clean
clone of `d44996e`, tag `v2.0`, record in `runs/release-2.0.rst`): its
sign-off runs partition-2.0 and top-2.0 and the own target scripts on their
outputs. The partition's layout is that of run v03 and the top's that of
run v04.

| requirement | target | measured (2.0) | run | commit |
|---|---|---|---|---|
| workload power, partition | at most 13.9 mW (aim 13.1) | 10.20 mW; 1.3: 15.46 mW (clock 4.36 to 2.49, sequential 9.59 to 5.92, combinational 1.50 to 1.78) | partition-2.0 (`power`, `goals`) | `d44996e` |
| workload power, block | at most 67.5 mW (aim 63.8) | 50.46 mW; 1.3: 75.04 mW | top-2.0 (`power`, `goals`) | `d44996e` |
| function unchanged | the 1.3 function at every port | locked bench 18 of 18 and gate simulation 24 of 24 at both levels; every bank gate proved to hold its bank (16 proofs pass, 16 controls fail); top EQUIVALENT to the 1.3 top, partition undecided by the checker (pending) | partition-2.0, top-2.0; `make power-formal`, `make power-equivalence` | `d44996e` |
| cells, block | about 122,000 as placed | 159,408 placed (4 x 34,477 + 21,500), with tree, repair, port buffers, antenna diodes and spares with their ties | partition-2.0, top-2.0 | `d44996e` |
| SRAMs | 24 | 24 (6 per partition) | partition-2.0 | `d44996e` |
| area, block | about 5.8 mm2 | 8.65 mm2 (6576.96 x 1315.44 um), as 1.3; see DR-14 | top-2.0 | `d44996e` |
| die, outline, pins | those of 1.3 | LEF pins and outline equal to 1.3 at both levels (`make v2-checks`); `frozen` keeps pins, pin order and outline | partition-2.0, top-2.0 | `d44996e` |
| utilization, partition | 58 % +- 1.5 points | 59.06 % routed | partition-2.0 | `d44996e` |
| spare reach | every cell within 500 um of a spare of each of 13 cells | 14 clusters in the partition (p14 in the read band), 17 at the top, none in use; worst 434.2 um in the partition and 479.6 um at the top | r2.0 (`make spare-targets`) | `d44996e` |
| setup and hold, every mode and corner | not below 1.3 (partition +0.0106 / +0.0944, top +0.0062 / +0.0561 ns) | partition +0.011745 / +0.098402 ns, top +0.007134 / +0.064589 ns | partition-2.0, top-2.0 | `d44996e` |
| flat timing, both modes, slow and fast | no negative slack | 38 of 38 items pass; worst setup +0.057 ns (`gray_b[17]`, func, slow), worst hold +0.018 ns (`u_ring.u_node.out_valid`, shift, fast) | r2.0 (`make flat-timing`) | `d44996e` |
| insertion delay, skew | at most 5.1 ns; 0.8 / 0.5 ns | 3.864 ns slow, 1.652 ns fast; skew 0.509 / 0.258 ns slow, 0.273 / 0.122 ns fast | r2.0 (`make clock-targets`) | `d44996e` |
| region latency against plan | within 0.3 ns of the 2.0 plan (as built, every gate level) | 108 of 108 items | r2.0 (`make clock-targets`) | `d44996e` |
| clk_tdc registers behind regional gates | at least 80 % | 86.3 % of 20,011 behind the 28 regional gates | r2.0 (`make clock-targets`) | `d44996e` |
| Gray count bits | within 0.5 ns | spread at most 0.094 ns (slow); 0.795 ns early to 1.090 ns late from the register's edge to the pin (window 0.1 to 1.4) | r2.0 (`make gray-targets`) | `d44996e` |
| static IR drop | 3 % per rail over both levels | VDD 0.188 % + 0.193 % = 0.381 %, VSS 0.112 % + 0.864 % = 0.976 % | r2.0 (`make ir-sum`) | `d44996e` |
| request to FIFO write | at most 7 clk_tdc cycles | 7 edges, 6.99 cycles worst over 640 requests | r2.0 (`make latency-targets`) | `d44996e` |
| pass-through | at most 6 cycles | 5 cycles over 64 words | r2.0 (`make latency-targets`) | `d44996e` |
| hot-spot readout | 2000 lane words per 1000 clk_ser cycles | 2000 | partition-2.0, top-2.0 (bench `workload`) | `d44996e` |
| coverage, lines / branches | at least 90 % | partition 98.8 % / 97.5 %, top 98.9 % / 97.0 % | partition-2.0, top-2.0 | `d44996e` |
| mutants, all / control | sign-off bars (85 % / 70 %) | partition 86.7 % / 100 %, top 93.3 % / 90.0 %; four of the eight survivors fail a proof (`make power-formal-mutants`), the rest are listed in the mutant record | partition-2.0, top-2.0 | `d44996e` |
| scan shift, reset from X | every chain shifts, no flop X after reset | 8 + 36 chains, 0 failed; 5,519 of the partition's 5,533 registers on chains (14 spares tied off them); 0 flops X after reset | r2.0 (`make scan-check reset-check`) | `d44996e` |
| hand-off constraints | within 5 ps of sign-off | partition and top PASS, 0 faults (limit 5 ps), on the 2.0 views | r2.0 (`make handoff`) | `d44996e` |
| antennas | router's check, strict deck | router's check passes at both levels; strict deck 0 entries at both levels | partition-2.0, top-2.0; r2.0 (`make antenna-strict`) | `d44996e` |
| formal proofs | every proof passes, every control fails | `make formal` (walk_write, request_sync, snapshot_column), `make power-formal` (16 bank-gate proofs) and `make power-formal-mutants` (4 mutants, each failing its proof) on the 2.0 RTL | r2.0 | `d44996e` |
| DRC, LVS | clean, no waiver | clean at both levels (density rules not run) | partition-2.0, top-2.0 | `d44996e` |
| sign-off | SIGNOFF PASS | partition-2.0 PASS (31 checks), top-2.0 PASS (32 checks), release bars; 1.0 to 1.3 PASS in the same run | partition-2.0, top-2.0 | `d44996e` |

## Closed and open

What stays open:

- The equivalence checker leaves the 2.0 partition undecided against the
  1.3 RTL. Its bank gates rest on the proofs of `make power-formal` and on
  the locked bench.
- Eight mutants survive the 2.0 draws of the locked bench. Four of them
  (partition 9, 14 and 26, top control 93) are answered by proofs that fail
  on the mutant (`make power-formal-mutants`), which sign-off's score does
  not count. The other four are listed with their reasons (mutant record,
  Version 2.0).
- The top's worst setup slack, +0.007134 ns on count B (`gray_b[17]`), is
  close to 1.3's +0.006217 ns, since count B's budget counts from the
  falling edge of whichever top register sign-off picks near the mean
  arrival (run v04).
- `rd_word` and the top's lane buffer heads are gated, against the first
  fix of design review PW-07; sign-off's clock and port checks pass.
- The block is 8.65 mm2 with more cells than the estimates of about
  5.8 mm2 and 122,000 cells, because the kit's SRAMs and the scan cells are
  larger than the estimate took them (design review DR-14).
- The block carries no metal fill, and DRC ran without its density rules.
- The bench's runs take about 75 s together, above the 40 s that sign-off
  suggests.

## Building and testing

The flow needs the `signoff` command (the project's sign-off), the
synthesis, place-and-route, simulation and equivalence tools listed in
[Tools of the flow](tools/README.rst), OpenROAD and KLayout for the
pictures and the GDS, Verilator, Yosys, SymbiYosys, Python 3 and the IHP
SG13G2 PDK in `$PDK_ROOT`.

    make signoff                       # every version at both levels, then 2.0's views, hand-off, targets, scan, reset, formal and antenna checks
    make release                       # the same, judged by the release bars
    make v2-views v2-equivalence       # version 2.0 at both levels from synthesis, and its equivalence with its RTL
    make power-formal power-equivalence  # the bank gates' proofs, and 2.0 against the 1.3 RTL
    make power-formal-mutants          # the proofs that answer four 2.0 mutant survivors, each failing on its mutant
    make v2-checks v2-power            # 2.0's floorplan, spare and pin checks, and power estimates of its partition
    make views LEVEL=eoc_partition     # the 2.0 views: GDS, LEF, Liberty, netlist, SPEF, spare lists
    make views LEVEL=eoc_top
    make targets                       # flat timing, clock, Gray, IR, floorplan, spare and latency targets on 2.0
    python3 scripts/power_breakdown.py --run build/signoff-runs/partition-2.0 \
      --netlist build/v2.0/eoc_partition/6_final.v --level eoc_partition   # power by group and unit
    make ci                            # the landing checks

The flow keeps six threads for synthesis and place and route whatever
`THREADS` says, since its results repeat exactly only at one count.

The test command is `make ci`. It runs `signoff lock` and the sign-off
command's design, bench, coverage and mutant checks on 2.0 at both levels,
takes both 2.0 levels through routing with the stage, electrical, early
sign-off, floorplan, spare and equivalence checks, runs the 2.0 unit and
model tests, the bank-gate proofs and their mutant runs, and the bad-input cases of the own
checks. Versions 1.0 to 1.3 are rebuilt and checked by `make signoff`. It
ends with a `N passed, N failed` line.

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration, design review, release notes, clock tree |
| `rtl/`, `eco/` | RTL of 1.0, and the changes of later versions as patches |
| `tb/`, `model/`, `tests/`, `formal/` | testbench, reference model, unit and directed tests, proofs |
| `constraints/`, `flow/` | SDC by level and mode, layout scripts per level |
| `scripts/`, `tools/` | stage runner, own checks and targets, CI; tool-specific scripts |
| `signoff/`, `runs/` | sign-off configurations and limits, run records |
