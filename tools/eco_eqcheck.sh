#!/bin/bash
# Equivalence of an ECO's netlist with the patched synthesis: tools/eco_eqcheck.sh GOLDEN CANDIDATE FOLDER
# Both sides are gate-level netlists of the kit, compared register by register. The scan chains are
# held still (scan_en = 0) and scan_out is taken off both sides, since synthesis ties it low.
set -euo pipefail

golden=$1
candidate=$2
# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

python3 tools/remove_port.py scan_out < "$golden" > "$work/in/golden.v"
python3 tools/remove_port.py scan_out < "$candidate" > "$work/in/candidate.v"

liberty=$(printf "'%s', " $SLOW_LIB_FILES | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '${EQUIV_TOP:-eoc_partition}'
verilog_design2_top: '${EQUIV_TOP:-eoc_partition}'
liberty_files: [$liberty]
mode: replace
clock: [clk_tdc, clk_ser, clk_ring, clk_scan]
control_rule: off
constants: {scan_en: 0}
reset: {rst_tdc_n: 0, rst_ser_n: 0, rst_ring_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
budget_wall_s: ${EQUIV_WALL:-1800}
threads: ${THREADS:-6}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
