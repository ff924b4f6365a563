#!/usr/bin/env bash
# Cell counts and area of one level by class, with growth from its synthesized netlist
set -u -o pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 LEVEL ODB [SYNTH_NETLIST]" >&2
  exit 2
fi
level=$1
odb=$2
synth_netlist=${3:-}

start=$SECONDS
error() {
  echo "CELL BREAKDOWN ERROR: $1 ($((SECONDS - start)) s)"
  exit 1
}

case "$level" in
  det_tile | speke_det) ;;
  *) error "unknown level $level" ;;
esac
command -v openroad > /dev/null || error "no openroad on PATH"
[ -f "$odb" ] || error "no $odb"
if [ -n "$synth_netlist" ]; then
  [ -f "$synth_netlist" ] || error "no $synth_netlist"
  tile_views=${TILE_VIEWS:-build/det_tile/views}
  if [ "$level" = speke_det ] && [ ! -f "$tile_views/det_tile.lef" ]; then
    error "no $tile_views/det_tile.lef for the tile instances of the netlist"
  fi
fi

log=$(mktemp)
trap 'rm -f "$log"' EXIT
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_DIR=flow LEVEL=$level ODB=$odb SYNTH_NETLIST=$synth_netlist \
  TILE_VIEWS=${tile_views:-} \
  timeout 1800 openroad -no_init -no_splash -threads 4 -exit scripts/cell_breakdown.tcl > "$log" 2>&1
status=$?

[ $status -eq 124 ] && error "openroad timed out after 30 minutes"
if grep -q '^CELL BREAKDOWN ERROR' "$log"; then
  grep -v '^\(\[INFO\|\[WARNING\|OpenROAD\|Features\|This program\|license\)' "$log"
  exit 1
fi
if [ $status -ne 0 ] || ! tail -n 1 "$log" | grep -q '^CELL BREAKDOWN DONE'; then
  tail -n 20 "$log"
  error "openroad stopped with status $status before the table"
fi
sed -n '/^Cells of /,$p' "$log"
echo "($((SECONDS - start)) s)"
