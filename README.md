# Elazig-EOC

Elazig-EOC is the end-of-column time digitizer of a hybrid pixel readout chip
in IHP SG13G2. Under the pixel matrix it turns every hit of the DLL
periphery into a 17-bit time and an 8-bit time over threshold, buffers the
hits of each column pair in a two-clock SRAM FIFO, subtracts a walk
correction per partition and streams 40-bit words out of two lanes. It is
four identical hardened partitions (`eoc_partition`, ten columns and six
SRAMs each) in a row on the north and a top spine (`eoc_top`) on the south.

![The block's GDS](doc/images/eoc_top_gds.png)

Both levels are routed to GDS at full size. The partition passes its whole
sign-off run (**SIGNOFF PASS**, run p09). The top's whole run ends **SIGNOFF
OPEN** (30 checks pass, run t07): its one failing item, the port buffers at
the ports that join a partition pin, stands open as a `tool:` row with an own
check in its place (see Open items). The block is therefore **not signed off** as a
whole, and flat timing across the hierarchy still misses the Gray window
and shift-mode hold at the north ports.

## RTL freeze

The RTL is frozen at commit `07ef508` (the last change: the two balance gates
at the head of each partition's ungated `clk_tdc` branch, from the Gray
output hold miss of the first partition sign-off run). Line and branch
coverage are checked in CI from then on.

The frozen partition, routed, holds 1,091,551 um2 of cells and SRAMs
(run p09), 61.0 % of its present core (59.2 % at placement). At the
specification's 58 % it needs a core of 1.882 mm2. Keeping the 5:1 strip
(partition width = 1.25 x height + 119.0 um, from four partitions, three
24 um channels, the 3.78 um north row, a 25 um channel and the 80.84 um
spine) that gives partitions of 1607.52 x 1190.7 um (315 rows) and a block
of about 6502 x 1300 um (8.46 mm2, 5.0:1). The present outline, 1562.4 x
1160.46 um per partition and 6321.6 x 1270.08 um for the block, is the one
all runs below use.

## Targets

Figures come from the runs in `runs/runs.csv` and their records (p09 for the
partition at `b41447a`, t07 for the top at `433428a`), from the full sign-off
runs on those layouts, and from `make targets` on the sign-off outputs of both
runs.

| requirement | target | measured | from |
|---|---|---|---|
| cells, block | about 122,000 as placed | 129,039 placed (4 x 29,309 + 11,803); 138,319 routed with tree, repair, port buffers and antenna diodes | p09, t07 |
| SRAMs | 24 | 24 (6 per partition) | p09 |
| area, block | about 5.8 mm2 | 8.029 mm2 (6321.6 x 1270.08 um); larger SRAMs and scan cells, see DR-14 | t07 |
| outline, channels | 5:1 strip, at most 25 um | 4.98:1, 24 um | `make floorplan-targets`, t07 |
| utilization, partition | 58% | 61.0% routed, 59.2% placed (outline at 58% above) | p09 |
| setup and hold, every mode and corner | sign-off slack | partition +0.039 / +0.032 ns; top +0.136 / +0.006 ns | p09, t07 sign-off |
| flat timing, both modes, slow and fast | no negative slack | 34 of 38 items pass; Gray window -0.102 ns (slow) and -0.079 ns (fast), shift hold at north `col_ack` -0.257 ns | `make flat-timing`, t07 |
| insertion delay | at most 5.1 ns | 3.735 ns (slow, flat) | `make clock-targets` |
| skew, block / partition | at most 0.8 / 0.5 ns | 0.402 / 0.318 ns (slow, flat) | `make clock-targets` |
| region latency against plan | within 0.3 ns | worst 0.158 ns off (`doc/clock_tree.rst`, `flow/clock_plan.csv`) | `make clock-targets` |
| clk_tdc registers behind regional gates | at least 80% | 85.2% of 19,687 | `make clock-targets` |
| Gray count bits | within 0.5 ns | 0.169 ns spread; 0.247 to 0.881 ns from the register's edge to the pin | `make gray-targets` |
| clock slew | the SDC's limit | no clock-path limit in the SDC; sign-off's clock pin slew 55 ps / 57 ps against 150 ps | p09, t07 sign-off |
| static IR drop | 3% per rail over both levels | VDD 0.206% + 0.291% = 0.496%, VSS 0.152% + 0.150% = 0.301% | `make ir-sum` |
| request to FIFO write | at most 7 clk_tdc cycles | 7 edges, 6.99 cycles worst over 640 requests | `make latency-targets` |
| pass-through | at most 6 cycles | 5 cycles over 64 words | `make latency-targets` |
| hot-spot readout | 2000 lane words per 1000 clk_ser cycles | 2000 | bench `workload` |
| coverage, lines / branches | at least 90% | partition 99.3% / 98.8%, top 99.5% / 99.4% | p09, t07 sign-off |
| mutants, all / control | sign-off bars (85% / 70%) | partition 96.7% / 95% (93.3% / 90% in p09, before the bench's `scan` run and reset sweep), top 100% / 90% | mutants-only run at `dc6b4b1`, t07 sign-off |
| equivalence | routed netlist equal to RTL | proved at both levels | `make equivalence` |
| scan shift (DR-04) | every chain shifts with the resets inactive | 8 of 8 partition chains, 36 of 36 top chains, routed netlists | `make scan-check` |
| control outputs after reset | none unknown in four-state simulation | none at either level, routed netlists | `make reset-check` |
| DRC, LVS | clean, no waiver | clean at both levels (density rules not run) | p09, t07 sign-off |
| port buffers | a buffer at each switching port | partition: pass; top: 5,057 ports on partition pins open (`tool:`), own check passes | t07, `scripts/check_port_buffers.py` |
| sign-off | SIGNOFF PASS | partition PASS; top OPEN (30 pass, `electrical:port_buffers` open as a `tool:` row) | p09, t07 |

## Open items

Open items stand in `signoff/pending`:

- `eoc_top:electrical:port_buffers` is a `tool:` row. Sign-off reads each
  partition as a cell and counts its pin as logic, so it names the 5,057 top
  ports that reach a partition pin alone. Each of those pins sits behind one
  buffer inside the partition. `scripts/check_port_buffers.py` checks this on
  both final DEFs in place of the item, and CI runs it.
- Flat timing misses the Gray window at both corners and shift-mode hold at
  the north `col_ack` ports (four rows `targets/flat/...`). Each level's own
  sign-off passes, because only the flat session applies the 5% derates over
  the whole clock path. The top's hold margins on the ports that join the
  partitions straight are +0.006 ns (shift) and +0.020 ns (Gray) at sign-off.
- The flow's own timer reads hold at -0.019 ns (partition) and -0.125 ns (top)
  on paths that sign-off passes (rows `flow/...`).
- R3-1 of the design review (a hit that waits in its column's hit buffer for
  over about 1000 periods) has no fix.
- One mutant in each draw survives at the partition and two control mutants
  at the top. No legal stimulus was found under which they change the ports:
  the partition's request synchronizer stage is always 0 by the end of a
  minimum reset, and the read side's walk write cannot meet a clearing; at
  the top, the mask write's done compare only moves an internal acknowledge
  within the same ring period, and the counter index's accept repeats a
  value already held. This is reasoning, not a proof.
- The DRC deck ran without its density rules, and there is no metal fill.

## Using it

The flow needs the installed tools: the `signoff` command (the project's
sign-off), the synthesis, place-and-route, simulation and equivalence tools
listed in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for the
pictures and the GDS, Verilator, Yosys, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

    make views LEVEL=eoc_partition     # synthesis to GDS, LEF, Liberty per corner, netlist, SPEF, SDC
    make views LEVEL=eoc_top           # the top on the partition's views
    make signoff                       # both levels, their sign-off runs and the own target scripts
    make targets                       # flat timing, clock, Gray, IR, floorplan and latency targets
    make equivalence LEVEL=eoc_top
    make scan-check reset-check
    python3 tests/unit/run_units.py    # unit testbenches
    make ci                            # the landing checks

The test command is `make ci`. It runs `signoff lock`, the sign-off
command's design, bench, coverage and mutant checks at both levels, the
flow through detailed routing and GDS at both levels, the stage check of
each level's routed figures against `signoff/pending`, the early sign-off run
on each placed DEF, the floorplan and port buffer checks on the final DEFs,
the equivalence check, and the bad-input cases of the project's own checks,
and ends with a `N passed, N failed` line.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, clock tree plan |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | directed cases, unit testbenches, latency tests, bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, tree, routing, ECO and view scripts per level |
| `scripts/` | stage runner, own checks and target scripts, GDS merge, CI |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool-specific make include, synthesis script and hooks |
