# Elazig-EOC

Elazig-EOC is the end-of-column time digitizer of a hybrid pixel readout chip
in IHP SG13G2. Under the pixel matrix it turns every hit of the DLL
periphery into a 17-bit time and an 8-bit time over threshold, buffers the
hits of each column pair in a two-clock SRAM FIFO, subtracts a walk
correction per partition and streams 40-bit words out of two lanes. It is
four identical hardened partitions (`eoc_partition`, ten columns and six
SRAMs each) in a row on the north and a top spine (`eoc_top`) on the south.

![The block's GDS](doc/images/eoc_top_gds.png)

Both levels are routed to GDS at full size on the 58 % outline and pass
their whole sign-off runs (**SIGNOFF PASS**: partition in run p12, top in
run t11). Flat timing across both levels, requirement 4 at the slow and the
fast corner, and every own target script pass on those layouts, and the
hot-spot run sustains two words per `clk_ser` cycle.

## Release

Version 1.0 is commit `a3067ec` (tag `v1.0`). It is signed off by the
release run r1.0, `make release` from a clean clone of that commit (29
minutes 40 seconds): **SIGNOFF PASS** for `eoc_partition` and `eoc_top`,
both judged by the release bars, with the hand-off checks, every own
target script and the scan and reset checks passing, and layouts equal to
those of p12 and t11 (`runs/release-1.0.rst`). The release notes, with
the known limitations and every skipped check, are in `doc/release.rst`.

Version 1.1 adds the configuration read-back (snapshot command `0x03` and
READBACK at `0x2004`). It is made as a functional ECO on the routed
partition of release 1.0, from the patch in `eco/`, by `make eco-views`
(`doc/eco.rst`). The ECO layout passes sign-off's placement, routing,
structure, frozen and equivalence checks against 1.0 and the patched
synthesis, but its new wires cost released `clk_tdc` paths their setup
slack: the slack check fails by 0.136 ns at 6 endpoints (run e01,
`runs/e01-readback-eco.rst`).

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

The figures come from the sign-off runs p12 (partition) and t11 (top),
recorded in `runs/signoff.csv` and described in
`runs/p12-t10-stale-hit-layouts.rst` and `runs/t11-trunk-latency.rst`, and
from the own target scripts on their outputs. The partition's layout is
that of commit `32f79d9` and the top's that of `da24f04`; the release run
r1.0 rebuilt both unchanged at `a3067ec` and reproduced every figure.

| requirement | target | measured | from |
|---|---|---|---|
| cells, block | about 122,000 as placed | 151,473 placed (4 x 32,715 + 20,613), with tree, repair, port buffers and antenna diodes; 101,298 without buffers and ties | p12, t11 sign-off |
| SRAMs | 24 | 24 (6 per partition) | p12 |
| area, block | about 5.8 mm2 | 8.65 mm2 (6576.96 x 1315.44 um); larger SRAMs and scan cells, see DR-14 | t11 |
| die area goals | partition 1.86 to 1.96 mm2, top 8.2 to 8.8 mm2 | 1.930 mm2, 8.652 mm2 (`goals` passes at both levels) | p12, t11 sign-off |
| outline, channels | 5:1 strip, at most 25 um | 5.00:1, channels 24.0 um, partitions 22.7 um from the north edge | `make floorplan-targets` |
| utilization, partition | 58 % | 58.5 % routed | p12 sign-off |
| setup and hold, every mode and corner | sign-off slack | partition +0.010 / +0.094 ns; top +0.006 / +0.048 ns | p12, t11 sign-off |
| flat timing, both modes, slow and fast | no negative slack | 38 of 38 items pass, worst setup +0.030 ns (`bm_out[13]`, slow), worst hold +0.030 ns (a request synchronizer in shift, fast) | `make flat-timing` |
| insertion delay | at most 5.1 ns | 3.746 ns slow, 1.586 ns fast | `make clock-targets` |
| skew, block / partition | at most 0.8 / 0.5 ns | 0.360 / 0.337 ns slow, 0.183 / 0.155 ns fast | `make clock-targets` |
| region latency against plan | within 0.3 ns | worst 0.216 ns off at slow (`pair_stages`), 0.081 ns at fast (`pair_gates`), 108 of 108 items | `make clock-targets`, `doc/clock_tree.rst` |
| clk_tdc registers behind regional gates | at least 80 % | 85.5 % of 20,007 at both corners | `make clock-targets` |
| Gray count bits | within 0.5 ns | spread at most 0.225 ns (slow); 0.703 ns early to 1.058 ns late from the register's edge to the pin (window 0.1 to 1.4 ns) | `make gray-targets` |
| clock slew | the SDC's limit | no clock-path limit in the SDC; sign-off's clock pin slew 56 ps (partition) and 61 ps (top) against 150 ps, typical corner | p12, t11 sign-off |
| static IR drop | 3 % per rail over both levels | VDD 0.151 % + 0.276 % = 0.428 %, VSS 0.115 % + 0.869 % = 0.985 % | `make ir-sum` |
| request to FIFO write | at most 7 clk_tdc cycles | 7 edges, 6.99 cycles worst over 640 requests | `make latency-targets` |
| pass-through | at most 6 cycles | 5 cycles over 64 words | `make latency-targets` |
| hot-spot readout | 2000 lane words per 1000 clk_ser cycles | 2000 | bench `workload`, sign-off `goals` |
| coverage, lines / branches | at least 90 % | partition 99.7 % / 99.6 %, top 99.5 % / 99.4 % | p12, t11 sign-off |
| mutants, all / control | sign-off bars (85 % / 70 %) | partition 96.7 % / 100 %, top 100 % / 95 % | p12, t11 sign-off |
| equivalence | routed netlist equal to RTL | proved at both levels (sign-off `equiv`; the equivalence checker on the top, full proof) | p12, t11 sign-off, `make equivalence` |
| scan shift, reset from X | every chain shifts, no flop X after reset | 36 chains, 0 failed; 0 flops X after reset | `make scan-check reset-check` |
| port buffers | a buffer at each switching port | both levels pass, the top's 4,896 north ports with a buffer each in the band | p12, t11 sign-off |
| antennas, strict deck | ratio at most 220 | no entry at either level | `make antenna-strict`, `runs/antenna-strict.rst` |
| DRC, LVS | clean, no waiver | clean at both levels (density rules not run) | p12, t11 sign-off |
| sign-off | SIGNOFF PASS | partition PASS, top PASS | p12, t11 |

## Open items

Nothing is listed in `signoff/pending`. What the block does not cover:

- Mutant 8 of the partition and 105 of the top survive the sign-off draw.
  `make formal` proves that neither can change a port
  (`runs/mutant-survivors.rst`), and the mutants check itself passes.
- The DRC deck ran without its density rules, and the block carries no
  metal fill. Fill is left to the chip.
- The area is 8.65 mm2 against the requirement's estimate of about
  5.8 mm2, and the block places 151,473 cells against about 122,000. Both
  follow from the kit's SRAMs and scan cells (design review DR-14), and the
  locked die-area goals pass.
- The routed H of `clk_tdc` is unbalanced by about 0.03 ns at the slow
  corner, with the west partitions later, because detailed placement moves
  the second buffer of each arm (`runs/t11-trunk-latency.rst`).

## Using it

The flow needs the installed tools: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for the
pictures and the GDS, Verilator, Yosys, SymbiYosys, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`.

    make views LEVEL=eoc_partition     # synthesis to GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make views LEVEL=eoc_top           # the top on the partition's views
    make signoff                       # both levels, their sign-off runs, hand-off checks, target scripts, scan and reset checks
    make release                       # the same with both levels judged by the release bars
    make targets                       # flat timing, clock, Gray, IR, floorplan and latency targets
    make antenna-strict                # the stricter antenna deck on both GDS files (slow)
    make formal                        # proofs of the surviving mutants
    make equivalence LEVEL=eoc_top
    make eco-views eco-equivalence     # version 1.1 as an ECO on the released partition (doc/eco.rst)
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
the final DEFs, the equivalence check, and the bad-input cases of the
project's own checks, and ends with a `N passed, N failed` line.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, clock tree plan and as built |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | directed cases, unit testbenches, latency tests, bad inputs of the own checks |
| `formal/` | proofs that surviving mutants change no port |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, tree, routing, ECO and view scripts per level |
| `scripts/` | stage runner, own checks and target scripts, GDS merge, CI |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool-specific make include, synthesis script and hooks |
