#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs has changed.
# usage: stage.sh STAMP INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
shift
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
shift

# Hash every input file, and the command line itself
digest=$( {
  for path in "${inputs[@]}"; do
    if [[ ! -e $path ]]; then
      echo "stage.sh: missing input $path" >&2
      exit 1
    fi
    find "$path" -type f -print0 | sort -z | xargs -0 sha256sum
  done
  echo "$*"
} | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "stage.sh: $stamp is up to date"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$digest" > "$stamp"
