#!/bin/bash
# Antenna ratios of a GDS, from a stricter copy of the kit's antenna deck

deck_kind=strict
if [ "${1:-}" = --stock ]; then
  deck_kind=stock
  shift
fi
if [ $# -ne 3 ]; then
  echo "usage: $0 [--stock] GDS TOP OUT"
  exit 2
fi
gds=$1
top=$2
title="antenna $deck_kind $top"
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
python=${PYTHON_EXE:-python3}
here=$(dirname "$(realpath "$0")")

mkdir -p "$3" || exit 2
out=$(realpath "$3")
rm -f "$out/antenna.lyrdb" "$out/summary.txt" "$out/strict.drc"

# A check that could not run exits 2, so that a caller can tell it from a report with items (1).
fail() {
  echo "$title: FAIL, $1" | tee "$out/summary.txt"
  exit 2
}

if [ ! -f "$gds" ]; then
  fail "no GDS at $gds, the level has no final layout yet"
fi
gds=$(realpath "$gds")
if [ ! -f "$kit/antenna.drc" ]; then
  fail "no antenna deck at $kit (PDK_ROOT)"
fi

# Strict deck
# Each net's ratio at a metal step counts only while no diffusion over 0.16 um2 is joined to
# it up to that layer, and every net is held to the no-diode limit. script_dir is pinned
# because the deck finds its rule values beside itself.
expressions=(
  's/area(d) > 0.16 ? 1 : 0/0/'
  's/{ var =>/{ "d" => diode, var =>/'
  's/area(#{var})/area(d) > 0.16 ? 0 : &/'
  "s|^ *script_dir = .*|script_dir = '$kit'|"
)
if [ $deck_kind = strict ]; then
  arguments=()
  for expression in "${expressions[@]}"; do
    if sed -e "$expression" "$kit/antenna.drc" | cmp -s - "$kit/antenna.drc"; then
      fail "'$expression' matches nothing in $kit/antenna.drc"
    fi
    arguments+=(-e "$expression")
  done
  sed "${arguments[@]}" "$kit/antenna.drc" > "$out/strict.drc" || fail "sed on $kit/antenna.drc"
  deck=$out/strict.drc
else
  deck=$kit/antenna.drc
fi

# Run
# klayout takes a relative report path from the input's folder, so every path is absolute.
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="${THREADS:-2}" > "$out/klayout.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  tail -n 20 "$out/klayout.log"
  fail "klayout exit $status after $seconds s (log in $out/klayout.log)"
fi
if [ ! -s "$out/antenna.lyrdb" ]; then
  fail "klayout wrote no report (log in $out/klayout.log)"
fi

# Summary
# Python also ends with 1 on an uncaught error, so a report with items is told by its summary.
# ANTENNA_BLOCK_CELLS names hardened blocks whose places are counted apart.
blocks=()
if [ -n "${ANTENNA_BLOCK_CELLS:-}" ]; then
  blocks=(--gds "$gds" --blocks "$ANTENNA_BLOCK_CELLS")
fi
"$python" "$here/antenna_report.py" "$out/antenna.lyrdb" --top "$top" --title "$title" \
  --seconds $seconds --summary "$out/summary.txt" "${blocks[@]}"
status=$?
if [ $status -eq 1 ] && ! grep -q "^$title: FAIL, [0-9]* item" "$out/summary.txt" 2> /dev/null; then
  fail "reading $out/antenna.lyrdb"
fi
exit $status
