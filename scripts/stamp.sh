#!/bin/bash
# Writes a stage's stamp, the sha256 of each of its inputs, only when their content changed
set -euo pipefail

dry_run=0
if [ "$1" = --dry-run ]; then
  dry_run=1
  shift
fi
stamp=$1
shift

# Under make -n an upstream stage may not be built yet. The stamp then stays as it is,
# and the stages after it are shown only if their own inputs changed.
if [ $dry_run -eq 1 ]; then
  hashes=$(sha256sum "$@" 2> /dev/null) || exit 0
else
  hashes=$(sha256sum "$@")
fi

if [ -f "$stamp" ] && [ "$hashes" = "$(cat "$stamp")" ]; then
  exit 0
fi

# Under make -n the stamp is never written: a written stamp would mark a stage done
# that was not run
if [ $dry_run -eq 1 ]; then
  echo "$(basename "$stamp" .sha256): inputs changed, the stage would run again"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hashes" > "$stamp.new"
stage=$(basename "$stamp" .sha256)
if [ -f "$stamp" ]; then
  echo "$stage: changed inputs:" $(diff "$stamp" "$stamp.new" | sed -n 's/^[<>] [0-9a-f]*  //p' | sort -u)
else
  echo "$stage: no stamp yet"
fi
mv "$stamp.new" "$stamp"
