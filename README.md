# Elazig-EOC

Elazig-EOC is the end-of-column time digitizer of a hybrid pixel readout chip
in IHP SG13G2. Under the pixel matrix it turns every hit of the DLL
periphery into a 17-bit time and an 8-bit time over threshold, buffers the
hits of each column pair in a two-clock SRAM FIFO, subtracts a walk
correction per partition and streams 40-bit words out of two lanes. It is
four identical hardened partitions (`eoc_partition`, ten columns and six
SRAMs each) in a row on the north and a top spine (`eoc_top`) on the south.

![Placed partition](doc/images/eoc_partition_placed.png)

The design is **not signed off**. Both levels are synthesized and placed at
full size, and the partition has a first clock tree and global route
(overflow in the central channel, Gray outputs short of hold by 0.14 ns).
The top's trunk, detailed routing, GDS and the full sign-off run are the
next work.

## Targets

Figures come from the runs in `runs/runs.csv` (run p08 for the partition,
t06 for the top, commit c45c2dd, at six threads) and from the sign-off command's checks at
the commit named.

| requirement | target | measured | from |
|---|---|---|---|
| cells, block as placed | about 122,000 | 121,843 (4 x 27,518 + 11,771) | p08, t06 |
| cells, partition / top | about 26,000 / 18,000 | 27,518 / 11,771 | p08, t06 |
| SRAMs | 24 | 24 (6 per partition) | p08 |
| COLUMNS | 4 to 12, planned 10 | 10 | `runs/sizing.rst` |
| area, partition | about 1.3 mm2 | 1.813 mm2 (1562.4 x 1160.46 um) | p08 |
| area, block | about 5.8 mm2 | 8.005 mm2 (6321.6 x 1266.3 um); larger SRAMs and scan cells, see the design review (DR-14) | t06 |
| outline | 5:1 strip | 4.99:1 | t06 |
| channels | at most 25 um | 24 um | t06 |
| utilization, partition | 58% | 58.2% | p08 |
| placed WNS clk_tdc (6.45 ns) | at least -0.32 ns | +0.428 partition, +0.205 top | p08, t06 |
| placed WNS clk_ser (10 ns) | at least -0.50 ns | +0.847 partition, +1.912 top | p08, t06 |
| placed WNS, all groups | | +0.231 partition, +0.078 top; TNS 0 on every clock at both levels; hold not yet repaired (-0.339, -0.212) | p08, t06 |
| request to FIFO write | at most 7 clk_tdc cycles | 7 edges, 6.99 cycles worst over 640 requests | `tests/latency`, cb8869a |
| column rate | one hit per 4 clk_tdc cycles | 4.00 cycles per hit | bench `rate` |
| hot-spot readout | 2000 lane words per 1000 clk_ser cycles | 2000 | bench `workload` |
| pass-through | at most 6 cycles | 5 | bench |
| bench, mutants | sign-off bars | bench 10 of 10 runs at both levels; mutants top 30/30 and 18/20, partition 28/30 and 19/20 | `make ci`, c45c2dd |
| constraints | sign-off's sdc, constrained, exceptions | pass at both levels (early run on the placed DEF) | `make ci`, c45c2dd |
| equivalence | placed netlist equal to RTL | proved at both levels | `make equivalence`, c45c2dd |
| scan shift | every chain shifts its length with the resets inactive (DR-04) | 8 of 8 partition chains, 36 of 36 top chains | `make scan-check`, c45c2dd |
| control outputs after reset | none unknown in four-state simulation | none at either level | `make reset-check`, c45c2dd |
| insertion delay, skew, region latency | 5.1 ns; 0.8 / 0.5 ns; 0.3 ns | partition alone at global route: clk_tdc sinks 1.89 to 2.22 ns (slow), 0.33 ns spread; top tree and region latencies not built; not yet on a routed design | p07-global-route |
| regional gating | at least 80% of clk_tdc flops | 85% of the partition's clk_tdc flops (3,675 of 4,335); no script over the block yet | p07-clock-tree |
| static IR drop | 3% per rail (1.5% a level) | not run | |
| coverage, gate simulation, timing and layout sign-off | SIGNOFF PASS | not run | |

## Using it

The flow needs the installed tools: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD for the pictures,
Verilator, Yosys, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

    make place LEVEL=eoc_partition     # synthesis, floorplan, scan, grid, placement
    make place LEVEL=eoc_top           # builds the partition's views first
    make equivalence LEVEL=eoc_top
    python3 tests/unit/run_units.py    # unit testbenches
    make ci                            # the landing checks

The test command is `make ci` (22 minutes on four cores at c45c2dd, 12 of 12
steps passed). It runs `signoff lock`, the sign-off
command's design, bench and mutant checks at both levels, the flow to
placement at both levels, the early sign-off run on each placed DEF, the
equivalence check and `scripts/check_floorplan.py`, and ends with a
`N passed, N failed` line.

Open items stand in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | directed cases, unit testbenches, the latency test, the floorplan check's bad layouts |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement and view scripts per level |
| `scripts/` | stage runner, checks, CI |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool-specific make include, synthesis script and hooks |
