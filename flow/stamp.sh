#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp of one stage's inputs
# ============================================================================

set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "stamp.sh: usage: stamp.sh STAMP [NAME=VALUE ...] -- FILE ..." >&2
  exit 2
fi

stamp=$1
shift

# Values
values=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  if [[ $1 != *=* ]]; then
    echo "stamp.sh: $stamp: '$1' is not NAME=VALUE" >&2
    exit 2
  fi
  values+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stamp.sh: $stamp: no '--' before the input files" >&2
  exit 2
fi
shift

# Input files
# A missing input stops the stage, because a stamp without it would let a
# broken build pass as up to date.
if [[ $# -eq 0 ]]; then
  echo "stamp.sh: $stamp: no input files" >&2
  exit 1
fi
for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp.sh: $stamp: input $file is missing" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT
# Lines are sorted, so that a new order of the same inputs changes nothing.
{
  for value in "${values[@]}"; do
    printf 'value   %s\n' "$value"
  done | sort
  sha256sum -- "$@" | sort -k 2 -u | sed 's/^/sha256  /'
} > "$fresh"

# Compare and replace
# The stamp keeps its date while its content holds, so make rebuilds a stage
# on an edit of an input and never on a touch.
if [[ -f $stamp ]] && cmp -s "$fresh" "$stamp"; then
  exit 0
fi
if [[ -f $stamp ]]; then
  changed=$({ diff "$stamp" "$fresh" || true; } | sed -n 's/^> \(sha256  [0-9a-f]*  \|value   \)//p' | head -5 | tr '\n' ' ')
  echo "STAMP $(basename "$(dirname "$stamp")")/$(basename "$stamp") changed: $changed"
else
  echo "STAMP $(basename "$(dirname "$stamp")")/$(basename "$stamp") new"
fi
chmod 644 "$fresh"
mv -f "$fresh" "$stamp"
trap - EXIT
