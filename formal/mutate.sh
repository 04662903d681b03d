#!/usr/bin/env bash
# usage: mutate.sh mutant source target
set -euo pipefail

mutant=$1
source=$2
target=$3

case $mutant in
  window_start_kept)
    line=162 from='window_start <= window_end;' to='window_start <= window_start;' ;;
  link_length_always)
    line=108 from='if (linked) begin' to="if (1'b1) begin" ;;
  link_length_never)
    line=108 from='if (linked) begin' to="if (1'b0) begin" ;;
  *)
    echo "unknown mutant $mutant" >&2
    exit 1 ;;
esac

# the line must still hold the text the mutant was drawn on
if [[ "$(sed -n "${line}p" "$source")" != *"$from"* ]]; then
  echo "line $line of $source no longer holds '$from'" >&2
  exit 1
fi

sed -e "${line}s/${from}/${to}/" -e 's/^module lzp_traceback$/module lzp_traceback_mutant/' "$source" > "$target"

if [[ $(diff "$source" "$target" | grep -c '^>') -ne 2 ]]; then
  echo "mutation of $source did not change exactly two lines" >&2
  exit 1
fi
