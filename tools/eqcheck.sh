#!/bin/bash
# Equivalence of a level's last netlist with its RTL: tools/eqcheck.sh LEVEL NETLIST
# EQUIV_BUILD names the level's build folder if it is not build/LEVEL
# The scan chains are held still (scan_en = 0) and scan_out is taken off both
# sides, since the RTL ties it low and the layout stitches it.
set -euo pipefail

level=$1
netlist=$2
# eqcheck refuses paths through links and inputs in its working folder
build=${EQUIV_BUILD:-build/$level}
work=$(realpath -m "$build/eq")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $SLOW_LIB_FILES; do
  [ "$(basename "$lib")" = "$level"_slow.lib ] || libs+=(--lib "$lib")
done
boxes=()
for box in ${SYNTH_BLACKBOXES:-}; do
  boxes+=(--blackbox "$box")
done

gatesyn ref --top "$level" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/findings.txt" $SYNTH_RTL
python3 tools/remove_port.py scan_out < "$netlist" > "$work/in/net.v"
cp -r "$(realpath -m "$build/stages")" "$work/in/stages"

# An x of the RTL (a read past an end, say) lets any value pass where the reference names one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
  golden_x=dont_care
fi

liberty=$(printf "'%s', " $SLOW_LIB_FILES | sed 's/, $//')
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
constants: {scan_en: 0}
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
