#!/bin/sh
# Input stamp
# Rewrites STAMP only when the hash of an input file or setting changes, so make reruns a stage on content alone.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for item in "$@"; do
  case $item in
    *=*) printf '%s\n' "$item" ;;
    *) [ -f "$item" ] || { echo "stamp: missing input $item" >&2; exit 1; }
       sha256sum "$item" ;;
  esac
done > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
