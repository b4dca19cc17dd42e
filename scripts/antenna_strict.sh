#!/bin/sh
# The kit's antenna deck on one GDS, with a diode only counted where it sits on the metal
# reached so far: antenna_strict.sh GDS TOP OUT_DIR [THREADS]
set -eu
gds=$1 top=$2 out=$3 threads=${4:-4}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -f "$gds" ] || { echo "antenna: no GDS at $gds" >&2; exit 1; }
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
[ -f "$decks/antenna.drc" ] || { echo "antenna: no antenna.drc under $decks" >&2; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Stricter copy of the deck, made fresh for each run. The kit deck treats a net as protected
# once a diode joins it at any layer, so a gate whose diode only a higher metal reaches passes.
# Here every ratio is zeroed only where the diode is already on the net at that layer, and the
# limit without diode applies throughout. The copy lives outside the kit, so its script_dir is
# pointed back at the kit for the rule values.
deck=$out/$top.strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"

# A kit update that moves these lines would leave the copy as lax as the original
for edit in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'" "put('has_diode', 0)"; do
  grep -qF "$edit" "$deck" || { echo "antenna: deck edit did not apply: $edit" >&2; exit 1; }
done

report=$out/$top.lyrdb
log=$out/$top.log
rm -f "$report"
start=$(date +%s)
status=0
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" > "$log" 2>&1 || status=$?
took=$(( $(date +%s) - start ))
echo "antenna: $top took $took s, klayout exit $status" | tee -a "$log"
# klayout exits 0 even when it cannot write the report
[ $status -eq 0 ] && [ -s "$report" ] || { tail -n 5 "$log" >&2; exit 1; }
