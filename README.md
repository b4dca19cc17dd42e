# Elazig-EOC

Elazig-EOC is the end-of-column time digitizer of a hybrid pixel readout chip
in IHP SG13G2. Under the pixel matrix it turns every hit of the DLL
periphery into a 17-bit time and an 8-bit time over threshold, buffers the
hits of each column pair in a two-clock SRAM FIFO, subtracts a walk
correction per partition and streams 40-bit words out of two lanes. It is
four identical hardened partitions (`eoc_partition`, ten columns and six
SRAMs each) in a row on the north and a top spine (`eoc_top`) on the south.

![The block's GDS](doc/images/eoc_top_gds.png)

Both levels are routed to GDS at full size on the 58 % outline. On the
frozen RTL each passes its whole sign-off run (**SIGNOFF PASS**: partition
in run p12, +0.010 / +0.094 ns, top in run t10, +0.006 / +0.095 ns, recorded
in `runs/signoff.csv`, see `runs/p12-t10-stale-hit-layouts.rst`). These runs
were made in a working tree, not yet by one `make signoff` from a clean
clone, and version 1.0 is not released (see Open items).

## RTL freeze

The RTL is frozen at commit `2caf95d`. The last change to it is the
stale-hit rule of design-review case R3-1 (`fad70d4`, with its tests): a hit
whose age at the FIFO write is 1016 periods or more, or whose hit-buffer
entry has seen two marks, is dropped there and counted as a drop, so that no
word older than the 12-bit count can show is delivered. `2caf95d` changed
only a comment. The rule had its own review (R4-1 to R4-15 in the design
review); the collisions of R4-10 and R4-11 were found to be counted already
and are covered by a directed unit test. Line and branch coverage are
checked in CI.

The frozen partition holds 1,098,286 um2 of cells and SRAMs after routing
(run p11), which the floorplan script takes as 58 % of the routed core:
partitions of 1616.64 x 1179.36 um and a block of 6538.56 x 1307.88 um
(8.55 mm2, 5.0:1), with a band of port buffers along the top's north edge.
Utilization in this README and in the floorplan check counts routed cells.

## Targets

The table below still gives the figures of runs p11 and t09, on the RTL
before the stale-hit rule; flat timing and the clock targets have not yet
been run on the layouts of p12 and t10. Figures come from the sign-off runs
of p11 and t09 (`runs/signoff.csv` of their commit,
`runs/p11-t09-windows-closure.rst`) and from `make targets` on their
outputs. Flow figures are in `runs/runs.csv`.

| requirement | target | measured | from |
|---|---|---|---|
| cells, block | about 122,000 as placed | 144,886 placed (4 x 31,213 + 20,034), with tree, repair, port buffers and antenna diodes | p11, t09 sign-off |
| SRAMs | 24 | 24 (6 per partition) | p11 |
| area, block | about 5.8 mm2 | 8.55 mm2 (6538.56 x 1307.88 um); larger SRAMs and scan cells, see DR-14 | t09 |
| die area goals | partition 1.86 to 1.96 mm2, top 8.2 to 8.8 mm2 | 1.907 mm2, 8.552 mm2 (`goals` passes at both levels) | p11, t09 sign-off |
| outline, channels | 5:1 strip, at most 25 um | 5.00:1 (6538.6 x 1307.9 um), channels 24.0 um, partitions 22.7 um from the north edge | `make floorplan-targets` |
| utilization, partition | 58% | 58.3% routed | p11 sign-off |
| setup and hold, every mode and corner | sign-off slack | partition +0.014 / +0.104 ns; top +0.019 / +0.121 ns | p11, t09 sign-off |
| flat timing, both modes, slow and fast | no negative slack | 38 of 38 items pass, worst setup +0.014 ns (`bm_out[20]`, slow), worst hold +0.026 ns (request synchronizers in shift, fast) | `make flat-timing` |
| insertion delay | at most 5.1 ns | 4.033 ns slow, 1.671 ns fast | `make clock-targets` |
| skew, block / partition | at most 0.8 / 0.5 ns | 0.401 / 0.397 ns slow, 0.150 / 0.149 ns fast (each partition alike) | `make clock-targets` |
| region latency against plan | within 0.3 ns | fast: worst 0.151 ns off; slow: 10 of 28 partition regions 0.310 to 0.503 ns off, open (see below) | `make clock-targets`, `doc/clock_tree_asbuilt.rst` |
| clk_tdc registers behind regional gates | at least 80% | 85.2% of 19,687 at both corners | `make clock-targets` |
| Gray count bits | within 0.5 ns | spread at most 0.135 ns (slow); 0.815 ns early to 1.097 ns late from the register's edge to the pin (window 0.1 to 1.4 ns) | `make gray-targets` |
| clock slew | the SDC's limit | no clock-path limit in the SDC; sign-off's clock pin slew 56 ps / 58 ps against 150 ps | p11, t09 sign-off |
| static VDD 0.194% + 0.142% = 0.336%, VSS 0.234% + 0.788% = 1.022% drop | 3% per rail over both levels | VDD 0.194% + 0.142% = 0.336%, VSS 0.234% + 0.788% = 1.022% | `make ir-sum` |
| request to FIFO write | at most 7 clk_tdc cycles | 7 edges, 6.99 cycles worst over 640 requests | `make latency-targets` |
| pass-through | at most 6 cycles | 5 cycles over 64 words | `make latency-targets` |
| hot-spot readout | 2000 lane words per 1000 clk_ser cycles | 2000 | bench `workload` |
| coverage, lines / branches | at least 90% | partition 99.7% / 99.6%, top 99.5% / 99.4% | p11, t09 sign-off |
| mutants, all / control | sign-off bars (85% / 70%) | partition 96.7% / 95%, top 100% / 95% | p11, t09 sign-off |
| equivalence | routed netlist equal to RTL | proved at both levels | p11, t09 sign-off (`equiv`) |
| port buffers | a buffer at each switching port | both levels pass, the top's 4,896 north ports with a buffer each in the band | p11, t09 sign-off |
| antennas, strict deck | ratio at most 220 | not rerun on these layouts; 0 nets over 200 on the layouts of `d35e2ac` (`runs/antenna-strict.rst`) | `make antenna-strict` |
| DRC, LVS | clean, no waiver | clean at both levels (density rules not run) | p11, t09 sign-off |
| sign-off | SIGNOFF PASS | partition PASS, top PASS | p11, t09 |

## Open items

What stays open:

- Ten `clk_tdc` regions of the partitions run up to 0.503 ns later than the
  clock plan at the slow corner, against 0.3 ns (`make clock-targets`, listed
  in `signoff/pending`). The plan was set from the routed block on the
  earlier, narrower outline, and the 58 % outline's trunk has one more stage
  to each side and one more tap stage to each partition. The fast corner
  passes everywhere.

- Version 1.0 is not released: the release run (`make release` from a clean
  clone, with both levels judged by `--release`) has not been made, and the
  figures above come from runs in a working tree.
- Mutants 8 and 91 of the partition and 105 of the top survive the sign-off
  draw. `make formal` proves that 8, 91 and 105 change no port
  (`runs/mutant-survivors.rst`).
- The DRC deck ran without its density rules, and there is no metal fill.

## Using it

The flow needs the installed tools: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for the
pictures and the GDS, Verilator, Yosys, SymbiYosys, Python 3 and the IHP
SG13G2 kit in `$PDK_ROOT`.

    make views LEVEL=eoc_partition     # synthesis to GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make views LEVEL=eoc_top           # the top on the partition's views
    make signoff                       # both levels, their sign-off runs, hand-off checks and target scripts
    make release                       # the same with both levels judged by the release bars
    make targets                       # flat timing, clock, Gray, VDD 0.194% + 0.142% = 0.336%, VSS 0.234% + 0.788% = 1.022%, floorplan and latency targets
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
