#!/usr/bin/env bash
# run.sh LOG COMMAND... runs COMMAND with its output in LOG and shows the tail if it fails
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"
if ! "$@" > "$log" 2>&1; then
  tail -20 "$log"
  echo "run.sh: $(basename "$log" .log) failed, log in $log" >&2
  exit 1
fi
