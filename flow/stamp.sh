#!/bin/sh
# Input stamp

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
