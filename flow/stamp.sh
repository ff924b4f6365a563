#!/bin/sh
# Writes a stage's input hash to STAMP, touching it only when the hash changes
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$({ sha256sum "$@"; printf '%s\n' "${STAMP_SETTINGS:-}"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
fi
