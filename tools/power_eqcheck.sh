#!/bin/bash
# Equivalence of the 2.0 netlist of a level with the 1.3 RTL:
#   tools/power_eqcheck.sh LEVEL GOLDEN_RTL_FOLDER CANDIDATE_BUILD FOLDER
# The clock gates that 1.3 lacks are turned into enables of their flip-flops (gates_as_enables.py),
# so a pass means that every register of the 2.0 netlist loads what its 1.3 register loads. The
# scan chains are held still (scan_en = 0) and scan_out is taken off both sides, as in eqcheck.sh,
# and test_mode is held at 0.
set -euo pipefail

level=$1
golden_rtl=$2
candidate=$3
# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$4")
rm -rf "$work"
mkdir -p "$work/in"

# The kit's cells and SRAMs; the top takes the partition as a box of the reference
libs=()
kit=()
for lib in $SLOW_LIB_FILES; do
  [ "$(basename "$lib")" = eoc_partition_slow.lib ] && continue
  libs+=(--lib "$lib")
  kit+=("$lib")
done
boxes=()
if [ "$level" = eoc_top ]; then
  boxes+=(--blackbox eoc_partition)
fi

gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/findings.txt" $(ls "$golden_rtl"/*.sv)
# The checker's own clock_gates: as_enables leaves each new gate's latch unpaired, and that left
# even the top undecided, so the netlist is rewritten instead. The gates of 1.3 stay. The
# partition's new clk_tdc gates hang on the first balance gate, and the flip-flops behind them
# take the second one's clock, which their 1.3 twins have; both balance gates never close.
kept=('u_balance_gate.u_cell' 'u_balance_pair_gate.u_cell' 'u_clock_gate.u_cell'
  'g_pair[[]*].u_pair.u_clock_gate.u_cell' 'u_counters.g_group[[]*].u_group.u_gate.u_cell')
aliases=()
if [ "$level" = eoc_partition ]; then
  aliases+=(--alias u_balance_gate.u_cell=u_balance_pair_gate.u_cell)
fi
python3 tools/remove_port.py scan_out < "$candidate/1_synth.v" \
  | python3 tools/gates_as_enables.py --keep "${kept[@]}" "${aliases[@]}" > "$work/in/net.v"
cp -r "$(realpath -m "$candidate/stages")" "$work/in/stages"

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
  golden_x=dont_care
fi

liberty=$(printf "'%s', " "${kit[@]}" | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_tdc, clk_ser, clk_ring, clk_scan]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_tdc_n: 0, rst_ser_n: 0, rst_ring_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/stages']
budget_wall_s: ${EQUIV_WALL:-1800}
threads: ${THREADS:-6}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
