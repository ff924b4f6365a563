#!/usr/bin/env bash
# Scan shift simulation of a placed level, the top with the tile's netlist under each tile
set -u -o pipefail
cd "$(dirname "$0")/.."

start=$SECONDS
bad=0
stage=3_place
while [ $# -gt 1 ]; do
  case "$1" in
    --bad) bad=1; shift ;;
    --stage) stage=$2; shift 2 ;;
    *) break ;;
  esac
done
level=${1:-}
case "$level" in
  det_tile|speke_det) ;;
  *) echo "usage: $0 [--bad] [--stage CHECKPOINT] det_tile|speke_det" >&2; exit 2 ;;
esac

out=build/ownchecks/scan_$level
[ $bad -eq 1 ] && out=${out}_bad
rm -rf "$out"
mkdir -p "$out"

error() {
  echo "SCAN ERROR: $level: $1 ($((SECONDS - start)) s)"
  exit 1
}

for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || error "no $tool on PATH"
done
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for file in build/$level/$stage.odb build/$level/reports/scan_chains.txt \
            build/det_tile/$stage.odb build/det_tile/reports/scan_chains.txt; do
  [ -f "$file" ] || error "no $file"
done

# Cell models from the kit's Liberty, every flavour, built here at each run
cells=$out/asap7_cells.v
{
  for file in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_*.lib*; do
    echo "read_liberty -overwrite -ignore_miss_func $file"
  done
  echo "write_verilog -noattr $cells"
} > "$out/cells.ys"
yosys -q -l "$out/cells.log" "$out/cells.ys" > /dev/null 2>&1 \
  || error "Yosys could not read the kit's Liberty, see $out/cells.log"

# Chains and netlists, the tile's first. With --bad, the trace swaps two SI
# pins between chains before it writes the netlist, and the run must fail.
trace() {
  local name=$1 broken=$2
  SCAN_LEVEL=$name SCAN_DB=build/$name/$stage.odb SCAN_REPORT=build/$name/reports/scan_chains.txt \
    SCAN_TILE_REPORT=build/det_tile/reports/scan_chains.txt SCAN_OUT=$out SCAN_BAD=$broken \
    openroad -no_init -no_splash -exit -threads 4 scripts/scan_shift.tcl > "$out/$name.trace.log" 2>&1
}
netlists=()
traced=PASS
if [ "$level" = speke_det ]; then
  trace det_tile 0 || traced=FAIL
  grep -q '^TRACE' "$out/det_tile.trace.log" || error "the trace of det_tile stopped, see $out/det_tile.trace.log"
  netlists+=("$out/det_tile.v")
fi
trace "$level" $bad || traced=FAIL
grep -q '^TRACE' "$out/$level.trace.log" || error "the trace stopped, see $out/$level.trace.log"
[ -s "$out/$level.v" ] || error "no netlist written, see $out/$level.trace.log"
netlists+=("$out/$level.v")

# Liberty gives the clock gates no function, so each takes our own model
# under its name. Other masters without a model must be physical only.
models=("$cells")
[ "$level" = speke_det ] && models+=(tests/scan/fakeram_256x128.sv tests/scan/fakeram7_256x32.sv tests/scan/fakeram7_256x34.sv)
extra=$out/extra_cells.v
: > "$extra"
defined=$(grep -ho '^module [A-Za-z0-9_]*' "${models[@]}" "${netlists[@]}" | awk '{print $2}' | sort -u)
used=$(awk '/^ [A-Za-z][A-Za-z0-9_]* [^ ]+ *\(/ {print $1}' "${netlists[@]}" | sort -u)
for master in $(comm -13 <(echo "$defined") <(echo "$used")); do
  case "$master" in
    ICG*) sed "s/ICGx1_ASAP7_75t_L/$master/" tests/xcheck/ICGx1_ASAP7_75t_L.sv >> "$extra" ;;
    TAPCELL*|FILLER*|DECAP*) printf 'module %s;\nendmodule\n' "$master" >> "$extra" ;;
    *) error "no model of $master" ;;
  esac
done
models+=("$extra")

# Shift simulation
chains=$(wc -l < "$out/$level.expected.hex")
iverilog -g2012 -o "$out/shift.vvp" -s ${level}_scan_tb -P ${level}_scan_tb.CHAINS=$chains \
  "${models[@]}" "${netlists[@]}" tests/scan/scan_sequencer.sv tests/scan/${level}_scan_tb.sv \
  > "$out/iverilog.log" 2>&1 || error "Icarus could not build the bench, see $out/iverilog.log"
timeout 1800 vvp -n "$out/shift.vvp" +expected="$out/$level.expected.hex" > "$out/shift.log" 2>&1
status=$?
shifted=$(grep -E '^SHIFT (PASS|FAIL)' "$out/shift.log" | tail -n 1)
[ -n "$shifted" ] || error "the simulation ended with status $status and no result, see $out/shift.log"

# One line for the level
grep -h '^Bad input' "$out"/*.trace.log
summary=$(grep -h '^TRACE' "$out/$level.trace.log" | sed 's/^TRACE [A-Z]*: //')
if [ "$traced" = PASS ] && [ $status -eq 0 ] && [[ $shifted == "SHIFT PASS"* ]]; then
  echo "SCAN PASS: $level: $summary; ${shifted#SHIFT PASS: } ($((SECONDS - start)) s)"
  exit 0
fi
grep -hE '^  [^ ]' "$out"/*.trace.log "$out/shift.log" | head -n 10
echo "SCAN FAIL: $level: trace $traced ($summary); ${shifted} ($((SECONDS - start)) s)"
exit 1
