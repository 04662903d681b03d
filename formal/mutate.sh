#!/usr/bin/env bash
# usage: mutate.sh mutant source target
set -euo pipefail

mutant=$1
source=$2
target=$3

case $mutant in
  window_start_kept)
    module=lzp_traceback line=137
    from='window_start <= window_end;' to='window_start <= window_start;' ;;
  window_start_stale)
    module=lzp_traceback line=133
    from='window_start <= window_end;' to='window_start <= window_start;' ;;
  token_length_bit5)
    module=lzp_token_emitter line=100
    from="token_length <= word_start ? 6'd1 : token_length + 6'd1;"
    to="token_length <= (word_start ? 6'd1 : token_length + 6'd1) \\& 6'h1F;" ;;
  token_length_bit4)
    module=lzp_token_emitter line=100
    from="token_length <= word_start ? 6'd1 : token_length + 6'd1;"
    to="token_length <= (word_start ? 6'd1 : token_length + 6'd1) \\& 6'h2F;" ;;
  landing_length_bit4)
    module=lzp_cost_ring line=154
    from='assign incoming_length = hit_first ? landing_length[0] : landing_length[1];'
    to="assign incoming_length = hit_first ? ((slot == 24) ? (landing_length[0] | 6'h10) : landing_length[0]) : landing_length[1];" ;;
  landing_length_slot3)
    module=lzp_cost_ring line=154
    from='assign incoming_length = hit_first ? landing_length[0] : landing_length[1];'
    to="assign incoming_length = hit_first ? ((slot == 3) ? (landing_length[0] | 6'h02) : landing_length[0]) : landing_length[1];" ;;
  *)
    echo "unknown mutant $mutant" >&2
    exit 1 ;;
esac

# the line must still hold the text the mutant was drawn on
if [[ "$(sed -n "${line}p" "$source")" != *"$from"* ]]; then
  echo "line $line of $source no longer holds '$from'" >&2
  exit 1
fi

# brackets and other regex characters in the text are taken literally
pattern=$(sed 's/[][\/.*^$]/\\&/g' <<< "$from")

sed -e "${line}s/${pattern}/${to}/" -e "s/^module ${module}\$/module ${module}_mutant/" "$source" > "$target"

if [[ $(diff "$source" "$target" | grep -c '^>') -ne 2 ]]; then
  echo "mutation of $source did not change exactly two lines" >&2
  exit 1
fi
