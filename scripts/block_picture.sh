#!/usr/bin/env bash
set -euo pipefail
if [[ $# -lt 2 ]]; then
  echo "usage: $0 DB PNG [--loop] [--title TEXT]" >&2
  exit 2
fi
db=$1
png=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
[[ -s $db ]] || { echo "block_picture: no database at $db" >&2; exit 1; }

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! PICTURE_DB=$db PICTURE_JSON=$work/block.json \
    openroad -exit -no_init -threads 1 "$here/../flow/picture_dump.tcl" > "$work/dump.log" 2>&1; then
  tail -20 "$work/dump.log" >&2
  echo "block_picture: the dump of $db failed" >&2
  exit 1
fi
if [[ ! -s $work/block.json ]]; then
  tail -20 "$work/dump.log" >&2
  echo "block_picture: no block data from $db" >&2
  exit 1
fi
grep '^PICTURE' "$work/dump.log"

rm -f "$png"
python3 "$here/block_picture.py" "$work/block.json" "$png" "$@"
[[ -s $png ]] || { echo "block_picture: no picture written to $png" >&2; exit 1; }
echo "block_picture: $png ($(stat -c %s "$png") bytes)"
