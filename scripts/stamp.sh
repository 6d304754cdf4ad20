#!/bin/bash
# Run a build step when the content of its inputs has changed.
# stamp.sh STAMP LOG INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
log=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# The hash covers the command too, so a changed option reruns the step.
# Only the inputs' content counts, not their paths, so that a copy of the
# project in another folder finds its steps up to date. The program's
# folder does not count either, because the sign-off command sets its own
# Python as PYTHON_EXE when it runs make in its copies of the project.
program=$(basename "$1")
hash=$( { printf '%s\n' "$program ${*:2}"; for input in "${inputs[@]}"; do sha256sum < "$input"; done; } \
  | sha256sum | cut -d' ' -f1)
name=$(basename "$stamp")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "$name: done in $(( $(date +%s) - start )) s"
echo "$hash" > "$stamp"
