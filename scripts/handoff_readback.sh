#!/usr/bin/env bash
# Read-back of the top's hand-off abstract and timing models
set -u -o pipefail
cd "$(dirname "$0")/.."

handoff=${1:-build/handoff}
level=speke_det
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_DIR=flow
export HANDOFF_DIR=$handoff

error() {
  echo "HANDOFF READBACK ERROR: $1"
  exit 1
}

command -v openroad > /dev/null || error "no openroad on PATH"
missing=0
for file in "$handoff/$level.lef" "$handoff/${level}_ss.lib" "$handoff/${level}_tt.lib" "$handoff/${level}_ff.lib"; do
  if [ ! -s "$file" ]; then
    echo "MISSING   $file"
    missing=1
  fi
done
[ $missing -eq 0 ] || error "hand-off views missing in $handoff"

log=$(mktemp)
trap 'rm -f "$log"' EXIT
timeout 600 openroad -no_init -no_splash -exit -threads 4 scripts/handoff_readback.tcl > "$log" 2>&1
status=$?

# The session's own lines, the tools' warnings, and a failure on any error
grep -E '^(READ|PASS|FAIL|NOT READ|HANDOFF READBACK) |^\[WARNING' "$log"
errors=$(grep -E '^\[ERROR|^Error' "$log")
[ -z "$errors" ] || { echo "$errors" | head -n 10; error "the tools reported $(echo "$errors" | wc -l) errors"; }
[ $status -eq 0 ] || error "openroad ended with status $status"
grep -q '^HANDOFF READBACK PASS' "$log" || error "no verdict"
