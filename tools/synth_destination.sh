#!/bin/bash
# Synthesis of the 33-bit clk_ser handshake destination alone: tools/synth_destination.sh RTL_DIR NETLIST
# Used by the reset race test (tests/race). Registers keep their polarity, so
# that the test can find the payload register by its output nets.
set -euo pipefail

rtl=$1
netlist=$2
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell

sources=()
for name in eoc_handshake_destination eoc_sync eoc_sync3; do
  [ -f "$rtl/$name.sv" ] || { echo "synth_destination: $rtl/$name.sv missing" >&2; exit 1; }
  sources+=("$rtl/$name.sv")
done

mkdir -p "$(dirname "$netlist")"
rm -f "$netlist"
gatesyn --top eoc_handshake_destination -G WIDTH=33 -G COPY_FLAG=1 \
  --lib "$cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --lef "$cells/lef/sg13g2_tech.lef" --lef "$cells/lef/sg13g2_stdcell.lef" \
  --period 10000 --reset rst_n --same-polarity \
  --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dfrbp_*' --dont-use 'sg13g2_dl*' \
  -o "$netlist" "${sources[@]}"
[ -s "$netlist" ] || { echo "synth_destination: no netlist written" >&2; exit 1; }
